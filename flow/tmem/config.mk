# SYNTHESIS
# The partitions are hard blocks here, read from their placed views.
export DESIGN_NAME = tmem
export SDC_FILE = constraints/tmem.sdc
PARTITION_VIEWS = $(foreach partition,tmem_quadrant tmem_issue,build/flow/$(partition)/results/asap7/$(partition)/base/$(partition))
export MACRO_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export MACRO_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export MACRO_SLOW_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export MACRO_FAST_LIBS = $(addsuffix _fast.lib,$(PARTITION_VIEWS))
include flow/common.mk

# The reset retiming stages and the synchronizers stay out of the scan chains.
export SCAN_EXCLUDE = *hold_stage* *_sync/stage*

# FLOORPLAN
# One row of partitions between a 6.48 um south strip and an 11.88 um north strip, with 8.64 um channels between
# them, a 10.8 um west channel for the register port and an 8.64 um east channel for scan.
export DIE_AREA = 0 0 501.12 206.55
export CORE_AREA = 0 0.27 501.12 206.28
export FOOTPRINT_TCL = flow/tmem/floorplan.tcl
export PDN_TCL = flow/tmem/pdn.tcl
export POST_PDN_TCL = flow/tmem/pins.tcl
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60

# PLACEMENT

# CLOCK TREE
