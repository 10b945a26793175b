source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/1_netlist.odb
set block [ord::get_db_block]
remove_fillers

# FREE AREA
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1e3 * [$core dy] / 1e3}]
set added {}
set channel [open $::env(RESULTS_DIR)/eco_netlist_added.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $added [$inst getName]]} {
    set used [expr {$used + [$master getWidth] / 1e3 * [$master getHeight] / 1e3}]
  }
}
set free [expr {$core_area - $used}]

# LEGALIZATION
set before {}
foreach name [dict keys $added] {
  dict set before $name [[$block findInst $name] getLocation]
}
set padded [eco_pad_strip $added]
eco_legalize $added

# REPAIR OF NEW CELLS
# Synthesis leaves the patched cones unsized and the copy selects with a fanout of 256 in each slice.
estimate_parasitics -placement
eco_timing "placed, placement parasitics, before repair"
set count_before [llength [$block getInsts]]
eco_hold_frozen $added
eco_hold_nets 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_hold_nets 0
set count_design [llength [$block getInsts]]
# The load-splitting move is left out of the setup repair. On a frozen net that gained a new load
# (u_load_queue/load_pointer[0]) it stopped the step with RSZ-3006, since it cannot buffer dont_touch loads.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence unbuffer,vt_swap,sizeup,swap,buffer,clone
set count_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set count_hold [llength [$block getInsts]]
set added [eco_release_frozen $added]
eco_legalize $added
check_placement -verbose
global_connect

# REPORT
set new_area 0.0
dict for {name flag} $added {
  set master [[$block findInst $name] getMaster]
  set new_area [expr {$new_area + [$master getWidth] / 1e3 * [$master getHeight] / 1e3}]
}
set moved 0
set distance 0.0
dict for {name location} $before {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] nx ny
  set d [expr {(abs($nx - $x) + abs($ny - $y)) / 1e3}]
  set distance [expr {max($distance, $d)}]
}
set channel [open $::env(REPORTS_DIR)/eco_place.rpt w]
puts $channel [format "core %.1f um2, frozen cells %.1f um2, free %.1f um2 (%.1f%% of the core)" $core_area $used \
  $free [expr {100 * $free / $core_area}]]
puts $channel [format "new cells %d, %.1f um2, %.1f%% of the free area" [dict size $added] $new_area \
  [expr {100 * $new_area / $free}]]
puts $channel [format "cells added by the repairs: %d for slew and capacitance, %d for setup, %d for hold" \
  [expr {$count_design - $count_before}] [expr {$count_setup - $count_design}] [expr {$count_hold - $count_setup}]]
puts $channel [format "largest move from the estimated place %.1f um" $distance]
puts $channel "new cells in the control strip, padded by two sites on each side: $padded"
puts $channel [format "utilization %.1f%% -> %.1f%%" [expr {100 * $used / $core_area}] \
  [expr {100 * ($used + $new_area) / $core_area}]]
close $channel
set channel [open $::env(RESULTS_DIR)/eco_added.txt w]
puts $channel [join [lsort [dict keys $added]] \n]
close $channel
eco_timing "placed and repaired, placement parasitics"
orfs_write_db $::env(RESULTS_DIR)/2_place.odb
