# SUPPLIES
# Buffers that global placement kept from its timing repair join the supply nets here.
global_connect

# DENSITY SCREENS
# Density screens bind global placement only. The detailed placer takes a partial blockage as a full one, so each
# becomes a soft blockage here, which the detailed placer ignores.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# SCAN CHAINS
source flow/lib/scan_stitch.tcl
