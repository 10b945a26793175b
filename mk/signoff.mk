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

# THE ECO
# The ECO's two levels are judged as the closed ones are, each leaving a mark where its run does not pass (an OPEN
# run exits 0), the top after the ECO quadrant and the issue partition, whose runs it reads. Their own checks follow
# them: the patched bench's twelve runs, its coverage, and flat timing on the ECO databases.
ECO_LEVELS := tmem_quadrant_eco tmem_eco
ECO_OWN_SIGNOFF_CHECKS := eco-bench eco-coverage flat-timing-eco

.PHONY: signoff-tmem_quadrant_eco signoff-tmem_eco
signoff-tmem_quadrant_eco: eco-src build/tmem_quadrant_eco/synth.v build/tmem_quadrant_eco/final.odb \
		build/tmem_quadrant_eco/final.gds $(ECO_STAMPS)/views.done
	mkdir -p build/signoff
	rm -f build/signoff/tmem_quadrant_eco.failed
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out build/signoff/tmem_quadrant_eco || touch build/signoff/tmem_quadrant_eco.failed

signoff-tmem_eco: eco-src signoff-tmem_quadrant_eco signoff-tmem_issue build/tmem/synth.v build/tmem_eco/final.odb \
		build/tmem_eco/final.gds build/tmem_issue/final.gds build/tmem_quadrant_eco/final.gds
	rm -f build/signoff/tmem_eco.failed
	signoff run signoff/tmem_eco.toml -j $(NUM_CORES) --out build/signoff/tmem_eco || touch build/signoff/tmem_eco.failed

# Each list of own checks runs after its levels, in turn, and leaves a mark for each check that fails. The closed
# levels' list and the ECO's can run side by side (make -j 2): they write different folders. Each check runs its
# own steps one at a time.
define own_checks_after
	@for target in $(1); do \
		rm -f build/signoff/own-$$target.failed; \
		$(MAKE) -j 1 --no-print-directory $$target || { echo "$$target FAILED"; touch build/signoff/own-$$target.failed; }; \
	done
endef

.PHONY: own-signoff-checks own-signoff-checks-eco
own-signoff-checks: signoff-tmem
	$(call own_checks_after,$(OWN_SIGNOFF_CHECKS))

own-signoff-checks-eco: signoff-tmem_eco
	$(call own_checks_after,$(ECO_OWN_SIGNOFF_CHECKS))

.PHONY: signoff
signoff: own-signoff-checks own-signoff-checks-eco
	failed=0; \
	for target in $(OWN_SIGNOFF_CHECKS) $(ECO_OWN_SIGNOFF_CHECKS); do \
		if [[ -e build/signoff/own-$$target.failed ]]; then echo "$$target did not pass"; failed=1; fi; \
	done; \
	for level in $(LEVELS) $(ECO_LEVELS); do \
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
