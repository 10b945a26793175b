# REPAIR ON THE ROUTED DATABASE
# Where a level sets ECO_REPAIR = 1, the last misses are repaired on the parasitics that flow/lib/eco_extract.tcl
# wrote from the routed wires, in a session that has not extracted. Threshold swaps come first (flow/lib/vt_swap.tcl):
# they keep every wire, so the routed database needs no new route. Only a miss that the swaps leave (setup or
# hold below zero, or a slew or capacitance limit broken) brings buffers and a new route, and that route is a whole
# one: the router's incremental mode read guides for every net and routed them all again on the quadrant (run 34:
# 2,075 markers after its first iteration, over an hour). A level without repair passes the routed database on as
# the router wrote it.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) != 1} {
  utl::info FLW 991 "ECO: no repair on this level"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# SUPPLY VIAS
# Where a level sets ECO_SUPPLY_VIAS = 1, the supply via stacks that break spacing with a signal wire in the
# router's last markers are taken out (flow/lib/supply_vias.tcl).
# The signal nets of markers at the stacks that it keeps are written out for a level that routes single nets
# again (flow/tmem/eco_reroute.py).
set ::supply_via_kept_nets {}
if {[info exists ::env(ECO_SUPPLY_VIAS)] && $::env(ECO_SUPPLY_VIAS) == 1} {
  source flow/lib/supply_vias.tcl
  supply_via_repair $::env(REPORTS_DIR)/5_route_drc.rpt
}
set channel [open $::env(RESULTS_DIR)/eco_kept_nets.txt w]
puts $channel [join [lsort -unique $::supply_via_kept_nets] \n]
close $channel

# LEVEL'S OWN REPAIR
# A level can name a script (ECO_PRE_SWAP_TCL) that repairs its clock tree on the routed wires before the data
# paths' swaps (the top's regional taps: flow/tmem/eco_clock.tcl).
if {[info exists ::env(ECO_PRE_SWAP_TCL)] && $::env(ECO_PRE_SWAP_TCL) ne ""} {
  source $::env(ECO_PRE_SWAP_TCL)
}

# THRESHOLD SWAPS
# The swaps aim at 1 ps of setup and 2 ps of hold: sign-off read the quadrant's hold 1.5 ps below this session in
# run 26 and equal to it in run 34 (-3.497 against -3.50 ps). A level can ask for more setup with
# ECO_SETUP_TARGET (ps).
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 1}]
source flow/lib/vt_swap.tcl
vt_swap_repair $setup_target 2 400
# Slew misses go to a faster driver where one exists.
if {[sta::max_slew_violation_count] > 0} {
  vt_slew_repair
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 994 [format "ECO: after the swaps setup %.2f ps, hold %.2f ps, %d slew and %d capacitance misses" \
  $setup $hold $slew_misses $cap_misses]
set route_markers [expr {[info exists ::env(ECO_ROUTE_MARKERS)] && $::env(ECO_ROUTE_MARKERS) == 1}]
# A level that sets ECO_NEW_ROUTE = 0 takes no new route: the misses that the swaps leave stay, for sign-off
# to list.
set new_route [expr {![info exists ::env(ECO_NEW_ROUTE)] || $::env(ECO_NEW_ROUTE) != 0}]
set missed [expr {$setup < 0 || $hold < 0 || $slew_misses > 0 || $cap_misses > 0}]
if {!$new_route && $missed} {
  utl::warn FLW 996 "ECO: misses are left after the swaps, and this level takes no new route"
}
if {(!$missed || !$new_route) && !$route_markers} {
  if {!$missed} {
    utl::info FLW 995 "ECO: no miss is left after the swaps, and the routed wires stay"
  }
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  if {$slew_misses > 0 || $cap_misses > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# BUFFERS AND A NEW ROUTE
# Only misses are repaired here: setup, slew and capacitance without the margins of the earlier stages, which
# would otherwise move cells that already pass sign-off. Hold keeps 2 ps, which covers the 1.5 ps by which
# sign-off read the quadrant's worst hold below this session (run 26: -9.1 against -7.6 ps). The earlier stages'
# 5 ps took 123 buffers there, most of them added one by one to a scan input that stayed at 2.25 ps.
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 2
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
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
# Signal nets in the markers that detailed routing left lose their wires as well, so that the router lays them
# again beside the repaired ones (run 35: 10 M3 spacing markers between signal wires and supply via pads). Markers
# alone bring a new route only where the level sets ECO_ROUTE_MARKERS = 1.
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $markers]} {
  error "ECO: no marker report from detailed routing: $markers"
}
set channel [open $markers]
set marked 0
foreach name [regexp -all -inline {net:\S+} [read $channel]] {
  set name [string range $name 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "ECO: net $name of a routing marker is not in the block"
  }
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name]} {
    dict set touched $name $net
    incr marked
  }
}
close $channel
utl::info FLW 993 "ECO: $marked nets of routing markers routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 990 "ECO: [dict size $touched] nets routed again"

# ROUTE AND FILL
# The router's incremental mode finds pin access again over the whole block, and can stop with DRT-1231 on a pin
# beside a new cell whose net kept its wires (seen on the quadrant). Such a net loses its wires as well and the
# route starts again, at most five times.
# It ends at the level's own last iteration where one is set, since iterations on stubborn tiles can take hours.
set end_iteration 20
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -droute_end_iter $end_iteration -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$pins eq {} || $attempt == 5} {
    error "ECO: detailed routing failed on attempt $attempt: $message"
  }
  global_route -start_incremental
  foreach {- pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    utl::info FLW 992 "ECO: attempt $attempt stopped at $pin, whose net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
