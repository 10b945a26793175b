# TESTBENCH
# Verilator builds the top-level bench once and runs it once for each entry of BENCH_RUNS, the way sign-off does.
BENCH_DIR := build/bench
BENCH_TOP := tmem_tb
BENCH_JOBS ?= 3
BENCH_RTL := rtl/tmem_pkg.sv $(filter-out rtl/tmem_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	macros/fakeram_256x128.v macros/fakeregfile_64x64.v
BENCH_FILES := tb/tmem_tb_pkg.sv model/tmem_model.sv tb/tmem_tc_writeback.sv tb/tmem_tb.sv

# The clock gates instantiate the kit's ICG cell, read where it lies.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One run per entry, its plusargs joined by commas.
BENCH_RUNS := test=workload test=latency test=hazards test=allocator test=barriers test=backpressure test=errors \
	test=reset_main test=reset_reg test=regport test=random,seed=1 test=random,seed=2

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
		$(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench
bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		$(BENCH_DIR)/obj/$(BENCH_TOP) +$${run//,/ +} +period_ns=1 > $$log 2>&1 || true; \
		result=$$(grep -v '^- ' $$log | tail -1); \
		echo "$$run: $$result"; \
		[ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
