# LATE CHANGE
# The late change is a set of patches in eco/ on a copy of the frozen RTL, model, testbench and specification
# under build/eco/src. The frozen files are never touched. Every target here simulates RTL only, because the
# late-change monitor reads and forces names that synthesis does not keep.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LATE_LOAD_GOAL := 13
ECO_JOBS ?= 3
LATE_MONITOR := tb/tmem_tb_late.sv
LATE_RUNS = $(BENCH_RUNS) test=late

# The patched bench adds the pin-level copy cases, which the frozen bench does not have. Sign-off takes at most
# twelve runs, so they follow the errors run in the same run.
comma := ,
ECO_RUNS = $(foreach run,$(BENCH_RUNS),$(if $(filter test=errors,$(run)),$(run)$(comma)then=copy_pins,$(run)))
ECO_LATE_RUNS = $(ECO_RUNS) test=late

# BUILD AND RUN
# $(1) is the folder, $(2) the root of the sources, $(3) more files and $(4) more Verilator options.
define late_build
	@mkdir -p $(1)
	@rm -rf $(1)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ECO_JOBS) \
		--top-module $(BENCH_TOP) -Mdir $(1)/obj -o $(BENCH_TOP) $(4) \
		$(2)/rtl/tmem_pkg.sv $$(LC_ALL=C ls $(2)/rtl/*.sv | grep -v '/tmem_pkg\.sv$$') \
		macros/fakeram_256x128.v macros/fakeregfile_64x64.v $(BENCH_CELLS) \
		$(addprefix $(2)/,$(BENCH_FILES)) $(3) > $(1)/build.log 2>&1 \
		|| { tail -40 $(1)/build.log; exit 1; }
endef

# $(1) is the folder and $(2) the runs, as in BENCH_RUNS. $(3) is added to every run's plusargs.
define late_runs
	@failed=0; \
	for run in $(2); do \
		log=$(1)/$$run.log; \
		$(1)/obj/$(BENCH_TOP) +$${run//,/ +} $(3) +period_ns=1 > $$log 2>&1 || true; \
		result=$$(grep -v '^- ' $$log | tail -1 || true); \
		echo "$$run: $$result $$(grep '^FIGURE' $$log | grep -v '^FIGURE cycles' | cut -d' ' -f2- | paste -sd' ' || true)"; \
		[ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
endef

figure_of = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(1))

# FROZEN RTL
# The twelve runs with the monitor bound, each failing if a load waits with its column complete in a write-back
# entry, and the forced cases of +test=late, which expect the hold.
.PHONY: late-frozen late-fault
late-frozen:
	$(call late_build,$(ECO_DIR)/frozen,.,$(LATE_MONITOR))
	$(call late_runs,$(ECO_DIR)/frozen,$(LATE_RUNS))

# With +late_fault the monitor withholds quadrant 0's write in windows the bench does not know of, which stands
# for a slower write arbitration. The hazards run must then fail on the complete-column check.
late-fault: late-frozen
	$(ECO_DIR)/frozen/obj/$(BENCH_TOP) +test=hazards +late_fault +period_ns=1 \
		> $(ECO_DIR)/frozen/fault.log 2>&1 || true
	! grep -q '^BENCH PASS' $(ECO_DIR)/frozen/fault.log
	grep -q 'with its column complete in a write-back entry' $(ECO_DIR)/frozen/fault.log
	@grep '^FIGURE' $(ECO_DIR)/frozen/fault.log
	@echo "late-fault: the planted late write was caught"

# PATCHED COPY
.PHONY: eco eco-src eco-bench eco-late eco-coverage
eco: eco-bench eco-late eco-coverage

# The copy is made in a folder of its own and takes the place of build/eco/src only when its content differs, so
# that a sign-off run or a bench that reads the copy meanwhile, in a parallel make, never sees it half written.
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "ECO FAIL: no patch in eco/"; exit 1; }
	@mkdir -p $(ECO_DIR)
	new=$$(mktemp -d $(ECO_DIR)/src.XXXXXX); \
	mkdir -p $$new/doc; \
	cp -r rtl tb model $$new/; \
	cp doc/specification.rst $$new/doc/; \
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $$new < $$patch \
			|| { echo "ECO FAIL: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	if find $$new -name '*.rej' | grep -q .; then echo "ECO FAIL: a patch left rejects"; rm -rf $$new; exit 1; fi; \
	if diff -r -q $$new $(ECO_SRC) > /dev/null 2>&1; then rm -rf $$new; else rm -rf $(ECO_SRC); mv $$new $(ECO_SRC); fi

# The patched bench's twelve runs as sign-off runs them, without the monitor.
eco-bench: eco-src
	$(call late_build,$(ECO_DIR)/bench,$(ECO_SRC))
	$(call late_runs,$(ECO_DIR)/bench,$(ECO_RUNS))

# With the monitor: every run must keep its rules and take the cycles that it takes without the monitor, so the
# monitor's counts describe sign-off's runs. A run without an early done or a copy must also take the frozen RTL's
# cycles, since the change then alters no cycle. The others are listed. The workload's figures must still equal
# the frozen RTL's, and the forced cases and the pin-level cases must meet the goal.
eco-late: eco-src late-frozen eco-bench
	$(call late_build,$(ECO_DIR)/late,$(ECO_SRC),$(ECO_SRC)/$(LATE_MONITOR))
	$(call late_runs,$(ECO_DIR)/late,$(ECO_LATE_RUNS))
	@for run in $(ECO_RUNS); do \
		alone=$(call figure_of,$(ECO_DIR)/bench/$$run.log,cycles); \
		patched=$(call figure_of,$(ECO_DIR)/late/$$run.log,cycles); \
		base=$${run%%,then=*}; \
		frozen=$(call figure_of,$(ECO_DIR)/frozen/$$base.log,cycles); \
		[ -n "$$alone" ] && [ "$$alone" = "$$patched" ] \
			|| { echo "ECO FAIL: $$run takes $$patched cycles with the monitor against $$alone without it"; exit 1; }; \
		early=$(call figure_of,$(ECO_DIR)/late/$$run.log,early_dones); \
		copies=$(call figure_of,$(ECO_DIR)/late/$$run.log,load_copies); \
		[ -n "$$early" ] && [ -n "$$copies" ] \
			|| { echo "ECO FAIL: $$run printed no early_dones or load_copies"; exit 1; }; \
		if [ "$$early" = 0 ] && [ "$$copies" = 0 ] && [ "$$patched" != "$$frozen" ]; then \
			echo "ECO FAIL: $$run takes $$patched cycles against $$frozen on the frozen RTL, without an early done or a copy"; \
			exit 1; \
		fi; \
		echo "eco-late: $$run $$patched cycles (frozen RTL $${frozen:-none}), early dones $$early, copies $$copies"; \
	done
	@for figure in stream_cycles stream_columns read_latency_cycles; do \
		frozen=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(ECO_DIR)/frozen/test=workload.log); \
		patched=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(ECO_DIR)/late/test=workload.log); \
		[ -n "$$frozen" ] && [ "$$frozen" = "$$patched" ] \
			|| { echo "ECO FAIL: workload $$figure $$patched against $$frozen on the frozen RTL"; exit 1; }; \
		echo "eco-late: workload $$figure $$patched, as on the frozen RTL"; \
	done
	@for run in test=late $(filter %then=copy_pins,$(ECO_RUNS)); do \
		late=$(call figure_of,$(ECO_DIR)/late/$$run.log,late_load_cycles); \
		[ -n "$$late" ] && [ "$$late" -le $(ECO_LATE_LOAD_GOAL) ] \
			|| { echo "ECO FAIL: $$run late_load_cycles $$late against at most $(ECO_LATE_LOAD_GOAL)"; exit 1; }; \
		echo "eco-late: $$run late_load_cycles $$late, goal at most $(ECO_LATE_LOAD_GOAL)"; \
	done

# Line and branch coverage of the quadrant's RTL from Verilator's own counters. The goal holds for all the runs,
# the forced cases included. Sign-off's twelve alone are only shown.
ECO_COVERAGE_GOAL := 90

eco-coverage: eco-src
	$(call late_build,$(ECO_DIR)/coverage,$(ECO_SRC),$(ECO_SRC)/$(LATE_MONITOR),--coverage-line)
	@rm -f $(ECO_DIR)/coverage/*.dat
	@for run in $(ECO_LATE_RUNS); do \
		$(ECO_DIR)/coverage/obj/$(BENCH_TOP) +$${run//,/ +} +verilator+coverage+file+$(ECO_DIR)/coverage/$$run.dat \
			+period_ns=1 > $(ECO_DIR)/coverage/$$run.log 2>&1 || true; \
		[ "$$(grep -v '^- ' $(ECO_DIR)/coverage/$$run.log | tail -1 || true)" = "BENCH PASS" ] \
			|| { echo "ECO FAIL: $$run did not pass with coverage"; exit 1; }; \
	done
	verilator_coverage --write-info $(ECO_DIR)/coverage/bench.info \
		$(ECO_RUNS:%=$(ECO_DIR)/coverage/%.dat)
	python3 scripts/eco_coverage.py --goal 0 --info $(ECO_DIR)/coverage/bench.info $(ECO_SRC)/rtl/tmem_quadrant*.sv \
		> $(ECO_DIR)/coverage/bench.txt
	@grep '^FIGURE' $(ECO_DIR)/coverage/bench.txt | sed 's/^/twelve runs: /'
	verilator_coverage --write-info $(ECO_DIR)/coverage/all.info $(ECO_LATE_RUNS:%=$(ECO_DIR)/coverage/%.dat)
	python3 scripts/eco_coverage.py --goal $(ECO_COVERAGE_GOAL) --info $(ECO_DIR)/coverage/all.info \
		$(ECO_SRC)/rtl/tmem_quadrant*.sv > $(ECO_DIR)/coverage/all.txt || { cat $(ECO_DIR)/coverage/all.txt; exit 1; }
	@cat $(ECO_DIR)/coverage/all.txt

# PLANTED FAULTS
# Each fault copies the sources, changes one file in one place, runs one test and must fail with its message.
# The first three are faults of the frozen RTL that the monitor's rules must catch, the rest broken versions of
# the copy that the forced cases must catch.
LATE_FAULTS := admission passed_kept passed_early
ECO_FAULTS := write_pointer idle_candidate step_candidate jump_candidate tag_alone copy_from_held

fault_file_admission := tmem_quadrant_writeback.sv
fault_sed_admission := s/write_request [?] (4.d12) : 4.d8/\1/
fault_test_admission := late
fault_says_admission := lands in full entry

fault_file_passed_kept := tmem_quadrant_writeback.sv
fault_sed_passed_kept := /entry_passed\[write_entry\] <= 1.b0;/d
fault_test_passed_kept := hazards
fault_says_passed_kept := passed but not full

fault_file_passed_early := tmem_quadrant_mma_queue.sv
fault_sed_passed_early := s/(check_passed\[slot\] = )entry_walked/\11 || entry_walked/
fault_test_passed_early := late
fault_says_passed_early := both write-back entries hold column

fault_file_write_pointer := tmem_quadrant.sv
fault_sed_write_pointer := s/\.copy_entry      \(load_hit_entry\)/.copy_entry      (write_entry)/
fault_file_idle_candidate := tmem_quadrant_bypass.sv
fault_sed_idle_candidate := s/candidate\[0\] = load_column;/candidate[0] = u_load_queue.load_position;/
fault_file_step_candidate := tmem_quadrant_bypass.sv
fault_sed_step_candidate := s/candidate_(hit|entry)\[[12]\]/candidate_\1[0]/
fault_file_jump_candidate := tmem_quadrant_bypass.sv
fault_sed_jump_candidate := s/candidate_(hit|entry)\[2\]/candidate_\1[1]/
fault_file_tag_alone := tmem_quadrant_bypass.sv
fault_sed_tag_alone := s/entry_full\[[01]\] && entry_column/entry_column/; s/ && entry_full\[load_hit_entry\]//
fault_file_copy_from_held := tmem_quadrant_slice.sv
fault_sed_copy_from_held := s/copy_from\[([01])\] <= copy_valid && (!?copy_entry);/if (copy_valid) copy_from[\1] <= \2;/
$(foreach fault,$(ECO_FAULTS),$(eval fault_test_$(fault) := late)$(eval fault_says_$(fault) := BENCH FAIL cycle))

# Faults of the patched copy that the monitor's own rules must catch.
COPY_FAULTS := hit_lost bcast_uncopied older_entry older_entry_idle credit_at_report

fault_file_hit_lost := tmem_quadrant_bypass.sv
fault_sed_hit_lost := s/load_hit <= candidate_hit\[0\];/load_hit <= 0;/
fault_test_hit_lost := copy_pins
fault_says_hit_lost := data of load [0-9]* (tag [0-9]*) column 64 beat 0: got

fault_file_bcast_uncopied := tmem_quadrant_bypass.sv
fault_sed_bcast_uncopied := s/: bcast_load \&\& bcast_hit\);/: 0);/
fault_test_bcast_uncopied := copy_pins
fault_says_bcast_uncopied := read from the banks while complete

fault_file_credit_at_report := tmem_quadrant.sv
fault_sed_credit_at_report := s/credit_mma_q <= mma_done;/credit_mma_q <= mma_report;/
fault_test_credit_at_report := copy_pins
fault_says_credit_at_report := MMAs reached tc_cmd with tc_rd held

fault_file_older_entry_idle := tmem_quadrant_bypass.sv
fault_sed_older_entry_idle := s/&bcast_match [?] !write_entry : bcast_match\[1\]/bcast_match[1]/
fault_test_older_entry_idle := copy_pins
fault_says_older_entry_idle := copied from the older of two entries

fault_file_older_entry := tmem_quadrant_bypass.sv
fault_sed_older_entry := s/&match [?] !write_entry : match\[1\]/match[1]/
fault_test_older_entry := copy_pins
fault_says_older_entry := copied from the older of two entries

# $(1) is the fault and $(2) the root of the sources it changes.
define fault_steps
	rm -rf $(ECO_DIR)/fault/$(1)
	mkdir -p $(ECO_DIR)/fault/$(1)
	cp -r $(2)/rtl $(2)/tb $(2)/model $(ECO_DIR)/fault/$(1)/
	sed -i -E '$(fault_sed_$(1))' $(ECO_DIR)/fault/$(1)/rtl/$(fault_file_$(1))
	! cmp -s $(2)/rtl/$(fault_file_$(1)) $(ECO_DIR)/fault/$(1)/rtl/$(fault_file_$(1))
	$(call late_build,$(ECO_DIR)/fault/$(1),$(ECO_DIR)/fault/$(1),$(ECO_DIR)/fault/$(1)/$(LATE_MONITOR))
	$(ECO_DIR)/fault/$(1)/obj/$(BENCH_TOP) +test=$(fault_test_$(1)) +period_ns=1 \
		> $(ECO_DIR)/fault/$(1)/run.log 2>&1 || true
	! grep -q '^BENCH PASS' $(ECO_DIR)/fault/$(1)/run.log
	grep -m 2 '$(fault_says_$(1))' $(ECO_DIR)/fault/$(1)/run.log
	@echo "fault $(1): caught"
endef

.PHONY: late-faults eco-faults
late-faults: late-fault $(LATE_FAULTS:%=late-fault-%)
eco-faults: $(ECO_FAULTS:%=eco-fault-%) $(COPY_FAULTS:%=eco-fault-%)

$(foreach fault,$(LATE_FAULTS),$(eval late-fault-$(fault): ; $$(call fault_steps,$(fault),.)))
$(foreach fault,$(ECO_FAULTS) $(COPY_FAULTS),$(eval eco-fault-$(fault): eco-src ; $$(call fault_steps,$(fault),$(ECO_SRC))))
