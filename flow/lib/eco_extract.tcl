# ROUTED TIMING FOR THE REPAIR ON THE ROUTED DATABASE
# Timing and slew are read from the routed wires, at both corners, and the parasitics are written for the repair
# session (flow/lib/eco.tcl). Extraction rewrites the routed wires in memory and drops the router's patches: the
# quadrant's database written after it read 7,511 M2 minimum-area misses in sign-off (run 26), and a detailed
# route after it reported 461,277 markers a third of the way into its first iteration (run 25). So this session
# writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators
