# CI
# Two lanes run side by side: the quadrant's flow with its early check, and everything else. Every step runs
# even after a failure, and the target fails if any step did.
CI_FLOW_STEPS := ci-flow ci-early-tmem_quadrant
CI_STEPS := ci-make-names ci-power-sources $(foreach level,$(LEVELS),ci-function-$(level)) ci-early-tmem_issue ci-early-tmem
CI_SIGNOFF_CORES ?= 6
ci_logs := build/constraints/ci

.PHONY: ci
ci:
	@mkdir -p $(ci_logs)
	@rm -f $(ci_logs)/*
	@lane() { \
		for step in "$$@"; do \
			if $(MAKE) --no-print-directory $$step </dev/null >$(ci_logs)/$$step.log 2>&1; then \
				echo passed >$(ci_logs)/$$step.result; \
			else \
				echo failed >$(ci_logs)/$$step.result; \
			fi; \
			echo "== $$step $$(cat $(ci_logs)/$$step.result)"; \
		done; \
	}; \
	lane $(CI_FLOW_STEPS) & \
	lane $(CI_STEPS) & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS) $(CI_STEPS); do \
		echo "==== $$step"; \
		cat $(ci_logs)/$$step.log; \
		if [[ $$(cat $(ci_logs)/$$step.result) == passed ]]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "==== $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS
define ci_function
.PHONY: ci-function-$(1)
ci-function-$(1):
	signoff run signoff/$(1).toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/constraints/ci-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call ci_function,$(level))))

# MAKE VARIABLE NAMES
# Each make variable is defined in one place only (scripts/check_make_names.sh).
.PHONY: ci-make-names
ci-make-names:
	scripts/check_make_names.sh

# POWER FEED POINTS
# The committed feed points must match the top's core area and M9 straps.
.PHONY: ci-power-sources
ci-power-sources:
	mkdir -p build/constraints
	$(power_sources) > build/constraints/tmem_sources.toml
	cmp signoff/tmem_sources.toml build/constraints/tmem_sources.toml

# EARLY CONSTRAINT CHECKS
# The quadrant is judged on its globally placed database. The issue partition and the top are judged on a quick
# synthesis of their own, in which the top keeps both partitions as black boxes.
EARLY_LIBS := build/constraints/lib
EARLY_PARTITIONS := tmem_quadrant {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3} tmem_issue u_issue
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

$(EARLY_LIBS)/done:
	mkdir -p $(@D)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*; do \
		name=$$(basename $$lib .gz); \
		if [[ $$lib == *.gz ]]; then zcat $$lib > $(@D)/$$name; else cp $$lib $(@D)/$$name; fi; \
	done
	touch $@

build/constraints/tmem_issue_synth.v: $(RTL) designs/tmem_issue.json mk/early_synth.tcl $(EARLY_LIBS)/done
	TMPDIR=/tmp TOP=tmem_issue FILES="$(call design_files,tmem_issue)" LIB_DIR=$(EARLY_LIBS) OUT=$@ \
		yosys -q -l build/constraints/tmem_issue_synth.log -c mk/early_synth.tcl

build/constraints/tmem_synth.v: $(RTL) designs/tmem.json mk/early_synth.tcl $(EARLY_LIBS)/done
	TMPDIR=/tmp TOP=tmem PARTITIONS="$(EARLY_PARTITIONS)" FILES="$(call design_files,tmem)" LIB_DIR=$(EARLY_LIBS) \
		OUT=$@ yosys -q -l build/constraints/tmem_synth.log -c mk/early_synth.tcl

.PHONY: ci-early-tmem_quadrant ci-early-tmem_issue ci-early-tmem
ci-early-tmem_quadrant:
	signoff run signoff/tmem_quadrant.toml -j 2 --early $(call results,tmem_quadrant)/3_3_place_gp.odb \
		--out build/constraints/early-tmem_quadrant

ci-early-tmem_issue: build/constraints/tmem_issue_synth.v
	signoff run signoff/tmem_issue.toml -j 2 --early $< --out build/constraints/early-tmem_issue

# CI hardens no partition, so the top's early check reads the partitions as black boxes.
ci-early-tmem: build/constraints/tmem_synth.v
	signoff run signoff/tmem.toml -D views=none -j 2 --early $< --out build/constraints/early-tmem
