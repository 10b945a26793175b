# SYNTHESIS
# The partitions are hard blocks here, read from their routed views.
export DESIGN_NAME = tmem
export SDC_FILE = constraints/tmem.sdc
PARTITION_VIEWS = $(foreach partition,tmem_quadrant tmem_issue,build/flow/$(partition)/results/asap7/$(partition)/base/$(partition))
export MACRO_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export MACRO_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export MACRO_SLOW_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export MACRO_FAST_LIBS = $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export MACRO_TYPICAL_LIBS = $(addsuffix _typical.lib,$(PARTITION_VIEWS))
export ADDITIONAL_GDS = $(foreach partition,tmem_quadrant tmem_issue,build/flow/$(partition)/results/asap7/$(partition)/base/6_final.gds)
include flow/common.mk

# The reset retiming stages and the synchronizers stay out of the scan chains.
export SCAN_EXCLUDE = *hold_stage* *_sync/stage*

# FLOORPLAN
# One row of partitions between a 6.48 um south strip and an 11.88 um north strip, with 6.48 um channels between
# them, a 10.8 um west channel for the register port and a 6.48 um east channel for scan. Every partition is as
# tall as a quadrant.
export DIE_AREA = 0 0 536.112 206.55
export CORE_AREA = 0 0.27 536.112 206.28
export FOOTPRINT_TCL = flow/tmem/floorplan.tcl
export PDN_TCL = flow/tmem/pdn.tcl
export POST_PDN_TCL = flow/tmem/pins.tcl
export POST_MACRO_PLACE_TCL = flow/tmem/screen.tcl
# Pins keep two tracks clear of the straps and via pads on their layer: at one track the wide-metal spacing of the
# 0.544 um M7 straps (0.072 um) was broken (run 30).
export PIN_STRAP_CLEARANCE = 2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60

# PLACEMENT
# The register port's reg_clk flops form scan chain 3, so no chain changes clock.
export SCAN_OWN_CHAIN = reg_clk
export POST_GLOBAL_PLACE_TCL = flow/tmem/global_place.tcl

# CLOCK TREE
# The partitions' clock pins are fed by chains of their own, ahead of the top's register tree by their insertion
# delay (flow/tmem/clock.tcl).
export MACRO_CLOCK_PINS = tmem_quadrant/clk tmem_issue/clk
export CLOCK_TCL = flow/tmem/clock.tcl
export CLOCK_PRE_TCL = flow/tmem/clock_spine.tcl

# The top's hold repair after the tree needs more buffers than the default fifth of its cells: its port slices
# capture from the partitions and its scan links cross between gated and free registers.
export HOLD_BUFFER_PERCENT = 60

# Flat timing read the partition boundary 9.3 ps worse at FF than the top's sign-off on the partitions' views
# (run 45), so the top's hold repair keeps 10 ps more than the partitions'. The flow's SDC adds 25 ps more at the
# partitions' clock pins.
export HOLD_SLACK_MARGIN = 15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/tmem/route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/tmem/route_detour.tcl
# Global route ends without the flow's repair. Its incremental route after the timing repair took over 55
# minutes (run 46, stopped), while the repair had only 59 cells to resize and 7 hold buffers to add. The
# misses that it would mend (setup -27 ps with the 15 ps margin, at the partition inputs) are left to the
# repair on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing ends after its eighth iteration (iterations 0 to 7; the router counts the last one named).
# In run 29 the ninth left 99 markers, and the tenth (the first on stubborn tiles) grew to 24 GB before the
# machine stopped it. In run 40 iteration 8 was the first on stubborn tiles: it grew past 39 GB in 13 minutes
# and was stopped before it took the machine's memory; iterations 6 and 7 had left 56 markers each.
export DETAILED_ROUTE_END_ITERATION = 7
# FINISHING
# The last misses are repaired on the routed database, by threshold swaps where they suffice.
export ECO_REPAIR = 1
# Ahead of the data paths' swaps, the regional clock taps are balanced on the routed wires by threshold swaps of
# their delay stages (run 90: the barrier slice's head registers 71 ps before the port registers' mean at SS).
export ECO_PRE_SWAP_TCL = flow/tmem/eco_clock.tcl
# The router's last markers lay mostly on M3 between a signal wire and a supply via stack's enclosure in the
# north strip (run 40: 54 of 58 after iteration 5), and those stacks are taken out on the routed database.
export ECO_SUPPLY_VIAS = 1
# The top takes no new route in the repair. Run 54's route left 177 markers after iteration 7, 148 of them at
# supply via stacks in the north strip, which the supply via repair takes out. Routing the rest again with the
# repair's buffers stalled at 1,957 markers (run 57): the global router skips every net that has wires, so it
# counted no use by them and gave the rerouted nets guides that the detailed route could not follow.
export ECO_NEW_ROUTE = 0
export PRE_FINAL_REPORT_TCL = flow/tmem/final_rc.tcl
