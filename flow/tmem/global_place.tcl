# REGISTER PORT IN ITS CHANNEL
# Global placement put 720 of the register port's 1,650 cells in the channel east of u_quadrant0, halfway to the
# descriptor and barrier logic. No signal crosses a partition east to west on the top's layers, so its read mux
# then ran through the north strip twice and missed setup by 57 ps once routed (run 58). Every register port cell
# outside the west channel is moved into it at its own height, and the detailed placer spreads them there.
set block [ord::get_db_block]
set west_x0 [lindex [[$block getCoreArea] xMin] 0]
set west_x1 [[[$block findInst u_quadrant0] getBBox] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lanes [expr {($west_x1 - $west_x0) / $site_width - 12}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_regport/* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $west_x1} {
    continue
  }
  $inst setLocation [expr {$west_x0 + (4 + $moved % $lanes) * $site_width}] $y
  incr moved
}
utl::info FLW 970 "$moved register port cells moved into the west channel"

source flow/lib/post_global_place.tcl
