# SYNTHESIS
export DESIGN_NAME = tmem_issue
export SDC_FILE = constraints/tmem_issue.sdc
export MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
include flow/common.mk

# FLOORPLAN
# An 8 um pin band under the north edge and the descriptor queue's three register files stacked against the east
# edge. The partition is as tall as a quadrant, so that no channel beside or below it exceeds 12 um, and as wide as
# its north pins need (doc/floorplan.rst). It is therefore below the 54% utilization that the outline was to
# follow.
export DIE_AREA = 0 0 40.176 187.92
export CORE_AREA = 0 0.27 40.176 187.65
export FOOTPRINT_TCL = flow/tmem_issue/floorplan.tcl
export PDN_TCL = flow/tmem_issue/pdn.tcl
export POST_PDN_TCL = flow/tmem_issue/pins.tcl

# North pins one track from an M5 strap left 8 spacing markers that detailed routing could not remove.
export PIN_STRAP_CLEARANCE = 2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.70

# PLACEMENT

# CLOCK TREE
export MACRO_CLOCK_PINS = fakeregfile_64x64/wclk fakeregfile_64x64/rclk

# ROUTING
# Detailed routing ends after its sixth iteration (iterations 0 to 5; the router counts the last one named). In
# run 35 the markers fell to 10 after iteration 5 and stayed there, and each iteration on stubborn tiles after it
# took about an hour; the repair on the routed database routes the nets of the remaining markers again.
export DETAILED_ROUTE_END_ITERATION = 5
# FINISHING
# The last misses (run 27: setup -14.5 ps at SS, hold -0.9 ps at FF) are repaired on the routed database. The
# routing note above is out of date and stays as it is, since the route's stage hash reads it: the repair no
# longer routes the markers' nets again, because that route is a whole one (about 4 hours on the quadrant). Run
# 35's ten markers all lay on M3 between a signal wire and the enclosure of a supply via stack (M2 rail to M5
# strap), so those stacks are taken out instead: seven of the thousands that join the rails to the straps.
export ECO_REPAIR = 1
export ECO_SUPPLY_VIAS = 1
# Sign-off read the output paths 6.6 ps worse than the repair's session (run 38: status_alloc_map[6] at +3.6 ps
# there and -3.0 ps at SS in sign-off, with the same arrival and an earlier required time), so the swaps here aim
# at 10 ps of setup.
export ECO_SETUP_TARGET = 10
