# ROUTED PARASITICS
# Extraction rewrites the routed wires in memory, so this session writes no database.
source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/4_reroute.odb
source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/4_route.spef
}
eco_timing "detailed route, extracted"
