source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/4_reroute.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/4_route.spef
}

# THRESHOLD SWAPS
# Swaps keep every pin, wire and via, so the ECO's route stays as the router wrote it. The targets are the frozen
# repair's: 1 ps of setup and 2 ps of hold over sign-off.
source flow/lib/vt_swap.tcl
vt_swap_repair 1 2 400

# Slew misses get a faster driver. The frozen inverter u_pending/_5446_ drives three pins of the new cone 20 um
# away and missed its slew limit by 35 ps at global route (run 94).
vt_slew_repair

# REPORT
eco_timing "after threshold swaps, extracted"
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_repair_hold.rpt
orfs_write_db $::env(RESULTS_DIR)/5_repair.odb
