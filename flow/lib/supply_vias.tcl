# SUPPLY VIAS AT THE ROUTER'S LAST MARKERS
# The same repair as the flow's REPAIR_PDN_VIA_LAYER, on the routed database and without a new route: where a
# marker that detailed routing left lies between a supply net and a signal net, the supply's via stack whose
# enclosure on the marker's layer meets the marker is taken out, every cut of it above the M1-M2 rail vias. The
# rails and straps that it joined stay joined through the other stacks, and sign-off's IR and LVS checks judge
# the grid that is left.
#
# supply_via_repair MARKER_REPORT returns the number of stacks removed, and leaves the signal nets of the markers
# at kept stacks in ::supply_via_kept_nets. A supply marker on which no via
# enclosure is found is logged (FLW-0972) and counted, and left for sign-off's DRC. A marker report that is
# missing or not read in full stops the stage.

proc supply_via_markers {report} {
  if {![file exists $report]} {
    error "supply vias: no marker report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  set pattern {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set count [regexp -all {violation type:} $text]
  set parsed 0
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    incr parsed
    set nets {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend nets [string range $source 4 end]
    }
    lappend markers [list $type $nets $x1 $y1 $x2 $y2 $layer]
  }
  if {$parsed != $count} {
    error "supply vias: $count markers in $report, $parsed read"
  }
  return $markers
}

proc supply_via_repair {report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reach [ord::microns_to_dbu 0.002]
  set removed 0
  set ::supply_via_unmatched 0
  set stacks {}
  set stack_signals {}
  foreach marker [supply_via_markers $report] {
    lassign $marker type nets x1 y1 x2 y2 layer_name
    set supplies {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
      }
    }
    if {[llength $supplies] != 1 || [llength $nets] != 2} {
      continue
    }
    set net [lindex $supplies 0]
    set layer [$tech findLayer $layer_name]
    set box [list [expr {[ord::microns_to_dbu $x1] - $reach}] [expr {[ord::microns_to_dbu $y1] - $reach}] \
      [expr {[ord::microns_to_dbu $x2] + $reach}] [expr {[ord::microns_to_dbu $y2] + $reach}]]
    set found 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set sx1 [expr {[$shape xMin] + $vx}]
          set sy1 [expr {[$shape yMin] + $vy}]
          set sx2 [expr {[$shape xMax] + $vx}]
          set sy2 [expr {[$shape yMax] + $vy}]
          if {$sx1 <= [lindex $box 2] && $sx2 >= [lindex $box 0] && $sy1 <= [lindex $box 3] && $sy2 >= [lindex $box 1]} {
            dict set stacks "[$net getName] $vx $vy" [list $net $vx $vy]
            foreach name $nets {
              if {$name ne [$net getName]} {
                dict lappend stack_signals "[$net getName] $vx $vy" $name
              }
            }
            set found 1
          }
        }
      }
    }
    if {!$found} {
      utl::warn FLW 972 "supply vias: no via of [$net getName] on $layer_name meets the marker ($type) at $x1 $y1 $x2 $y2; it is left for sign-off's DRC"
      incr ::supply_via_unmatched
    }
  }
  # Each stack loses every cut at its place whose lower layer lies above M1. A stack that is the last joint of its
  # M2 rail stays, with its marker: a rail in a channel between two partitions meets a single strap, and taking
  # its stack out left the rail's cells on no supply (run 69, PSM-0069 in the final report).
  set m1 [[$tech findLayer M1] getRoutingLevel]
  set m2 [$tech findLayer M2]
  set ::supply_via_kept 0
  set ::supply_via_kept_nets {}
  set gone_places {}
  dict for {key stack} $stacks {
    lassign $stack net vx vy
    set joints 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m2} {
          continue
        }
        if {$vx < [$sbox xMin] || $vx > [$sbox xMax] || $vy < [$sbox yMin] || $vy > [$sbox yMax]} {
          continue
        }
        foreach other [$net getSWires] {
          foreach cut [$other getWires] {
            if {![$cut isVia]} {
              continue
            }
            set via [$cut getBlockVia]
            if {$via eq "NULL"} {
              set via [$cut getTechVia]
            }
            if {[$via getBottomLayer] ne $m2} {
              continue
            }
            lassign [$cut getViaXY] x y
            if {$x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]
                && !($x == $vx && $y == $vy) && "[$net getName] $x $y" ni $gone_places} {
              incr joints
            }
          }
        }
      }
    }
    if {$joints == 0} {
      utl::warn FLW 973 [format "supply vias: %s stack at (%.3f, %.3f) kept, the last joint of its rail" \
        [$net getName] [ord::dbu_to_microns $vx] [ord::dbu_to_microns $vy]]
      incr ::supply_via_kept
      lappend ::supply_via_kept_nets {*}[dict get $stack_signals $key]
      continue
    }
    lappend gone_places "[$net getName] $vx $vy"
    set gone {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        if {$x != $vx || $y != $vy} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom > $m1} {
          lappend gone $sbox
        }
      }
    }
    # Shapes of the net on the layers between the stack's lowest and highest cut, within its outline, are its
    # landing pads (pdngen adds some); they would float once the cuts are gone.
    set low 1000
    set high 0
    set outline {}
    foreach sbox $gone {
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set low [expr {min($low, [[$via getBottomLayer] getRoutingLevel])}]
      set high [expr {max($high, [[$via getTopLayer] getRoutingLevel])}]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {$outline eq {}} {
        set outline $box
      } else {
        set outline [list [expr {min([lindex $outline 0], [lindex $box 0])}] \
          [expr {min([lindex $outline 1], [lindex $box 1])}] [expr {max([lindex $outline 2], [lindex $box 2])}] \
          [expr {max([lindex $outline 3], [lindex $box 3])}]]
      }
    }
    set pads {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set level [[$sbox getTechLayer] getRoutingLevel]
        if {$level <= $low || $level >= $high} {
          continue
        }
        if {[$sbox xMin] >= [lindex $outline 0] && [$sbox xMax] <= [lindex $outline 2]
            && [$sbox yMin] >= [lindex $outline 1] && [$sbox yMax] <= [lindex $outline 3]} {
          lappend pads $sbox
        }
      }
    }
    foreach sbox [concat $gone $pads] {
      odb::dbSBox_destroy $sbox
    }
    utl::info FLW 970 [format "supply vias: %s stack at (%.3f, %.3f) removed, %d cuts and %d pads" \
      [$net getName] [ord::dbu_to_microns $vx] [ord::dbu_to_microns $vy] [llength $gone] [llength $pads]]
    incr removed
  }
  utl::info FLW 971 "supply vias: $removed stacks removed, $::supply_via_kept kept, $::supply_via_unmatched supply\
    markers without a via"
  return $removed
}
