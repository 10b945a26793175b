# TOP WITH THE ECO QUADRANT
# The closed top's routed database, whose four quadrant placements take the ECO quadrant's views. Its abstract
# must equal the closed one (make checks it), so the database and its routing stay as they are; only the timing
# views and the GDS that the top merges change.
include flow/tmem/config.mk

ECO_QUADRANT_VIEWS = build/flow/tmem_quadrant_eco/results/asap7/tmem_quadrant/base/tmem_quadrant
PARTITION_VIEWS = $(ECO_QUADRANT_VIEWS) build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue
export ADDITIONAL_GDS = build/flow/tmem_quadrant_eco/results/asap7/tmem_quadrant/base/6_final.gds \
	build/flow/tmem_issue/results/asap7/tmem_issue/base/6_final.gds

# FINISHING
# The closed top's supply via stacks were repaired on its own route, and this stage takes no new route: the
# regional taps are balanced again and the data paths swapped in threshold on the new views (flow/lib/eco.tcl).
export ECO_SUPPLY_VIAS = 0
export ECO_NEW_ROUTE = 0
