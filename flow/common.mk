# SYNTHESIS
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Placement repairs setup only, so the stages up to it read the slow corner. Hold repair comes with the clock
# tree, which adds the fast corner.
export CORNERS = slow

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1
export TMPDIR = /tmp

# The stages after the floorplan lose SDC_FILE, and the reports read the SDC again.
export FLOW_SDC = $(SDC_FILE)

# Every corner reads the macros' only (typical) view, so the SDC derates them.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(or $(MACRO_SLOW_LIBS),$(MACRO_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(or $(MACRO_FAST_LIBS),$(MACRO_LIBS))
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export TAPCELL_TCL = flow/lib/tapcell.tcl

# Macros are placed by script and fixed. The macro placer then finds nothing to move, but first it checks that the
# cells fit beside the halos it is given.
export MACRO_PLACE_HALO = 1 1
export POST_FLOORPLAN_TCL = flow/lib/post_floorplan.tcl
export SKIP_REPORT_METRICS = 1

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/lib/post_global_place.tcl
export POST_RESIZE_TCL = flow/lib/repair.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/report.tcl
export TNS_END_PERCENT = 100
export LAYER_PARASITICS_FILE = flow/lib/rc.tcl
export SCAN_CHAINS = 4

# CLOCK TREE
# From here on every stage reads the slow and the fast corner (CORNERS on the Makefile's command line), so that
# hold is repaired at both. The tree is BUFx12 in LVT. Clock gates are split to at most 16 registers each before
# the tree, and macro clock pins join the register tree after it.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(or $(MACRO_TYPICAL_LIBS),$(MACRO_LIBS))
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export GATE_SPLIT_SINKS = 16
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = flow/lib/pre_cts.tcl
export POST_CTS_TCL = flow/lib/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins for the repairs from the tree on. The flow's parasitics are estimates until the last stage, and the
# quadrant's first routed run (run 21) missed sign-off by 3.1 ps of setup, 4.3 ps of hold and 33 ps of slew on
# clock-gate enables that the flow had passed. Flat timing also reads hold inside a block a few picoseconds worse
# than the block alone. A hold margin of 15 ps everywhere took the quadrant's hold repair past its buffer limit
# (7,429 buffers, 7,558 endpoints, mostly scan links between split clock gates), so the margin stays 5 ps and the
# quadrant's SDC adds the rest at its bank clock pins in the flow alone.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 5
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# ROUTING

# FINISHING
# The final extraction, whose SPEF the reports and the partitions' views read, gives each cut its resistance.
export PRE_FINAL_REPORT_TCL = flow/lib/cut_resistance.tcl
# The macros have no layout of their own in the kit.
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
