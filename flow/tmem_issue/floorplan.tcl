source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
set site [dbu_to_um [[[lindex [$block getRows] 0] getSite] getWidth]]

# DESCRIPTOR QUEUE
# Word w of the queue (descriptor bits [64w+63:64w]) stands w places below an 8 um band that stays free for the
# north pins. The register files face their pins west, toward decode and the in-flight table. Positions are on
# the 0.048 um M4 grid in y and on the site grid in x.
set pin_band 8.0
set words [macros_of fakeregfile_64x64]
foreach word $words {
  set master [$word getMaster]
  set width [dbu_to_um [$master getWidth]]
  set height [dbu_to_um [$master getHeight]]
  set x [expr {floor(($core_x1 - $width) / $site) * $site}]
  set pitch [expr {ceil($height / 0.048) * 0.048}]
  set y [expr {floor(($core_y1 - $pin_band - $height) / 0.048) * 0.048 - [macro_index $word] * $pitch}]
  place_macro -macro_name [$word getName] -location [list $x $y] -orientation R0
}

# KEEP-OUTS
# 1.08 um on the pin side for access to the M4 pins
foreach word $words {
  lassign [inst_box $word] x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - 1.08}] $y0 $x0 $y1]
}
