source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/2_place.odb
set block [ord::get_db_block]

set added {}
set channel [open $::env(RESULTS_DIR)/eco_added.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel
set touched {}
set channel [open $::env(RESULTS_DIR)/eco_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# NEW CELLS BY ROW
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set rows {}
dict for {name flag} $added {
  set box [[$block findInst $name] getBBox]
  dict lappend rows [expr {([$box yMin] - $core_bottom) / $row_height}] [list [$box xMin] [$box xMax]]
}

# A wire crosses a new cell where one of its shapes on M1 to M3 lies over the cell.
proc crosses_new_cell {wire rows row_height core_bottom} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[[$path_shape cget -layer] getName] ni {M1 M2 M3}} {
        continue
      }
      set shape [$path_shape cget -shape]
      set first [expr {([$shape yMin] - $core_bottom) / $row_height}]
      set last [expr {([$shape yMax] - $core_bottom) / $row_height}]
      for {set row $first} {$row <= $last} {incr row} {
        if {![dict exists $rows $row]} {
          continue
        }
        foreach span [dict get $rows $row] {
          if {[$shape xMax] > [lindex $span 0] && [$shape xMin] < [lindex $span 1]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# WIRES
# Every signal net is routed again, as in a whole route. With the frozen wires kept, the copy data of the north
# tier and the pending lookahead's cone found 3 or 4 tracks in a global cell and detoured (run 66: 3,372 overflow,
# setup -262 ps).
# A clock net keeps the closed tree's wires and its double-spacing rule where every pin is on a frozen cell, none
# was lost and no wire on M1 to M3 lies over a new cell. Routed again, the tree's root net (clk, 93 um from the
# pin down to clkbuf_0_clk) went by way of the west edge on 255 um of guides and clocked the main tree 70 ps
# after the register tree's branch: 415 hold misses down to -70.9 ps and 711 hold buffers (run 75). With every
# clock wire kept, 359 nets, nearly all leaves, crossed 1,252 new cells on M2 and M3 over their pins, and the
# detailed route's first iteration had 60% more markers than run 75's when it was stopped (run 94). The other
# clock nets are routed again without the rule. With it, the global router started a new round of 30 iterations
# for each such net (GRT-0273, runs 70 and 71).
set wires 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    set frozen 1
    foreach iterm [$net getITerms] {
      if {[dict exists $added [[$iterm getInst] getName]]} {
        set frozen 0
        break
      }
    }
    if {$frozen && ![crosses_new_cell [$net getWire] $rows $row_height $core_bottom]} {
      incr kept
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 961 "ECO: $wires nets lose their wires, $kept clock nets keep theirs"

# GLOBAL ROUTE
source flow/tmem_quadrant_eco/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set channel [open $::env(REPORTS_DIR)/eco_grt.rpt w]
puts $channel "nets routed again: $wires with wires, every signal net; clock nets that keep the closed wires: $kept"
close $channel
orfs_write_db $::env(RESULTS_DIR)/3_1_grt.odb
