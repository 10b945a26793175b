source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/2_place.odb
set block [ord::get_db_block]

# WHOLE ROUTE
# The copy's wires reach the load data nets of every slice, so every signal net loses its wires and is routed
# again, as the frozen route was. Supply nets keep their special wiring.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 961 "ECO: wires of $rerouted nets taken out"

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# JUDGEMENT
# The route is kept for the detailed route only without overflow. Timing at global route is recorded, and its
# misses are left to the threshold swaps after the detailed route, whose parasitics decide.
estimate_parasitics -global_routing
eco_timing "global route, global-route parasitics"
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_grt_hold.rpt
set channel [open $::env(REPORTS_DIR)/eco_grt.rpt w]
puts $channel "nets rerouted: $rerouted"
close $channel
orfs_write_db $::env(RESULTS_DIR)/3_grt.odb
