# SIGN-OFF INPUTS
# Each configuration reads its level's files under build/LEVEL/, copied from the flow's results.
define signoff_inputs
build/$(1)/synth.v: $(call stamps,$(1))/synth.done
	mkdir -p $$(@D)
	cp $(call results,$(1))/1_2_yosys.v $$@

build/$(1)/final.odb: $(call stamps,$(1))/final.done
	mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.odb $$@

build/$(1)/final.gds: $(call stamps,$(1))/final.done
	mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.gds $$@

.PHONY: signoff-$(1)
signoff-$(1): build/$(1)/synth.v build/$(1)/final.odb build/$(1)/final.gds
	mkdir -p build/signoff
	rm -f build/signoff/$(1).failed
	signoff run signoff/$(1).toml -j $(NUM_CORES) --out build/signoff/$(1) || touch build/signoff/$(1).failed
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_inputs,$(level))))

# The top is judged after both partitions, whose runs it reads. A level that does not pass leaves a mark and the
# others still run, and so do the project's own checks. The target fails at the end if anything did.
signoff-tmem: signoff-tmem_quadrant signoff-tmem_issue

OWN_SIGNOFF_CHECKS := flat-timing clock-report ir-split fourstate scanshift check eco-late

.PHONY: signoff
signoff: signoff-tmem
	failed=0; \
	for target in $(OWN_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$target || { echo "$$target FAILED"; failed=1; }; done; \
	for level in $(LEVELS); do \
		if [[ -e build/signoff/$$level.failed ]]; then echo "signoff of $$level did not pass"; failed=1; fi; \
	done; \
	exit $$failed

# POWER FEED POINTS
# signoff/tmem_sources.toml follows the top's core area and its M9 straps. Run 'make power-sources' after
# either moves.
top_core_area = $(shell awk '/^export CORE_AREA/ {print $$4, $$5, $$6, $$7}' flow/tmem/config.mk)
top_m9_straps = $(shell awk '/add_pdn_stripe -grid core -layer M9/ { \
	for (i = 1; i < NF; i++) if ($$i ~ /^-(offset|width|spacing|pitch)$$/) value[$$i] = $$(i + 1); \
	print value["-offset"], value["-width"], value["-spacing"], value["-pitch"] }' flow/tmem/pdn.tcl)
power_sources = tclsh signoff/power_sources.tcl $(top_core_area) $(top_m9_straps)

.PHONY: power-sources
power-sources:
	$(power_sources) > signoff/tmem_sources.toml

# FIGURES
# runs/signoff.csv is written from the levels' last whole sign-off runs, and says so in the README.
SIGNOFF_REPORTS := $(foreach level,$(LEVELS),build/signoff/$(level)/report.json)

.PHONY: signoff-figures
signoff-figures:
	$(PYTHON_EXE) scripts/signoff_figures.py $(SIGNOFF_REPORTS) > runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv
