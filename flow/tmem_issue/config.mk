# SYNTHESIS
export DESIGN_NAME = tmem_issue
export SDC_FILE = constraints/tmem_issue.sdc
export MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
include flow/common.mk

# FLOORPLAN
# The quadrant's height, an 8 um pin band under the north edge and the descriptor queue's three register files
# stacked against the east edge.
export DIE_AREA = 0 0 32.4 187.92
export CORE_AREA = 0 0.27 32.4 187.65
export FOOTPRINT_TCL = flow/tmem_issue/floorplan.tcl
export PDN_TCL = flow/tmem_issue/pdn.tcl
export POST_PDN_TCL = flow/tmem_issue/pins.tcl
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.70

# PLACEMENT

# CLOCK TREE
