# FLAT TIMING, CLOCK REPORT AND IR SPLIT
# The flat timing and the IR split read the whole sign-off runs' folders, the clock report each level's routed
# database. OWN_CHECKS_SIGNOFF moves the first two to another set of folders.
OWN_CHECKS_SIGNOFF ?= build/signoff
OWN_CHECKS_THREADS ?= 2
own_checks := build/ownchecks

.PHONY: own-checks
own-checks: flat-timing clock-report ir-split

# Every session runs even after a failure, and the target fails if any of them did not end in a PASS line.
define own_session
	@mkdir -p $(dir $(2))
	@if timeout $(3) $(1) > $(2) 2>&1 && [[ "$$(tail -n 1 $(2))" == PASS* ]]; then \
		tail -n 1 $(2); \
	else \
		echo "FAIL $(2): $$(grep -m 1 '^FAIL' $(2) || echo 'no verdict (crash or time-out)')"; \
		touch $(dir $(2))failed; \
	fi
endef

# FLAT TIMING
flat_timing = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_INPUTS=$(3) \
	sta -no_init -no_splash -exit -threads $(OWN_CHECKS_THREADS) scripts/flat_timing.tcl

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(own_checks)/flat
	@rm -f $(own_checks)/flat/failed $(own_checks)/flat/*.rpt
	$(foreach mode,func shift,$(foreach corner,SS FF,\
		$(call own_session,$(call flat_timing,$(mode),$(corner),$(OWN_CHECKS_SIGNOFF)),$(own_checks)/flat/$(mode)_$(corner).rpt,2700)$(newline)))
	@grep -h '^FIGURE\|^PASS\|^FAIL' $(own_checks)/flat/*.rpt > $(own_checks)/flat/summary.txt || true
	@cat $(own_checks)/flat/summary.txt
	@if [[ -e $(own_checks)/flat/failed ]]; then echo "FLAT TIMING FAIL"; exit 1; fi
	@echo "FLAT TIMING PASS"

# Two bad inputs, each of which must fail: the quadrant's SPEF missing, and the issue partition's SPEF in the
# place of the quadrant's, which leaves the quadrants' nets unannotated.
flat_fault := $(own_checks)/fault/flat

.PHONY: flat-timing-fault
flat-timing-fault:
	rm -rf $(flat_fault) && mkdir -p $(flat_fault)
	for level in tmem tmem_quadrant tmem_issue; do \
		mkdir -p $(flat_fault)/missing/$$level $(flat_fault)/swapped/$$level; \
		for folder in missing swapped; do \
			cp -rs $(abspath $(OWN_CHECKS_SIGNOFF))/$$level/layout $(abspath $(OWN_CHECKS_SIGNOFF))/$$level/parasitics \
				$(flat_fault)/$$folder/$$level/; \
		done; \
	done
	rm $(flat_fault)/missing/tmem_quadrant/parasitics/SS.spef
	ln -sf $(abspath $(OWN_CHECKS_SIGNOFF))/tmem_issue/parasitics/SS.spef $(flat_fault)/swapped/tmem_quadrant/parasitics/SS.spef
	$(call own_session,$(call flat_timing,func,SS,$(flat_fault)/missing),$(flat_fault)/missing.rpt,2700)
	$(call own_session,$(call flat_timing,func,SS,$(flat_fault)/swapped),$(flat_fault)/swapped.rpt,2700)
	@grep -q '^FAIL missing' $(flat_fault)/missing.rpt && grep -q '^FAIL .*without parasitics' $(flat_fault)/swapped.rpt
	@echo "FLAT TIMING FAULT DETECTED"

# CLOCK REPORT
clock_report = env CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) $(3) \
	openroad -no_init -no_splash -exit -threads $(OWN_CHECKS_THREADS) scripts/clock_report.tcl

.PHONY: clock-report
clock-report:
	@mkdir -p $(own_checks)/clock
	@rm -f $(own_checks)/clock/failed
	$(foreach level,$(LEVELS),$(foreach corner,SS FF,\
		$(call own_session,$(call clock_report,$(level),$(corner)),$(own_checks)/clock/$(level)_$(corner).log,1800)$(newline)))
	@for level in $(LEVELS); do \
		grep -hv '^\[' $(own_checks)/clock/$${level}_SS.log $(own_checks)/clock/$${level}_FF.log \
			> $(own_checks)/clock/$$level.txt || true; \
	done
	@if [[ -e $(own_checks)/clock/failed ]]; then echo "CLOCK REPORT FAIL"; exit 1; fi
	@echo "CLOCK REPORT PASS"

# A missing SPEF fails before anything is read.
clock_fault := $(own_checks)/fault/clock

.PHONY: clock-report-fault
clock-report-fault:
	@mkdir -p $(clock_fault)
	$(call own_session,$(call clock_report,tmem_issue,SS,CLOCK_SPEF=$(clock_fault)/none.spef),$(clock_fault)/missing.log,1800)
	@grep -q '^FAIL .*missing' $(clock_fault)/missing.log
	@echo "CLOCK REPORT FAULT DETECTED"

# IR SPLIT
.PHONY: ir-split
ir-split:
	@mkdir -p $(own_checks)/ir
	$(PYTHON_EXE) scripts/ir_split.py $(OWN_CHECKS_SIGNOFF) | tee $(own_checks)/ir/split.txt

# Copies of the three reports, one with the quadrant's VSS drop removed and one with the top's VDD drop raised
# to 3%. Both must fail.
ir_fault := $(own_checks)/fault/ir

.PHONY: ir-split-fault
ir-split-fault:
	rm -rf $(ir_fault) && mkdir -p $(ir_fault)
	for case in removed raised; do \
		for level in $(LEVELS); do \
			mkdir -p $(ir_fault)/$$case/$$level && cp $(OWN_CHECKS_SIGNOFF)/$$level/report.json $(ir_fault)/$$case/$$level/; \
		done; \
	done
	sed -i 's|"drop/VSS"|"drop/VSS_removed"|' $(ir_fault)/removed/tmem_quadrant/report.json
	$(PYTHON_EXE) -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
		item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"); \
		item["text"] = "3.0 %" + item["text"].split("%", 1)[1]; \
		report["figures"]["ir_drop_pct"] = max(3.0, report["figures"]["ir_drop_pct"]); \
		json.dump(report, open(path, "w"), indent=1)' $(ir_fault)/raised/tmem/report.json
	! $(PYTHON_EXE) scripts/ir_split.py $(ir_fault)/removed | tee $(ir_fault)/removed.txt
	! $(PYTHON_EXE) scripts/ir_split.py $(ir_fault)/raised | tee $(ir_fault)/raised.txt
	@echo "IR SPLIT FAULT DETECTED"

define newline


endef
