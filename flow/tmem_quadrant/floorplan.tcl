source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set bank_y0 [expr {ceil($core_y0 / 0.048) * 0.048}]

# BANKS
# Bank m stands in column m/2, the even bank in the north tier and the odd one below it, so the north pin order
# follows the bank order. Each bank keeps its own slice channel on its pin (west) side, a quarter of the core
# less the bank. Banks sit on a 0.048 um grid in y, which puts their M4 pins on M4 tracks, and on the site grid in
# x, so that the rows cut beside them end on a whole site.
set tier_pitch 84.24
set site [dbu_to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set banks [macros_of fakeram_256x128]
set bank_width [dbu_to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [dbu_to_um [[[lindex $banks 0] getMaster] getHeight]]
set column_pitch [expr {($core_x1 - $core_x0) / 4}]
set channel [expr {$column_pitch - $bank_width}]

foreach bank $banks {
  set index [macro_index $bank]
  set column [expr {$index / 2}]
  set tier [expr {1 - $index % 2}]
  set x [expr {floor(($core_x0 + $column * $column_pitch + $channel) / $site) * $site}]
  set y [expr {$bank_y0 + $tier * $tier_pitch}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
}

# KEEP-OUTS
# The pin side gets 1.08 um free of cells for access to the M4 pins. The other sides need only the row cut.
foreach bank $banks {
  lassign [inst_box $bank] x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - 1.08}] $y0 $x0 $y1]
}
