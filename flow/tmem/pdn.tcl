# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails for the top's own cells in the strips and channels, M7 straps up at a pitch that puts a pair in every
# channel, M8 across and M9 up at the chip's 20 um feed pitch. The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# QUADRANTS
# Their supply pins are M6 straps, which the M7 straps cross. V6 cuts are spread to the deck's 45 nm spacing.
define_pdn_grid -name quadrants -macro -cells tmem_quadrant -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid quadrants -layers {M6 M7} -cut_pitch {0.34 0.08}

# ISSUE PARTITION
# Its supply pins are M5 straps. M6 straps over it meet them and the M7 straps.
define_pdn_grid -name issue -macro -cells tmem_issue -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid issue -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid issue -layers {M5 M6}
add_pdn_connect -grid issue -layers {M6 M7} -cut_pitch {0.34 0.08}
