source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/2_place.odb
set block [ord::get_db_block]

# NETS TO ROUTE
# The nets on new cells and the frozen nets that lost a pin.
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

# WIRES
# Nets that are routed again lose their wires. Every other net keeps the frozen wiring, which the detailed route
# takes as it is.
set wires 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 961 "ECO: [dict size $reroute] nets routed again, $wires of them lose their wires"

# GLOBAL ROUTE
# Guides for every net, with the overflow that remains left to the detailed route. The global router's
# incremental mode does not start from a database's guides here (new nets kept their stand-in guides), and a
# whole route that must end without overflow did not converge in 51 minutes, where the new selects crowd the
# slice channels.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# JUDGEMENT
# Timing at global route is recorded, and its misses are left to the threshold swaps after the detailed route,
# whose parasitics decide.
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
