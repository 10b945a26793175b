FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

PARTITIONS := tmem_quadrant tmem_issue
LEVELS := $(PARTITIONS) tmem

# RTL OF EACH LEVEL
# Synthesis reads, and its hash covers, only the files of its own level, so that work on one partition does not
# rerun the others. The top takes the partitions from their views.
RTL_tmem_quadrant := $(sort rtl/tmem_pkg.sv rtl/tmem_clock_gate.sv rtl/tmem_sram_bank.sv $(wildcard rtl/tmem_quadrant*.sv))
RTL_tmem_issue := $(sort rtl/tmem_pkg.sv rtl/tmem_clock_gate.sv rtl/tmem_regfile.sv rtl/tmem_sync.sv \
	$(wildcard rtl/tmem_issue*.sv))
RTL_tmem := $(sort rtl/tmem.sv rtl/tmem_pkg.sv rtl/tmem_clock_gate.sv rtl/tmem_regport.sv rtl/tmem_reset_sync.sv \
	rtl/tmem_sync.sv $(wildcard rtl/tmem_port_*.sv))
RTL := $(sort $(wildcard rtl/*.sv))

# FLOW SCRIPTS OF EACH STAGE
FLOW_LIB_FLOORPLAN := $(addprefix flow/lib/,stage.tcl rc.tcl floorplan.tcl pins.tcl post_floorplan.tcl scan_swap.tcl \
	tapcell.tcl)
FLOW_LIB_PLACE := $(addprefix flow/lib/,post_global_place.tcl scan_stitch.tcl repair.tcl report.tcl)
FLOW_LIB_CTS := $(addprefix flow/lib/,gate_split.tcl pre_cts.tcl post_cts.tcl)

# CELL SELECTION
# The platform overwrites DONT_USE_CELLS, so the list goes on ORFS's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SLVT is left to timing repair, which the SLVT count holds to 35% of each level.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

# $(3), where given, is the stage's own thread count in place of NUM_CORES. The flow's own make runs its goals
# one at a time (-j 1), since under a parallel make they would start together and read each other's unwritten
# results.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/flow/$(1) NUM_CORES=$(or $(3),$(NUM_CORES)) DONT_USE_CELLS="$(2)" PLATFORM_TCL=flow/lib/stage.tcl

# From the clock tree on, the stages read both corners, and after it the SDC counts from the built tree.
orfs_late = $(call orfs,$(1),$(DONT_USE),$(3)) CORNERS="slow fast" CLOCK_TREE_BUILT=$(2)

results = build/flow/$(1)/results/asap7/$(1)/base

# Single nets routed again on the routed database, each alone in a scratch copy (flow/tmem/eco_reroute.py).
eco_reroute_env = RESULTS_DIR=$(call results,$(1)) REPORTS_DIR=build/flow/$(1)/reports/asap7/$(1)/base \
	MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/common.mk) \
	MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk)
define eco_reroute
	$(eco_reroute_env) openroad -python -exit -threads $(NUM_CORES) flow/$(1)/eco_reroute.py prepare \
		2>&1 | tee build/flow/$(1)/logs/asap7/$(1)/base/5_4_eco_reroute_prepare.log
	$(eco_reroute_env) openroad -exit -no_init -threads $(NUM_CORES) flow/$(1)/eco_reroute.tcl \
		2>&1 | tee build/flow/$(1)/logs/asap7/$(1)/base/5_4_eco_reroute.log
	$(eco_reroute_env) openroad -python -exit -threads $(NUM_CORES) flow/$(1)/eco_reroute.py splice \
		2>&1 | tee build/flow/$(1)/logs/asap7/$(1)/base/5_4_eco_reroute_splice.log
endef

# The top's pictures draw each partition's own cells from its routed DEF.
IMAGE_PARTITIONS_tmem = $(foreach partition,$(PARTITIONS),--partition $(partition)=$(call results,$(partition))/6_final.def)
stamps = build/flow/$(1)/stamps

# STAGE HASHES
# A stage reruns when the content of what it reads changes, never on file dates alone, because build/ outlives
# checkouts. Whole-line comments and blank lines are left out of the hash, so that a comment edit reruns
# nothing. The hash file is rewritten only when its content changes, so make sees its date move only then.
settings_upto = awk 'FNR == 1 {keep = 1} /^\# $(2)$$/ {keep = 0} keep' flow/common.mk flow/$(1)/config.mk
uncommented = sed -E '/^[[:space:]]*(\#|\/\/)/d; /^[[:space:]]*$$/d'

define write_hash
	@mkdir -p $(dir $@)
	@{ for file in $(1); do echo "== $$file"; $(uncommented) $$file; done; $(2) | $(uncommented); echo '$(3)'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

define level_rules
$(call stamps,$(1))/synth.sha: FORCE
	$$(call write_hash,$(RTL_$(1)) constraints/$(1).sdc $(2),$$(call settings_upto,$(1),FLOORPLAN),$(SYNTH_DONT_USE))

$(call stamps,$(1))/floorplan.sha: FORCE
	$$(call write_hash,$(filter-out flow/$(1)/clock%.tcl flow/$(1)/route%.tcl flow/$(1)/final%.tcl flow/$(1)/eco%.tcl,$(wildcard flow/$(1)/*.tcl)) $(FLOW_LIB_FLOORPLAN),$$(call settings_upto,$(1),PLACEMENT),$(DONT_USE))

$(call stamps,$(1))/globalplace.sha $(call stamps,$(1))/place.sha: FORCE
	$$(call write_hash,$(FLOW_LIB_PLACE),$$(call settings_upto,$(1),CLOCK TREE),$(DONT_USE))

$(call stamps,$(1))/cts.sha: FORCE
	$$(call write_hash,$(FLOW_LIB_CTS) $(wildcard flow/$(1)/clock*.tcl),$$(call settings_upto,$(1),ROUTING),$(DONT_USE))

$(call stamps,$(1))/grt.sha $(call stamps,$(1))/route.sha: FORCE
	$$(call write_hash,$(wildcard flow/$(1)/route*.tcl),$$(call settings_upto,$(1),FINISHING),$(DONT_USE))

$(call stamps,$(1))/eco.sha: FORCE
	$$(call write_hash,flow/lib/eco_extract.tcl flow/lib/eco.tcl flow/lib/vt_swap.tcl flow/lib/supply_vias.tcl flow/lib/cut_resistance.tcl $(wildcard flow/$(1)/eco*.tcl flow/$(1)/eco*.py),cat flow/common.mk flow/$(1)/config.mk,$(DONT_USE))

$(call stamps,$(1))/final.sha: FORCE
	$$(call write_hash,flow/lib/cut_resistance.tcl $(wildcard flow/$(1)/final*.tcl),cat flow/common.mk flow/$(1)/config.mk,$(DONT_USE))

$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.sha $(3)
	$$(call orfs,$(1),$(SYNTH_DONT_USE)) VERILOG_FILES="$(RTL_$(1))" do-yosys-canonicalize do-yosys do-1_synth
	touch $$@

$(call stamps,$(1))/floorplan.done: $(call stamps,$(1))/floorplan.sha $(call stamps,$(1))/synth.done
	$$(call orfs,$(1),$(DONT_USE)) do-floorplan
	touch $$@

$(call stamps,$(1))/globalplace.done: $(call stamps,$(1))/globalplace.sha $(call stamps,$(1))/floorplan.done
	$$(call orfs,$(1),$(DONT_USE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $$@

$(call stamps,$(1))/place.done: $(call stamps,$(1))/place.sha $(call stamps,$(1))/globalplace.done
	$$(call orfs,$(1),$(DONT_USE)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$(PYTHON_EXE) flow/lib/image.py $(call results,$(1))/3_5_place_dp.def $(call results,$(1))/3_place.png \
		$(LEFS) $$(wildcard build/flow/*/results/asap7/*/base/*.lef) $(IMAGE_PARTITIONS_$(1))
	touch $$@

$(call stamps,$(1))/cts.done: $(call stamps,$(1))/cts.sha $(call stamps,$(1))/place.done
	$$(call orfs_late,$(1),0) do-4_1_cts do-4_cts
	touch $$@

$(call stamps,$(1))/grt.done: $(call stamps,$(1))/grt.sha $(call stamps,$(1))/cts.done
	$$(call orfs_late,$(1),1) do-5_1_grt
	$(if $(wildcard flow/$(1)/route_repair.tcl),$$(call orfs_late,$(1),1) run RUN_SCRIPT=flow/$(1)/route_repair.tcl \
		RUN_LOG_NAME_STEM=5_1_repair)
	touch $$@

$(call stamps,$(1))/route.done: $(call stamps,$(1))/route.sha $(call stamps,$(1))/grt.done
	$$(call orfs_late,$(1),1) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# The last misses are repaired on the routed database, and the finishing stages read its result. The routed
# timing is read in a session of its own, since extraction spoils the wires of the database in memory.
$(call stamps,$(1))/eco.done: $(call stamps,$(1))/eco.sha $(call stamps,$(1))/route.done
	$$(call orfs_late,$(1),1) run RUN_SCRIPT=flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$$(call orfs_late,$(1),1) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(if $(wildcard flow/$(1)/eco_reroute.py),$$(call eco_reroute,$(1)))
	cp $(call results,$(1))/5_4_eco.odb $(call results,$(1))/5_route.odb
	touch $$@

$(call stamps,$(1))/final.done: $(call stamps,$(1))/final.sha $(call stamps,$(1))/eco.done
	$$(call orfs_late,$(1),1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(call orfs_late,$(1),1) do-gds
	$$(PYTHON_EXE) flow/lib/image.py $(call results,$(1))/6_final.def $(call results,$(1))/6_final.png \
		$(LEFS) $$(wildcard build/flow/*/results/asap7/*/base/*.lef) $(IMAGE_PARTITIONS_$(1))
	touch $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-globalplace $(1)-place $(1)-check $(1)-flow-check
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
$(1)-synth: $(call stamps,$(1))/synth.done
$(1)-floorplan: $(call stamps,$(1))/floorplan.done
$(1)-globalplace: $(call stamps,$(1))/globalplace.done
$(1)-place: $(call stamps,$(1))/place.done
$(1)-cts: $(call stamps,$(1))/cts.done
$(1)-grt: $(call stamps,$(1))/grt.done
$(1)-route: $(call stamps,$(1))/route.done
$(1)-eco: $(call stamps,$(1))/eco.done
$(1)-final: $(call stamps,$(1))/final.done

# FLOW CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies.
$(1)-flow-check: $(call stamps,$(1))/globalplace.done
	$$(call orfs,$(1),$(DONT_USE)) run RUN_SCRIPT=flow/lib/checks.tcl RUN_LOG_NAME_STEM=3_3_checks \
		CHECK_ODB=$(call results,$(1))/3_3_place_gp.odb

# FLOORPLAN AND VT CHECKS
# The floorplan rules hold the placed database, since the specification sets utilization at placement (the
# tree, hold repair and the ECO add cells later). The SLVT share is counted on the final database.
$(1)-check: $(call stamps,$(1))/final.done
	CHECK_BLOCK=$(1) CHECK_ODB=$(call results,$(1))/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_ODB=$(call results,$(1))/6_final.odb openroad -no_init -no_splash -exit scripts/count_vt.tcl
endef

# PARTITION VIEWS
# The top reads each routed partition as a hard block: an abstract LEF, its GDS and one Liberty file per corner,
# each corner written in a session of its own.
define view_rules
$(call stamps,$(1))/views.sha: FORCE
	$$(call write_hash,flow/lib/abstract.tcl constraints/$(1).sdc,true,)

$(call stamps,$(1))/views.done: $(call stamps,$(1))/views.sha $(call stamps,$(1))/final.done
	for corner in slow typical fast; do \
		$$(call orfs,$(1),$(DONT_USE)) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_views_$$$$corner \
			VIEW_CORNER=$$$$corner; \
	done
	touch $$@

# Early views from the globally routed database, so that the top can be placed and its tree built while the
# partition is still in detailed routing. They leave no stamp: the top is then started with
# 'make -o build/flow/PARTITION/stamps/views.done ...', and the routed views replace them.
.PHONY: $(1)-views-grt
$(1)-views-grt: $(call stamps,$(1))/grt.done
	for corner in slow typical fast; do \
		$$(call orfs,$(1),$(DONT_USE)) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_views_grt_$$$$corner \
			VIEW_CORNER=$$$$corner VIEW_STAGE=grt; \
	done
endef

$(eval $(call level_rules,tmem_quadrant,,))
$(eval $(call level_rules,tmem_issue,,))
$(eval $(call level_rules,tmem,,$(foreach partition,$(PARTITIONS),$(call stamps,$(partition))/views.done)))
$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

# CI
# The quadrant through global placement, with the flow checks and the floorplan check on that database.
.PHONY: ci-flow
ci-flow: tmem_quadrant-flow-check
	CHECK_BLOCK=tmem_quadrant CHECK_ODB=$(call results,tmem_quadrant)/3_3_place_gp.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: place final check pictures all
place: $(foreach level,$(LEVELS),$(level)-place)
final: $(foreach level,$(LEVELS),$(level)-final)
check: $(foreach level,$(LEVELS),$(level)-check)
all: final check

# The layout pictures in runs/ are copies of the routed levels' pictures, made by flow/lib/image.py.
pictures: final
	for level in $(LEVELS); do cp build/flow/$$level/results/asap7/$$level/base/6_final.png runs/$${level}_routed.png; done

.PHONY: FORCE
FORCE:

include $(wildcard mk/*.mk)
