# ROW CUTS
# Rows are cut 0.216 um short of the macros and then at every hard placement blockage, so that the keep-outs on the
# macros' pin sides hold no row and no tap. The rows keep their taps however short they are, since the slice
# channels hold rows of under 9 um.
cut_rows -halo_width_x 0.216 -halo_width_y 0.27 -row_min_width 0.5

set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [$blockage getBBox]
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  foreach keepout $keepouts {
    if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]
        || [$keepout xMin] >= [$box xMax] || [$keepout xMax] <= [$box xMin]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([$keepout xMin] - $x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$x0 + (([$keepout xMax] - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x1 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
    break
  }
}
utl::info FLW 950 "$cut rows cut at keep-outs"

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.216 \
  -halo_width_y 0.27 \
  -row_min_width 0.5
