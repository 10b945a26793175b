# HAND-OFF VIEWS
# 'make handoff' collects the views of the closed databases under build/handoff/LEVEL, 'make handoff-eco' those
# of the ECO databases under build/handoff/eco/LEVEL. The rules read the flow's result files and never its
# stamps, so no flow stage is run from here, and a missing result fails the target with its name.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# RESULT FOLDERS
# The late change touches the quadrant and the top only, so the ECO set takes the issue partition as closed.
HANDOFF_RESULTS_tmem_quadrant ?= $(call results,tmem_quadrant)
HANDOFF_RESULTS_tmem_issue ?= $(call results,tmem_issue)
HANDOFF_RESULTS_tmem ?= $(call results,tmem)
HANDOFF_ECO_RESULTS_tmem_quadrant ?= build/flow/tmem_quadrant_eco/results/asap7/tmem_quadrant/base
HANDOFF_ECO_RESULTS_tmem_issue ?= $(HANDOFF_RESULTS_tmem_issue)
HANDOFF_ECO_RESULTS_tmem ?= build/flow/tmem_eco/results/asap7/tmem/base

handoff_results_closed = $(HANDOFF_RESULTS_$(1))
handoff_results_eco = $(HANDOFF_ECO_RESULTS_$(1))
handoff_out_closed = $(HANDOFF_DIR)/$(1)
handoff_out_eco = $(HANDOFF_DIR)/eco/$(1)
handoff_target_closed = handoff-$(1)
handoff_target_eco = handoff-eco-$(1)

