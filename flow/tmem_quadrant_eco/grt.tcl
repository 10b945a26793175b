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

# FROZEN NETS OF THE CONTROL STRIP
# With the frozen wires kept, 3,500 of the 5,689 overflow lay in the control strip over x 60 to 90 um, where the
# pending lookahead's new cone sits (run 63). Routed again with every north-tier net, the strip cleared to about
# 500, but long frozen nets then detoured (bank write enables, 266 ps on place3274, run 62). Only the frozen
# signal nets that lie wholly in the strip, above the banks, are routed again with the ECO's nets.
set strip 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip [expr {max($strip, [[$inst getBBox] yMax])}]
  }
}
set frozen_strip 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  set inside 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getBBox] yMin] < $strip} {
      set inside 0
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] yMin] < $strip} {
      set inside 0
    }
  }
  if {$inside} {
    dict set reroute [$net getName] 1
    incr frozen_strip
  }
}
utl::info FLW 963 "ECO: $frozen_strip frozen signal nets of the control strip are routed again"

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
estimate_parasitics -global_routing
eco_timing "global route, global-route parasitics, before repair"

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Slew and capacitance on new nets are repaired as at placement (run 63: 166 slew misses, and one endpoint at
# -450 ps behind a NOR2x1 with 326 ps on a detoured net), and the changed nets are routed again in the same
# session, where the incremental mode starts from this route. repair_timing crashed here with signal 11 in its
# first pass (run 65), so setup at global route is only recorded. Hold is left alone too: the misses that this
# session reads (-60 ps on scan links into u_pending) are not seen when 3_grt.odb is read in a new session
# (-1.3 ps).
set added {}
set channel [open $::env(RESULTS_DIR)/eco_added.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel
set count_before [llength [$block getInsts]]
global_route -start_incremental
eco_hold_frozen $added
eco_hold_nets 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set added [eco_release_frozen $added]
eco_legalize $added
# This OpenROAD writes the incremental route's congestion report to a file named "global_route
# -start_incremental" in the working folder, whatever file is given here (run 66). make removes it.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
set buffers [expr {[llength [$block getInsts]] - $count_before}]

# JUDGEMENT
# Timing at global route is recorded, and its misses are left to the threshold swaps after the detailed route,
# whose parasitics decide.
estimate_parasitics -global_routing
eco_timing "global route, global-route parasitics, after repair"
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_grt_hold.rpt
set channel [open $::env(REPORTS_DIR)/eco_grt.rpt w]
puts $channel "nets routed again: [dict size $reroute] ($wires with frozen wires, $frozen_strip frozen nets of the control strip)"
puts $channel "cells added by the repair at global route: $buffers"
close $channel
set channel [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $channel [join [lsort [dict keys $reroute]] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/eco_grt_added.txt w]
puts $channel [join [lsort [dict keys $added]] \n]
close $channel
orfs_write_db $::env(RESULTS_DIR)/3_grt.odb
