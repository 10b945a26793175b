set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own beside it, driven from the nearest leaf of the tree that clocks
# the clock gates. The gates' own delay then roughly equals the buffer's, so the macro is clocked with the gated
# registers that write it. Where no gate leaf exists, the nearest register leaf serves.
proc leaf_drivers {block} {
  set gate_leaves {}
  set register_leaves {}
  foreach net [$block getNets] {
    set driver ""
    set gates 0
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [$master getName]]} {
        incr gates
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      continue
    }
    if {$gates > 0} {
      lappend gate_leaves [list $net $driver]
    } elseif {$registers > 0} {
      lappend register_leaves [list $net $driver]
    }
  }
  return [expr {[llength $gate_leaves] > 0 ? $gate_leaves : $register_leaves}]
}

# A level with a clock script of its own (the top) joins its macro clock pins there instead.
if {[info exists ::env(CLOCK_TCL)]} {
  source $::env(CLOCK_TCL)
} else {
  set leaves [leaf_drivers $block]
  set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set index 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver
      if {[clock_root $net] ne $root_name} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 942 "No leaf of the $root_name tree for $inst_name/$pin_name"
    }

    set name "clkbuf_macro_$index"
    incr index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 943 "$inst_name/$pin_name by $name from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  }
  global_connect
  detailed_placement
}

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again once the tree is built, then setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CLOCK_MARGIN_TCL)]} {
  source $::env(CLOCK_MARGIN_TCL)
}
estimate_parasitics -placement

# The split clock gates share their enable and test-enable nets, which nothing has buffered since the split.
repair_design_helper
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect
