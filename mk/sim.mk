# FOUR-STATE AND SCAN SHIFT SIMULATION
# Icarus runs both. The kit's combinational cell models are read where they lie. It ships RVT models only, so each
# netlist is copied under build/sim/ with every cell named by its RVT twin, which has the same function.
SIM_DIR := build/sim
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := scripts/sim/asap7_sequential.v \
	$(foreach group,AO INVBUF OA SIMPLE,$(SIM_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) $(SIM_CELL_DIR)/empty.v
SIM_MACROS := macros/fakeram_256x128.v macros/fakeregfile_64x64.v
IVERILOG := iverilog -g2012
to_rvt = sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(1) > $(2)

# COMPILE AND RUN
# $(1) is the run's folder, $(2) the sources, $(3) the verdict word, $(4) the compile options, $(5) the time
# limit in seconds and $(6) the plusargs. A run passes only on its own last line. A compile error, a time-out, a crash or an assertion
# fails it.
define sim_run
	@mkdir -p $(1)
	@$(IVERILOG) $(4) -o $(1)/sim.vvp $(2) > $(1)/compile.log 2>&1 \
		|| { grep -v 'sorry\|warning' $(1)/compile.log | head -20; echo "$(3) FAIL: compile"; exit 1; }
	@timeout $(5) vvp -n $(1)/sim.vvp $(6) > $(1)/sim.log 2>&1 \
		|| { status=$$?; tail -20 $(1)/sim.log; echo "$(3) FAIL: vvp stopped with status $$status"; exit 1; }
	@grep -E '^(UNKNOWN|MISMATCH|FAIL|ERROR|chain)|checks,' $(1)/sim.log | head -40 || true
	@! grep -q '^ERROR' $(1)/sim.log && [ "$$(grep -v 'finish called' $(1)/sim.log | tail -1)" = "$(3) PASS" ] \
		|| { echo "$(3) FAIL: see $(1)/sim.log"; exit 1; }
	@echo "$(3) PASS: $(1)"
endef

# FOUR-STATE RUN
FOURSTATE_TIMEOUT ?= 1800
FOURSTATE_PLUSARGS ?=
FOURSTATE_BENCH := scripts/sim/fourstate_tb.sv
FOURSTATE_RTL := rtl/tmem_pkg.sv $(filter-out rtl/tmem_pkg.sv,$(RTL))
FOURSTATE_TOP_RTL := rtl/tmem_pkg.sv $(filter-out rtl/tmem_pkg.sv rtl/tmem_quadrant% rtl/tmem_issue% \
	rtl/tmem_sram_bank.sv rtl/tmem_regfile.sv,$(RTL))
fourstate_sources = $(SIM_CELLS) $(1) $(SIM_MACROS) $(FOURSTATE_BENCH)
fourstate_options = -s tmem_fourstate_tb

# The latest netlist of each level that the flow has written.
latest_netlist = $(firstword $(wildcard $(addprefix $(call results,$(1))/,6_final.v 1_synth.v 1_2_yosys.v)))
FOURSTATE_NETLIST_tmem_quadrant ?= $(call latest_netlist,tmem_quadrant)
FOURSTATE_NETLIST_tmem_issue ?= $(call latest_netlist,tmem_issue)
FOURSTATE_NETLIST_tmem ?= $(call latest_netlist,tmem)

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-fault
fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	$(call sim_run,$(SIM_DIR)/fourstate-rtl,$(call fourstate_sources,$(FOURSTATE_RTL)),FOURSTATE,$(fourstate_options),$(FOURSTATE_TIMEOUT),$(FOURSTATE_PLUSARGS))

# Until the top has a netlist of its own, its RTL holds the partitions' netlists. The bench still needs the package.
FOURSTATE_NETLIST_DIR = $(SIM_DIR)/fourstate-netlist
fourstate_top = $(if $(FOURSTATE_NETLIST_tmem),rtl/tmem_pkg.sv $(FOURSTATE_NETLIST_DIR)/tmem.v,$(FOURSTATE_TOP_RTL))
fourstate_netlists = $(fourstate_top) $(FOURSTATE_NETLIST_DIR)/tmem_quadrant.v $(FOURSTATE_NETLIST_DIR)/tmem_issue.v

fourstate-netlist:
	@test -f "$(FOURSTATE_NETLIST_tmem_quadrant)" \
		|| { echo "FOURSTATE FAIL: no synthesized netlist of tmem_quadrant under $(call results,tmem_quadrant)"; exit 1; }
	@test -f "$(FOURSTATE_NETLIST_tmem_issue)" \
		|| { echo "FOURSTATE FAIL: no synthesized netlist of tmem_issue under $(call results,tmem_issue)"; exit 1; }
	mkdir -p $(FOURSTATE_NETLIST_DIR)
	$(call to_rvt,$(FOURSTATE_NETLIST_tmem_quadrant),$(FOURSTATE_NETLIST_DIR)/tmem_quadrant.v)
	$(call to_rvt,$(FOURSTATE_NETLIST_tmem_issue),$(FOURSTATE_NETLIST_DIR)/tmem_issue.v)
	$(if $(FOURSTATE_NETLIST_tmem),$(call to_rvt,$(FOURSTATE_NETLIST_tmem),$(FOURSTATE_NETLIST_DIR)/tmem.v))
	@echo "netlists: $(or $(FOURSTATE_NETLIST_tmem),tmem RTL) $(FOURSTATE_NETLIST_tmem_quadrant) $(FOURSTATE_NETLIST_tmem_issue)"
	$(call sim_run,$(FOURSTATE_NETLIST_DIR),$(call fourstate_sources,$(fourstate_netlists)),FOURSTATE,$(fourstate_options),$(FOURSTATE_TIMEOUT),$(FOURSTATE_PLUSARGS))

# FOUR-STATE FAULT
# A copy of the RTL whose outgoing slices keep head_valid through reset must fail with unknown valids, while the
# true RTL passes.
FOURSTATE_FAULT_DIR := $(SIM_DIR)/fourstate-fault

fourstate-fault: fourstate-rtl
	rm -rf $(FOURSTATE_FAULT_DIR)
	mkdir -p $(FOURSTATE_FAULT_DIR)/rtl
	cp $(FOURSTATE_RTL) $(FOURSTATE_FAULT_DIR)/rtl/
	sed -i "s/head_valid <= 1'b0;/head_valid <= head_valid;/" $(FOURSTATE_FAULT_DIR)/rtl/tmem_port_out.sv
	! cmp -s rtl/tmem_port_out.sv $(FOURSTATE_FAULT_DIR)/rtl/tmem_port_out.sv
	! $(MAKE) --no-print-directory fourstate-rtl SIM_DIR=$(FOURSTATE_FAULT_DIR) \
		FOURSTATE_RTL="$(addprefix $(FOURSTATE_FAULT_DIR)/,$(FOURSTATE_RTL))"
	grep -q '^UNKNOWN .*_valid' $(FOURSTATE_FAULT_DIR)/fourstate-rtl/sim.log
	@echo "fourstate-fault: the planted fault was caught"

# SCAN SHIFT
# The chains are stitched by the flow after placement. Each level's stitched netlist is read from the paths
# below, and a missing or unstitched one fails the run.
SCANSHIFT_TIMEOUT ?= 3600
SCANSHIFT_BENCH := scripts/sim/scanshift_tb.sv
SCAN_FROM ?= final
scan_netlist_final = $(call results,$(1))/6_final.v
scan_netlist_place = $(SIM_DIR)/place/$(1).v
SCAN_NETLIST_tmem_quadrant ?= $(call scan_netlist_$(SCAN_FROM),tmem_quadrant)
SCAN_NETLIST_tmem_issue ?= $(call scan_netlist_$(SCAN_FROM),tmem_issue)
SCAN_NETLIST_tmem ?= $(call scan_netlist_$(SCAN_FROM),tmem)
SCAN_LEVELS_tmem := tmem tmem_quadrant tmem_issue
SCAN_LEVELS_tmem_quadrant := tmem_quadrant
SCAN_LEVELS_tmem_issue := tmem_issue
SCAN_CHAINS_tmem := 24
SCAN_CHAINS_tmem_quadrant := 4
SCAN_CHAINS_tmem_issue := 4
SCAN_SYNCHRONIZERS_tmem := 5
SCAN_SYNCHRONIZERS_tmem_quadrant := 0
SCAN_SYNCHRONIZERS_tmem_issue := 0

# $(1) is the level and $(2) the run's folder. $(3) plants a stuck flop in chain 0 of the level's own netlist.
define scanshift_steps
	@for netlist in $(foreach level,$(SCAN_LEVELS_$(1)),$(SCAN_NETLIST_$(level))); do \
		test -f $$netlist || { echo "SCANSHIFT FAIL: no stitched netlist: $$netlist is missing"; exit 1; }; \
	done
	rm -rf $(2)
	mkdir -p $(2)
	$(foreach level,$(SCAN_LEVELS_$(1)),$(call to_rvt,$(SCAN_NETLIST_$(level)),$(2)/$(level).v) &&) true
	python3 scripts/sim/scan_chains.py --top $(1) --chains $(SCAN_CHAINS_$(1)) \
		--synchronizers $(SCAN_SYNCHRONIZERS_$(1)) --table $(2)/chains.memh \
		--report $(2)/chains.txt $(if $(3),--stuck $(2)/$(1).v $(2)/$(1)_stuck.v) $(call scan_netlists,$(1),$(2))
	$(if $(3),mv $(2)/$(1)_stuck.v $(2)/$(1).v)
	$(call sim_run,$(2),$(call scan_sources,$(1),$(2)),SCANSHIFT,$(call scan_options,$(1),$(2)),$(SCANSHIFT_TIMEOUT))
endef

scan_netlists = $(foreach level,$(SCAN_LEVELS_$(1)),$(2)/$(level).v)
scan_sources = $(SIM_CELLS) $(call scan_netlists,$(1),$(2)) $(SIM_MACROS) $(SCANSHIFT_BENCH)
scan_options = -s tmem_scanshift_tb -DSCAN_TOP=$(1) -DSCAN_CHAINS=$(SCAN_CHAINS_$(1)) -DSCAN_TABLE='"$(2)/chains.memh"' \
	$(if $(filter tmem,$(1)),-DSCAN_REG_CLOCK)

.PHONY: scanshift scanshift-fault $(foreach level,$(LEVELS),scanshift-$(level) scan-place-netlist-$(level))
scanshift: scanshift-tmem

$(foreach level,$(LEVELS),$(eval scanshift-$(level): ; $$(call scanshift_steps,$(level),$(SIM_DIR)/scanshift-$(level),)))

# SCAN SHIFT FAULT
# A copy of the top's stitched netlist with one flop of chain 0 stuck at zero must fail against the chain table
# of the true netlist, which must pass first.
SCANSHIFT_FAULT_LEVEL ?= tmem

scanshift-fault: scanshift-$(SCANSHIFT_FAULT_LEVEL)
	! $(MAKE) --no-print-directory scanshift-fault-run
	grep -q '^chain 0: scan_out' $(SIM_DIR)/scanshift-fault/sim.log
	@echo "scanshift-fault: the planted fault was caught"

.PHONY: scanshift-fault-run
scanshift-fault-run:
	$(call scanshift_steps,$(SCANSHIFT_FAULT_LEVEL),$(SIM_DIR)/scanshift-fault,stuck)

# SCAN CHAIN FAULT
# The tracer must pass the small good netlist and reject each bad copy with its own message.
SCANCHAIN_CASES := tests/cases/scan_chains
SCANCHAIN_FAULT_DIR := $(SIM_DIR)/scanchain-fault
scanchain_trace = python3 scripts/sim/scan_chains.py --top tmem --chains 2 --synchronizers 2 \
	--table $(SCANCHAIN_FAULT_DIR)/$(1).memh --report $(SCANCHAIN_FAULT_DIR)/$(1).txt $(SCANCHAIN_CASES)/$(1).v \
	| tee $(SCANCHAIN_FAULT_DIR)/$(1).log

.PHONY: scanchain-fault
scanchain-fault:
	rm -rf $(SCANCHAIN_FAULT_DIR)
	mkdir -p $(SCANCHAIN_FAULT_DIR)
	$(call scanchain_trace,good)
	! $(call scanchain_trace,clock_change)
	grep -q '^SCAN CHAIN FAIL: chain 0 holds flops of more than one clock (2 on clk, 1 on reg_clk), such as u_issue/' \
		$(SCANCHAIN_FAULT_DIR)/clock_change.log
	! $(call scanchain_trace,sync_stage)
	grep -q '^SCAN CHAIN FAIL: chain 1 holds the synchronizer first stage u_regport/u_ack_sync/stage\[0\]' \
		$(SCANCHAIN_FAULT_DIR)/sync_stage.log
	! $(call scanchain_trace,clock_untraced)
	grep -q '^SCAN CHAIN FAIL: chain 0: the clock of u_bar/tail_q\[0\].* cannot be traced, .*NAND2x1' \
		$(SCANCHAIN_FAULT_DIR)/clock_untraced.log
	@echo "scanchain-fault: the three planted faults were caught"

# PLACED NETLISTS
# With SCAN_FROM=place the chains are read from each level's placed database, written out as Verilog, so the
# shift can be run before routing.
define scan_place_rule
scan-place-netlist-$(1):
	@test -f $(call results,$(1))/3_place.odb \
		|| { echo "SCANSHIFT FAIL: no stitched netlist: $(call results,$(1))/3_place.odb is missing"; exit 1; }
	mkdir -p $(SIM_DIR)/place
	NETLIST_ODB=$(call results,$(1))/3_place.odb NETLIST_OUT=$(SIM_DIR)/place/$(1).v \
		openroad -no_init -no_splash -threads 2 -exit scripts/sim/write_netlist.tcl > $(SIM_DIR)/place/$(1).log
endef

$(foreach level,$(LEVELS),$(eval $(call scan_place_rule,$(level))))

ifeq ($(SCAN_FROM),place)
$(foreach level,$(LEVELS),$(eval scanshift-$(level): $(addprefix scan-place-netlist-,$(SCAN_LEVELS_$(level)))))
scanshift-fault-run: $(addprefix scan-place-netlist-,$(SCAN_LEVELS_$(SCANSHIFT_FAULT_LEVEL)))
endif
