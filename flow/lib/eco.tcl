# REPAIR ON THE ROUTED DATABASE
# Timing and slew are read from the routed wires, at both corners. Where a level sets ECO_REPAIR = 1, the last
# misses are repaired with the router's own incremental mode: only nets whose pins changed or moved lose their
# wires and are routed again. On the quadrant (run 25) that detailed route reported 461,277 markers a third of the
# way into its first iteration, on nets that the repair had not touched: the extraction before it had rewritten
# the routed wires (below). The repair branch still extracts in the same session, so no level sets it yet and
# the stage only reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators

# Extraction rewrites the routed wires in memory and drops the router's patches (run 26 read 7,511 M2 minimum-area
# misses in sign-off after a database written here), so a level without repair passes the routed database on
# as it was written by the router, and this session writes no database.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) != 1} {
  utl::info FLW 991 "ECO: no repair on this level"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  # REPAIR
  # Filler cells leave. After the repair every cell that kept its master and place is locked, so that only new
  # and resized cells move in legalization.
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell loses its wires.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 990 "ECO: [dict size $touched] nets routed again"

  # ROUTE AND FILL
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 20 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
