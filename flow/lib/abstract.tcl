# LIBERTY OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# The views come from the routed database. VIEW_STAGE=grt writes them from the globally routed one instead, so
# that the top can start before its partitions are routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $::env(RESULTS_DIR)/[dict get {final 6_final.odb grt 5_1_grt.odb} $stage]

# The views are written from the SDC without its driving cells, because write_timing_model would count the clock
# port's driver into every arc. The tree is built, so the port delays count from the mean clock arrival.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# PARASITICS
if {$stage eq "final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source flow/lib/rc.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
