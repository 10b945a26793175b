source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/5_repair.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# HAND-OFF FILES
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# FINAL REPORT
eco_timing "final, extracted"
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_final_electrical.rpt
report_design_area
