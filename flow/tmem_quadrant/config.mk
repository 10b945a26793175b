# SYNTHESIS
export DESIGN_NAME = tmem_quadrant
export SDC_FILE = constraints/tmem_quadrant.sdc
export MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
include flow/common.mk

# FLOORPLAN
# Four columns of an 11.576 um slice channel and a 16.72 um bank, two tiers of 84 um banks and a 19 um control
# strip. The width is set for 52% utilization at RTL freeze (doc/floorplan.rst).
export DIE_AREA = 0 0 113.184 187.92
export CORE_AREA = 0 0.27 113.184 187.65
export FOOTPRINT_TCL = flow/tmem_quadrant/floorplan.tcl
export PDN_TCL = flow/tmem_quadrant/pdn.tcl
export POST_MACRO_PLACE_TCL = flow/tmem_quadrant/screen.tcl
export POST_PDN_TCL = flow/tmem_quadrant/pins.tcl
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.70

# PLACEMENT

# CLOCK TREE
export MACRO_CLOCK_PINS = fakeram_256x128/clk
# The bank clock pins carry more hold uncertainty in the tree stage's repair than in the SDC.
export CLOCK_MARGIN_TCL = flow/tmem_quadrant/clock_margin.tcl
# FINISHING
# The last hold misses (run 26: -9.1 ps at FF, four tc_wb_data endpoints) are repaired on the routed database.
export ECO_REPAIR = 1
