# DATABASE AND CONSTRAINTS
# Both corners and the committed SDC, as in the frozen stages after the tree. Slacks are in ps, the kit's unit.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_load {odb} {
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
}

proc eco_timing {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set line [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d slew and %d capacitance misses" \
    $stage $setup [total_negative_slack -max] $hold [total_negative_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  utl::info FLW 960 "ECO timing $line"
  set channel [open $::env(REPORTS_DIR)/eco_timing.rpt a]
  puts $channel $line
  close $channel
}
