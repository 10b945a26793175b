source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/3_1_grt.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set added {}
set channel [open $::env(RESULTS_DIR)/eco_added.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel

# TIMING ON THE GLOBAL ROUTE
# The repair reads the global route in a session of its own. In the routing session the estimate saw no wire on
# the kept clock nets (3.4 ps from the clk pin to delaybuf_10_clk, against 11.7 ps extracted on the closed
# database), while a new session takes their closed guides from the database (20.6 ps).
if {![grt::have_routes]} {
  utl::error FLW 966 "ECO: 3_1_grt.odb holds no global route"
}
source flow/tmem_quadrant_eco/fastroute.tcl
estimate_parasitics -global_routing
eco_timing "global route, global-route parasitics, before repair"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/eco_grt_setup_before.rpt

# REPAIR OF NEW CELLS
# New cells are sized and buffered freely, with every frozen cell held. The buffering move of repair_timing is
# left out, since it crashed with signal 11 in its first pass here (run 65), deep in a recursion. Cloning is left
# to the second repair, since a clone takes loads from its driver and stopped on a held frozen load (ODB-0370 on
# u_load_stream/_749_, run 72).
global_route -start_incremental
set count_before [llength [$block getInsts]]
eco_hold_frozen $added
eco_hold_nets 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_hold_nets 0
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence unbuffer,vt_swap,sizeup,swap -skip_last_gasp
set added [eco_release_frozen $added]
set count_new [llength [$block getInsts]]

# REPAIR OF FROZEN PATHS
# Frozen cells may change threshold but never size or place, and new buffers may go on any net. The kit's
# Liberty has no cell footprints, so -match_cell_footprint restricts nothing here (a test resized 15 frozen
# cells, among them INVx1 to INVx2). The setup repair is therefore given threshold swaps, pin swaps and clones
# only, and any frozen cell that repair_design resizes goes back to its own size in the flavour chosen.
set frozen {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set frozen [$inst getName] [[$inst getMaster] getName]
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence vt_swap,swap,clone -skip_last_gasp -skip_buffer_removal -skip_size_down
# Hold buffers go ahead of frozen loads too. The cap did not hold them to 1% of the cells (1,147 in run 74 and 711
# in run 75). Nearly all of those mended the false skew of the rerouted tree, and with the tree's wires kept the
# repair adds 7 or 8.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1

source flow/lib/vt_swap.tcl
set swaps 0
set resized 0
set removed {}
dict for {name start} $frozen {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] eq $start} {
    continue
  }
  set start_master [[ord::get_db] findMaster $start]
  if {[$master getWidth] != [$start_master getWidth]} {
    set base [lindex [vt_flavour $start] 0]
    set vt [lindex [vt_flavour [$master getName]] 1]
    set same [[ord::get_db] findMaster "${base}_ASAP7_75t_$vt"]
    $inst swapMaster [expr {$same eq "NULL" ? $start_master : $same}]
    incr resized
  }
  if {[[$inst getMaster] getName] ne $start} {
    incr swaps
  }
}
if {$removed ne {}} {
  utl::error FLW 964 "ECO: the repair removed [llength $removed] frozen cells, first [lindex $removed 0]"
}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
set count_frozen [expr {[llength [$block getInsts]] - $count_new}]
utl::info FLW 965 "ECO: $swaps frozen cells swapped in threshold, $resized sizes taken back, $count_frozen buffers and clones on frozen paths"

eco_pad_strip $added
eco_legalize $added
# This OpenROAD writes the incremental route's congestion report to a file named "global_route
# -start_incremental", with a line feed at the end of the name, in the working folder, whatever file is given
# here (runs 66 and 73). make removes it.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt

# JUDGEMENT
estimate_parasitics -global_routing
eco_timing "global route, global-route parasitics, after repair"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/eco_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/eco_grt_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_grt_electrical.rpt
set channel [open $::env(REPORTS_DIR)/eco_grt.rpt a]
puts $channel "cells added by the repair at global route: [expr {$count_new - $count_before}] on new paths, $count_frozen on frozen paths"
puts $channel "frozen cells swapped in threshold: $swaps ($resized sizes taken back)"
close $channel
set channel [open $::env(RESULTS_DIR)/eco_grt_added.txt w]
puts $channel [join [lsort [dict keys $added]] \n]
close $channel
orfs_write_db $::env(RESULTS_DIR)/3_grt.odb
