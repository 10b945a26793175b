# REPAIR ON THE GLOBAL ROUTE
# Slew and timing are repaired on the global route's parasitics once the detour repeaters stand, and the top is
# routed again. This takes a session of its own: in the session that had added the repeaters and routed the top
# a second time, repair_design stopped with EST-0104 (inconsistent parasitics state). A whole global route
# takes two minutes here, where the incremental one after a repair ran past 55 (run 46).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/tmem/route.tcl
set global_route_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose]
global_route {*}$global_route_args
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
utl::info FLW 974 "Before the repair: [sta::max_slew_violation_count] slew misses, setup\
  [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

repair_design_helper
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_connect
detailed_placement
check_placement -verbose

# ROUTE AGAIN
grt::clear_route_guides
global_route {*}$global_route_args
estimate_parasitics -global_routing
utl::info FLW 975 "After the repair: [sta::max_slew_violation_count] slew misses, setup\
  [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
