source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/2_place.odb
set block [ord::get_db_block]

# NETS TO ROUTE
# The nets on new cells and the frozen nets that lost a pin. Every other net keeps its wires and its frozen
# guides, which the global router loads as used capacity. A whole global route from scratch did not converge
# in 51 minutes.
set reroute {}
set channel [open $::env(RESULTS_DIR)/eco_added.txt]
foreach name [split [string trim [read $channel]] \n] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
close $channel
set channel [open $::env(RESULTS_DIR)/eco_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
  if {$name ne ""} {
    dict set reroute $name 1
  }
}
close $channel

source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  utl::error FLW 963 "ECO: the frozen database holds no guides"
}

# INCREMENTAL ROUTE
# Disconnecting and connecting a pin marks its net for the incremental route.
global_route -start_incremental
set wires 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 961 "ECO: [dict size $reroute] nets routed again, $wires of them lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# JUDGEMENT
# The route is kept for the detailed route only without overflow. Timing at global route is recorded, and its
# misses are left to the threshold swaps after the detailed route, whose parasitics decide.
estimate_parasitics -global_routing
eco_timing "global route, global-route parasitics"
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_grt_hold.rpt
set channel [open $::env(REPORTS_DIR)/eco_grt.rpt w]
puts $channel "nets routed again: [dict size $reroute] ($wires with frozen wires)"
close $channel
set channel [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $channel [join [lsort [dict keys $reroute]] \n]
close $channel
orfs_write_db $::env(RESULTS_DIR)/3_grt.odb
