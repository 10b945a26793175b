source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/3_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 962 "ECO: 3_grt.odb holds no global route"
}

# DETAILED ROUTE
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments

# ANTENNAS
# Rerouted long nets can break antenna rules again, so repair and route are repeated up to three times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$arguments
}
orfs_write_db $::env(RESULTS_DIR)/4_route.odb