# The partitions' views are written by the flow with the final database. The top's are written here.
handoff_partition_views = $(addprefix $(1)/$(2),.lef $(HANDOFF_CORNERS:%=_%.lib))
handoff_inputs = $(addprefix $(call handoff_results_$(1),$(2))/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	$(if $(filter tmem,$(2)),\
		$(foreach partition,$(PARTITIONS),$(call handoff_partition_views,$(call handoff_results_$(1),$(partition)),$(partition)) \
			$(call handoff_results_$(1),$(partition))/6_final.gds),\
		$(call handoff_partition_views,$(call handoff_results_$(1),$(2)),$(2)))

# SESSIONS
# ORFS's own 'run' target sets up the level's libraries. Its work folder lies under build/handoff, so that its
# logs stay out of the flow's folders. The top reads the partitions' views of the same set. $(3) is the log's
# name and $(4) the step's settings.
handoff_log = $(HANDOFF_DIR)/work/$(1)/$(2)/logs/asap7/$(2)/base/$(3).log
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(2)/config.mk \
	WORK_HOME=$(HANDOFF_DIR)/work/$(1)/$(2) NUM_CORES=$(HANDOFF_THREADS) PLATFORM_TCL=flow/lib/stage.tcl \
	run RUN_SCRIPT=flow/lib/handoff_views.tcl RUN_LOG_NAME_STEM=$(3) $(4) \
	HANDOFF_RESULTS=$(call handoff_results_$(1),$(2)) HANDOFF_OUT=$(call handoff_out_$(1),$(2)) \
	$(if $(filter tmem,$(2)),$(call handoff_macro_views,$(1))) > /dev/null \
	|| { tail -n 20 $(call handoff_log,$(1),$(2),$(3)); echo "HANDOFF FAIL: see $(call handoff_log,$(1),$(2),$(3))"; exit 1; }

handoff_views_of = $(foreach partition,$(PARTITIONS),$(call handoff_results_$(1),$(partition))/$(partition)$(2))
handoff_macro_views = MACRO_LEFS="$(call handoff_views_of,$(1),.lef)" MACRO_LIBS="$(call handoff_views_of,$(1),_slow.lib)" \
	MACRO_SLOW_LIBS="$(call handoff_views_of,$(1),_slow.lib)" MACRO_TYPICAL_LIBS="$(call handoff_views_of,$(1),_typical.lib)" \
	MACRO_FAST_LIBS="$(call handoff_views_of,$(1),_fast.lib)"

# GDS CHECK OF THE TOP
# ORFS merges the partitions' GDS into the top's (ADDITIONAL_GDS in the top's configuration). Each partition
# cell in the top's GDS must hold as many instances as that partition's own GDS, which also shows that the
# ECO top carries the ECO quadrant.
define handoff_gds_check
import sys
import klayout.db as db
merged = db.Layout()
merged.read(sys.argv[1])
for path in sys.argv[2:]:
    alone = db.Layout()
    alone.read(path)
    name = alone.top_cell().name
    expected = alone.top_cell().child_instances()
    cell = merged.cell(name)
    found = cell.child_instances() if cell is not None else 0
    if found != expected:
        sys.exit(f"HANDOFF FAIL: {name} in {sys.argv[1]} holds {found} instances, {path} holds {expected}")
    print(f"{name}: {found} instances, as in {path}")
endef
export handoff_gds_check

# $(1) is the copy, $(2) its source, $(3) the set and $(4) the level.
define handoff_copy
$(1): $(wildcard $(2)) | handoff-inputs-$(3)-$(4)
	mkdir -p $$(@D)
	cp $(2) $$@
endef

# $(1) is the set (closed or eco), $(2) the level.
define handoff_rules
$(eval out := $(call handoff_out_$(1),$(2)))
$(eval res := $(call handoff_results_$(1),$(2)))

.PHONY: $(call handoff_target_$(1),$(2)) handoff-inputs-$(1)-$(2)
$(call handoff_target_$(1),$(2)): $(out)/MANIFEST

# INPUTS
# Every input must exist, and a partition's views must be newer than its final database.
handoff-inputs-$(1)-$(2):
	@missing=0; \
	for file in $(call handoff_inputs,$(1),$(2)); do \
		if [[ ! -s $$$$file ]]; then echo "HANDOFF FAIL: $$$$file is missing"; missing=1; fi; \
	done; \
	for file in $(filter %.lef %.lib,$(call handoff_inputs,$(1),$(2))); do \
		odb=$$$$(dirname $$$$file)/6_final.odb; \
		if [[ -s $$$$file && -s $$$$odb && ! $$$$file -nt $$$$odb ]]; then \
			echo "HANDOFF FAIL: $$$$file is older than $$$$odb"; missing=1; \
		fi; \
	done; \
	if (( missing )); then echo "HANDOFF FAIL: no complete $(1) database of $(2) in $(res)"; exit 1; fi

# GDS
$(out)/$(2).gds: $(wildcard $(res)/6_final.gds) | handoff-inputs-$(1)-$(2)
	mkdir -p $$(@D)
	$(if $(filter tmem,$(2)),$(PYTHON_EXE) -c "$$$$handoff_gds_check" $(res)/6_final.gds \
		$(foreach partition,$(PARTITIONS),$(call handoff_results_$(1),$(partition))/6_final.gds))
	cp $(res)/6_final.gds $$@

# NETLISTS
$(out)/$(2).v: $(wildcard $(res)/6_final.v) | handoff-inputs-$(1)-$(2)
	mkdir -p $$(@D)
	cp $(res)/6_final.v $$@

$(out)/$(2)_powered.v: $(wildcard $(res)/6_final.odb) flow/lib/handoff_views.tcl | handoff-inputs-$(1)-$(2)
	mkdir -p $$(@D)
	$(call handoff_session,$(1),$(2),netlist,HANDOFF_STEP=netlist)
	test -s $$@

# PARASITICS
# The kit's extraction rules hold one process corner, so the flow's one extraction serves every corner.
$(out)/$(2)_slow.spef: $(wildcard $(res)/6_final.spef) | handoff-inputs-$(1)-$(2)
	mkdir -p $$(@D)
	cp $(res)/6_final.spef $$@

$(foreach corner,typical fast,$(out)/$(2)_$(corner).spef): $(out)/$(2)_slow.spef
	ln -f $$< $$@

# SDC OF EACH MODE
$(foreach mode,$(HANDOFF_MODES),$(out)/$(2)_$(mode).sdc): $(out)/$(2)_%.sdc: constraints/$(2).sdc \
		flow/lib/handoff_views.tcl $(wildcard $(res)/6_final.odb $(res)/6_final.spef) | handoff-inputs-$(1)-$(2)
	mkdir -p $$(@D)
	$(call handoff_session,$(1),$(2),sdc_$$*,HANDOFF_STEP=sdc HANDOFF_MODE=$$*)
	test -s $$@

# LIBERTY AND ABSTRACT
ifeq ($(2),tmem)
$(out)/$(2).lef: $(out)/$(2)_slow.lib
	test -s $$@

$(foreach corner,$(HANDOFF_CORNERS),$(out)/$(2)_$(corner).lib): $(out)/$(2)_%.lib: constraints/$(2).sdc \
		flow/lib/handoff_views.tcl $(wildcard $(res)/6_final.odb $(res)/6_final.spef \
		$(foreach partition,$(PARTITIONS),$(call handoff_partition_views,$(call handoff_results_$(1),$(partition)),$(partition)))) \
		| handoff-inputs-$(1)-$(2)
	mkdir -p $$(@D)
	$(call handoff_session,$(1),$(2),liberty_$$*,HANDOFF_STEP=liberty HANDOFF_CORNER=$$*)
	test -s $$@
endif
$(if $(filter tmem,$(2)),,$(foreach view,$(2).lef $(HANDOFF_CORNERS:%=$(2)_%.lib),\
	$(eval $(call handoff_copy,$(out)/$(view),$(res)/$(view),$(1),$(2)))))

# MANIFEST
# The source folder, the commit and a checksum of every view.
$(out)/MANIFEST: $(addprefix $(out)/$(2),.gds .lef .v _powered.v $(HANDOFF_CORNERS:%=_%.lib) \
		$(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc)) $(wildcard $(res)/6_final.odb)
	{ echo "level $(2)"; echo "database $(res)/6_final.odb"; \
		echo "commit $$$$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
		sha256sum $(res)/6_final.odb; cd $(out) && sha256sum $$(notdir $$(filter-out %/6_final.odb,$$^)); } > $$@.new
	mv $$@.new $$@
	@echo "handoff: $(2) ($(1)) in $(out)"
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,closed,$(level))))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,eco,$(level))))

.PHONY: handoff handoff-eco
handoff: $(foreach level,$(LEVELS),$(call handoff_target_closed,$(level)))
handoff-eco: $(foreach level,$(LEVELS),$(call handoff_target_eco,$(level)))
