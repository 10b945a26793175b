source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# While the SDC is read, every object query that finds nothing is a failure.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [format {
    set found [sdc_%s {*}$args]
    if {$found eq {}} {
      lappend ::unmatched "%s $args"
    }
    return $found
  } $query $query]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  foreach object [lrange $error 1 end] {
    lappend failures "[lindex $error 0]: $object"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[string compare $name [$other getName]] < 0 && [$box xMin] < [$next xMax] && [$box xMax] > [$next xMin]
        && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid with the
# macros' supply pins on it. Cells are not on rows yet after global placement, so the grid check leaves them out.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set report $::env(REPORTS_DIR)/grid_[$net getName].rpt
    if {[catch {check_power_grid -net [$net getName] -floorplanning -error_file $report} connected] || !$connected} {
      lappend failures "supply net [$net getName] is not one connected grid, see $report"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 940 "[llength $failures] flow check failures"
}
utl::info FLW 941 "Flow checks passed: constraints, endpoints, [llength $macros] macros, supplies"
