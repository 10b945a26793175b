source flow/lib/pins.tcl

# SUPPLY VIAS AT THE EDGES
# The top's M7 straps meet its M2 rails in via stacks whose landing pads sit on every layer between them, and the
# rails and straps run to the core's edge. A pin beside a pad near the die's edge left a spacing marker that
# detailed routing never cleared (run 30: 49 of its 99 markers, on M5 to M7 at the north and east edges). So the
# top's pins also keep clear of pads on their layer that lie within reach of the edge, by the same clearance as
# from a strap.
rename free_tracks free_tracks_of_straps
proc free_tracks {layer_name edge from to} {
  set free {}
  set blocked [edge_via_spans $layer_name $edge]
  foreach position [free_tracks_of_straps $layer_name $edge $from $to] {
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Spans along one edge blocked by supply via pads on a layer, found once for each layer and edge
proc edge_via_spans {layer_name edge} {
  global edge_via_spans_found
  if {[info exists edge_via_spans_found($layer_name,$edge)]} {
    return $edge_via_spans_found($layer_name,$edge)
  }
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {$edge in {north south}}]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 0.6]
  set clearance [expr {[info exists ::env(PIN_STRAP_CLEARANCE)] ? $::env(PIN_STRAP_CLEARANCE) : 1}]
  set pitch [expr {[$layer getPitch] * $clearance}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set x0 [expr {$x + [$box xMin]}]
          set x1 [expr {$x + [$box xMax]}]
          set y0 [expr {$y + [$box yMin]}]
          set y1 [expr {$y + [$box yMax]}]
          set near [switch $edge {
            north {expr {$y1 > [$die yMax] - $reach}}
            south {expr {$y0 < [$die yMin] + $reach}}
            east {expr {$x1 > [$die xMax] - $reach}}
            west {expr {$x0 < [$die xMin] + $reach}}
          }]
          if {!$near} {
            continue
          }
          if {$vertical} {
            lappend blocked [list [expr {$x0 - $pitch}] [expr {$x1 + $pitch}]]
          } else {
            lappend blocked [list [expr {$y0 - $pitch}] [expr {$y1 + $pitch}]]
          }
        }
      }
    }
  }
  set edge_via_spans_found($layer_name,$edge) $blocked
  return $blocked
}

set block [ord::get_db_block]
set die [$block getDieArea]

# Span along x of a partition's pins that match a pattern
proc pin_span {partition pattern} {
  set inst [[ord::get_db_block] findInst $partition]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]]
    }
  }
  if {$xs eq {}} {
    utl::error FLW 961 "No pin $pattern on $partition"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# NORTH EDGE, QUADRANTS
# Each quadrant's share of a port lies above the same share on the quadrant's own north edge, bank by bank, so
# that the top's port order is the quadrants' bank order. The handshake pins lie above the quadrant's control
# group.
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  set partition u_quadrant$quadrant
  for {set bank 0} {$bank < 8} {incr bank} {
    set pins {}
    set low [expr {32 * $bank}]
    for {set bit $low} {$bit < $low + 32} {incr bit} {
      lappend pins "tc_wb_q${quadrant}_data\[$bit\]" "tc_rd_q${quadrant}_data\[$bit\]" "rf_ld_q${quadrant}_data\[$bit\]"
    }
    lassign [pin_span $partition "*_data\\\[[expr {$low + 31}]\\\]"] - east
    lassign [pin_span $partition "*_data\\\[$low\\\]"] west -
    place_edge_pins $pins north $west $east {M3 M5 M7}
  }
  set control [port_bits [list tc_wb_q${quadrant}_valid tc_wb_q${quadrant}_last tc_wb_q${quadrant}_ready \
    tc_rd_q${quadrant}_ready tc_rd_q${quadrant}_valid tc_rd_q${quadrant}_last rf_ld_q${quadrant}_ready \
    rf_ld_q${quadrant}_valid rf_ld_q${quadrant}_last rf_ld_q${quadrant}_tag*]]
  lassign [pin_span $partition *_valid] west east
  place_edge_pins $control north $west $east {M3 M5}
}

# NORTH EDGE, ISSUE PARTITION
# Descriptors and commands above the issue partition's own pins, bit by bit.
set pins [port_bits {desc_valid desc_ready}]
for {set bit 0} {$bit < 192} {incr bit} {
  lappend pins "desc_data\[$bit\]" "tc_cmd_data\[$bit\]"
}
lappend pins {*}[port_bits {tc_cmd_valid tc_cmd_ready}]
lassign [pin_span u_issue desc_*] west -
lassign [pin_span u_issue tc_cmd_*] - east
place_edge_pins $pins north $west $east {M3 M5 M7}

# SOUTH EDGE
# Barrier writes below the issue partition. The clock and reset enter in the channel west of it, where the top's
# tree runs north.
set barrier [port_bits {bar_valid bar_ready bar_kind}]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend barrier "bar_addr\[$bit\]" "bar_data\[$bit\]"
}
lassign [inst_box [$block findInst u_issue]] issue_west - issue_east -
lassign [inst_box [$block findInst u_quadrant1]] - - quadrant_east -
place_edge_pins $barrier south $issue_west $issue_east {M3 M5 M7}
place_edge_pins [port_bits {rst_n clk}] south $quadrant_east $issue_west {M5}

# WEST AND EAST EDGES
# The register port on the west edge beside its own logic in the west channel, scan on the east edge.
set middle [expr {[dbu_to_um [expr {([$die yMin] + [$die yMax]) / 2}]]}]
place_edge_pins [port_bits {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] \
  west [expr {$middle - 40}] [expr {$middle + 40}] {M4 M6}
place_edge_pins [port_bits {scan_en scan_in* scan_out*}] east [expr {$middle - 30}] [expr {$middle + 30}] {M4 M6}
