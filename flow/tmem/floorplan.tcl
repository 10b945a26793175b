source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]

# PARTITIONS
# One row from west to east, the issue partition in the middle to shorten the broadcast. Every partition's north
# edge lies on one line under the north strip, and a partition shorter than a quadrant would leave room below
# it. Origins sit on a 0.432 um grid in x, where the M3 and M5 tracks and the sites of both levels line up, so the
# partitions' north pins fall on the top's tracks, and on a 2.16 um grid in y.
set south_strip 6.48
set west_channel 10.8
set channel 6.48
set x [expr {$core_x0 + $west_channel}]
set north_edge [expr {$south_strip + [dbu_to_um [[[$block findInst u_quadrant0] getMaster] getHeight]]}]
foreach name {u_quadrant0 u_quadrant1 u_issue u_quadrant2 u_quadrant3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "No partition $name"
  }
  set y [expr {$north_edge - [dbu_to_um [[$inst getMaster] getHeight]]}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr {$x + [dbu_to_um [[$inst getMaster] getWidth]] + $channel}]
}
