# DENSITY SCREEN ABOVE THE ISSUE PARTITION
# The command and descriptor port registers sit in the north strip over the issue partition's 504 north pins, and
# the hold repair after the tree adds its buffers beside them. In a 20 um stretch over the partition's east half,
# cells then filled 79 to 83% of the strip (866 hold buffers), the global route overflowed there (147 in run 67)
# and the detailed route left its shorts there (run 58). Global placement keeps the strip over the partition and
# its channels at 35%, so that the port registers spread along the strip and leave room for the buffers. The
# screen is soft from global placement on (flow/lib/post_global_place.tcl).
set block [ord::get_db_block]
set west [[[$block findInst u_quadrant1] getBBox] xMax]
set east [[[$block findInst u_quadrant2] getBBox] xMin]
set south [[[$block findInst u_issue] getBBox] yMax]
set north [[$block getCoreArea] yMax]
create_blockage -region [list [ord::dbu_to_microns $west] [ord::dbu_to_microns $south] \
  [ord::dbu_to_microns $east] [ord::dbu_to_microns $north]] -max_density 35
