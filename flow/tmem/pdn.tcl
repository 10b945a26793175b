# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails for the top's own cells in the strips and channels, M7 straps up at a pitch that puts a pair in every
# channel, M8 across every 5 um and M9 up at the chip's 20 um feed pitch. The block's supply pins are the M9
# straps. M8 and M9 carry no signals, so they are as wide as the deck allows where the drop needs it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.8 -pitch 20.0 -offset 4.0

# V6 cuts stand 80 nm apart in every array, since pdngen's default pitch leaves 34 nm between them and the deck
# wants 45 nm (V6.S.1-2-3). V8 cuts stand 114 nm apart for the same reason.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# QUADRANTS
# Their supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name quadrants -macro -cells tmem_quadrant -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid quadrants -layers {M6 M7} -cut_pitch {0.08 0.08}

# ISSUE PARTITION
# Its supply pins are 0.12 um M5 straps, which M6 straps over it meet every 1.35 um. The drop analysis joins a
# block's supply pin to the grid at the middle of each pin rectangle, which is the middle of the issue
# partition's height, so one VDD and one VSS strap stand either side of that line.
define_pdn_grid -name issue -macro -cells tmem_issue -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid issue -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.618 -starts_with POWER
add_pdn_connect -grid issue -layers {M5 M6}
add_pdn_connect -grid issue -layers {M6 M7} -cut_pitch {0.08 0.08}
