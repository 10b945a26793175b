# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5 straps, which are also the block's supply pins. The top meets them with M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.24 -offset 0.9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# REGISTER FILES
# Their M4 supply bars meet the core grid's M5 straps, which cross them. The files' grid has no straps of its own:
# straps placed from each file's corner missed the core's by 0.594 um and stopped at the file's edge, so that
# nothing joined them to the partition's grid (run 27).
define_pdn_grid -name words -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid words -layers {M4 M5}
