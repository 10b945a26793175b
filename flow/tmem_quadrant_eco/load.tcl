# DATABASE AND CONSTRAINTS
# Both corners and the committed SDC, as in the frozen stages after the tree. Slacks are in ps, the kit's unit.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_load {odb} {
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
}

proc eco_timing {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set line [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d slew and %d capacitance misses" \
    $stage $setup [total_negative_slack -max] $hold [total_negative_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  utl::info FLW 960 "ECO timing $line"
  set channel [open $::env(REPORTS_DIR)/eco_timing.rpt a]
  puts $channel $line
  close $channel
}

# FROZEN CELLS HELD FOR REPAIR
# Every frozen cell is held with dont_touch, so that the repairs size only new cells.
proc eco_hold_frozen {added} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $added [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# A net that reaches no new cell is held too. A frozen register whose output now drives new cells
# (u_load_queue/load_pointer, 12 loads and 206 ps of slew) can then be buffered by the timing repairs. With
# held_loads 1, a net that reaches a frozen input is held as well. repair_design needs this: it cannot put a
# buffer ahead of a dont_touch load and stops (ODB-1211 and RSZ-3006 on eco_u_slice4/load_source[85], run 64),
# while the hold repair needs those nets open. Cells that a repair added count as new, since they are not held.
proc eco_hold_nets {held_loads} {
  foreach net [[ord::get_db_block] getNets] {
    set new_pin 0
    set frozen_input 0
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        set new_pin 1
      } elseif {[$iterm isInputSignal]} {
        set frozen_input 1
      }
    }
    $net setDoNotTouch [expr {!$new_pin || ($held_loads && $frozen_input)}]
  }
}

# The holds are released, and the cells that the repairs made join the list of added cells, which is returned.
proc eco_release_frozen {added} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    } elseif {![dict exists $added [$inst getName]]} {
      dict set added [$inst getName] 1
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  return $added
}

# CONTROL STRIP
# The strip is what lies above the banks.
proc eco_strip_bottom {} {
  set bottom 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
  }
  return $bottom
}

# New cells in the control strip are legalized with two sites of padding on each side. Packed among the frozen
# u_pending cells, the pending lookahead's new cone filled its part of the strip (x = 64 to 82 um) to 85 to 100%
# of the sites, with 27 to 35 pins per um2, and the detailed router left 13,786 markers there after two
# iterations (run 75). Free sites lay a few um away. With the padding the cone spreads from x = 56 to 92 um at 70
# to 80% and 20 to 25 pins per um2, as in the rest of the strip (run 94). One site was not enough (run 93).
proc eco_pad_strip {added} {
  set block [ord::get_db_block]
  set strip_bottom [eco_strip_bottom]
  set padded {}
  dict for {name flag} $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getBBox] yMin] >= $strip_bottom} {
      lappend padded $name
    }
  }
  set cells [get_cells -quiet $padded]
  set_placement_padding -instances $cells -left 2 -right 2
  return [llength $cells]
}

# Legalization moves only new cells: the frozen ones are locked around it.
proc eco_legalize {added} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
