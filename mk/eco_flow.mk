# ECO ON THE CLOSED QUADRANT
ECO_FLOW := tmem_quadrant_eco
ECO_WORK := build/flow/$(ECO_FLOW)
ECO_RESULTS := $(ECO_WORK)/results/asap7/tmem_quadrant/base
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_FROZEN := $(call results,tmem_quadrant)
ECO_QUADRANT_RTL := $(sort $(RTL_tmem_quadrant:rtl/%=$(ECO_SRC)/rtl/%) \
	$(addprefix $(ECO_SRC)/,$(shell sed -n 's|^+++ b/\(rtl/tmem_quadrant[^[:space:]]*\.sv\).*|\1|p' eco/quadrant.patch)))

# THREADS
# A detailed route repeats exactly only at the thread count that made it, and every stage after it reads the
# route, so each ECO stage runs at the count of run 106 whatever NUM_CORES is: synthesis to global route at 4,
# the whole detailed route at 12 (run 106 was restarted at 12 on an idle machine), and the swaps, fill, GDS and views at 12. The top's ECO stage runs at 8, as
# the closed top's stages do.
ECO_THREADS_PLACE := 4
ECO_THREADS_ROUTE := 12
ECO_THREADS_LATE := 12
TOP_ECO_THREADS := 8

# $(3) is the stage's thread count.
orfs_eco = $(call orfs,$(ECO_FLOW),$(1),$(2)) CORNERS="slow fast" CLOCK_TREE_BUILT=1
eco_run = $(call orfs_eco,$(DONT_USE),$(3)) run RUN_SCRIPT=flow/$(ECO_FLOW)/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# SYNTHESIS
$(ECO_STAMPS)/synth.sha: FORCE
	$(call write_hash,$(RTL_tmem_quadrant) eco/quadrant.patch constraints/tmem_quadrant.sdc,$(call settings_upto,tmem_quadrant,FLOORPLAN),$(SYNTH_DONT_USE))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sha
	$(MAKE) --no-print-directory eco-src
	$(call orfs,$(ECO_FLOW),$(SYNTH_DONT_USE),$(ECO_THREADS_PLACE)) VERILOG_FILES="$(ECO_QUADRANT_RTL)" \
		do-yosys-canonicalize do-yosys do-1_synth
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_STAMPS)/synth.done

# NETLIST EDITS
# The frozen database and the netlist it was built from are read, never written. Their content is hashed, since
# build/ outlives checkouts and other runs may rebuild them.
ECO_FROZEN_FILES := $(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/6_final.spef $(ECO_FROZEN)/1_synth.odb
ECO_SETTINGS := cat flow/common.mk flow/tmem_quadrant/config.mk flow/$(ECO_FLOW)/config.mk

# The frozen files are hashed only once they are built.
$(ECO_STAMPS)/netlist.sha: FORCE $(call stamps,tmem_quadrant)/final.done
	$(call write_hash,flow/$(ECO_FLOW)/netlist.tcl,$(ECO_SETTINGS); sha256sum $(ECO_FROZEN_FILES),$(DONT_USE))

$(ECO_STAMPS)/netlist.done: $(ECO_STAMPS)/netlist.sha $(ECO_STAMPS)/synth.done
	$(call eco_run,netlist,1_netlist,$(ECO_THREADS_PLACE)) ECO_START_ODB=$(ECO_FROZEN)/6_final.odb ECO_START_SPEF=$(ECO_FROZEN)/6_final.spef \
		ECO_PATCHED_SYNTH=$(ECO_RESULTS)/1_synth.odb
	touch $@

.PHONY: eco-netlist
eco-netlist: $(ECO_STAMPS)/netlist.done

# PLACEMENT
$(ECO_STAMPS)/place.sha: FORCE
	$(call write_hash,flow/$(ECO_FLOW)/load.tcl flow/$(ECO_FLOW)/place.tcl,$(ECO_SETTINGS),$(DONT_USE))

$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/place.sha $(ECO_STAMPS)/netlist.done
	$(call eco_run,place,2_place,$(ECO_THREADS_PLACE))
	touch $@

# GLOBAL ROUTE
# The repair reads the route in a session of its own, where the kept clock nets' guides come from the database.
$(ECO_STAMPS)/grt.sha: FORCE
	$(call write_hash,flow/$(ECO_FLOW)/load.tcl flow/$(ECO_FLOW)/grt.tcl flow/$(ECO_FLOW)/grt_repair.tcl \
		flow/$(ECO_FLOW)/fastroute.tcl flow/lib/vt_swap.tcl,$(ECO_SETTINGS),$(DONT_USE))

$(ECO_STAMPS)/grt.done: $(ECO_STAMPS)/grt.sha $(ECO_STAMPS)/place.done
	$(call eco_run,grt,3_1_grt,$(ECO_THREADS_PLACE))
	$(call eco_run,grt_repair,3_2_grt_repair,$(ECO_THREADS_PLACE))
	rm -f "global_route -start_incremental" "global_route -start_incremental"$$'\n'
	touch $@

.PHONY: eco-place eco-grt
eco-place: $(ECO_STAMPS)/place.done
eco-grt: $(ECO_STAMPS)/grt.done

# DETAILED ROUTE
# A whole route on the global route's guides. 3_grt.odb is kept, so 'make eco-route' restarts the route alone.
$(ECO_STAMPS)/route.sha: FORCE
	$(call write_hash,flow/$(ECO_FLOW)/load.tcl flow/$(ECO_FLOW)/route.tcl,$(ECO_SETTINGS),$(DONT_USE))

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sha $(ECO_STAMPS)/grt.done
	$(call eco_run,route,4_route,$(ECO_THREADS_ROUTE))
	touch $@

# SINGLE NETS ROUTED AGAIN
# Each signal net in the router's last markers, and each net in flow/$(ECO_FLOW)/reroute_nets.txt, is routed alone in
# a scratch copy that holds the other nets' shapes around it, and its new wires are spliced in (flow/lib/net_reroute.py).
# A second pass does the same for flow/$(ECO_FLOW)/reroute_clock_nets.txt with the first pass's wires in place, and
# with the routing keep-outs that the list names in its scratch copy. The
# new cells' and nets' names then get an escaped slash (flow/$(ECO_FLOW)/rename.py), and the result is 4_reroute.odb.
# Run 106's router ended with one marker, an M2 spacing between a bank's obstruction and a new net.
ECO_SCRATCH := $(ECO_RESULTS)/net_reroute
ECO_LOGS := $(ECO_WORK)/logs/asap7/tmem_quadrant/base
net_reroute_env = NET_REROUTE_SETTINGS=flow/$(ECO_FLOW)/fastroute.tcl \
	MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/common.mk) \
	MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/tmem_quadrant/config.mk) \
	MIN_CLK_ROUTING_LAYER=$(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *?= *//p' $(FLOW_HOME)/platforms/asap7/config.mk)
# $(1) pass, $(2) database in, $(3) router report, $(4) net list, $(5) database out
define eco_reroute_pass
	rm -rf $(ECO_SCRATCH)_$(1)
	openroad -python -exit -threads $(ECO_THREADS_ROUTE) flow/lib/net_reroute.py prepare $(2) $(3) $(4) $(ECO_SCRATCH)_$(1) \
		2>&1 | tee $(ECO_LOGS)/4_reroute_$(1)_prepare.log
	NET_REROUTE_SCRATCH=$(ECO_SCRATCH)_$(1) $(net_reroute_env) openroad -exit -no_init -threads $(ECO_THREADS_ROUTE) \
		flow/lib/net_reroute.tcl 2>&1 | tee $(ECO_LOGS)/4_reroute_$(1).log
	openroad -python -exit -threads $(ECO_THREADS_ROUTE) flow/lib/net_reroute.py splice $(2) $(ECO_SCRATCH)_$(1) $(5) \
		2>&1 | tee $(ECO_LOGS)/4_reroute_$(1)_splice.log
endef

$(ECO_STAMPS)/reroute.sha: FORCE
	$(call write_hash,flow/lib/net_reroute.py flow/lib/net_reroute.tcl flow/$(ECO_FLOW)/fastroute.tcl \
		flow/$(ECO_FLOW)/reroute_nets.txt flow/$(ECO_FLOW)/reroute_clock_nets.txt flow/$(ECO_FLOW)/rename.py,$(ECO_SETTINGS),)

$(ECO_STAMPS)/reroute.done: $(ECO_STAMPS)/reroute.sha $(ECO_STAMPS)/route.done
	$(call eco_reroute_pass,1,$(ECO_RESULTS)/4_route.odb,$(ECO_WORK)/reports/asap7/tmem_quadrant/base/eco_route_drc.rpt,flow/$(ECO_FLOW)/reroute_nets.txt,$(ECO_RESULTS)/4_reroute_1.odb)
	$(call eco_reroute_pass,2,$(ECO_RESULTS)/4_reroute_1.odb,/dev/null,flow/$(ECO_FLOW)/reroute_clock_nets.txt,$(ECO_RESULTS)/4_reroute.odb)
	openroad -python -exit -threads 1 flow/$(ECO_FLOW)/rename.py $(ECO_RESULTS)/4_reroute.odb \
		2>&1 | tee $(ECO_LOGS)/4_rename.log
	touch $@

# THRESHOLD SWAPS
# The routed timing is read in a session of its own, since extraction spoils the wires of the database in memory.
$(ECO_STAMPS)/repair.sha: FORCE
	$(call write_hash,flow/$(ECO_FLOW)/load.tcl flow/$(ECO_FLOW)/extract.tcl flow/$(ECO_FLOW)/repair.tcl \
		flow/lib/vt_swap.tcl flow/lib/cut_resistance.tcl,$(ECO_SETTINGS),$(DONT_USE))

$(ECO_STAMPS)/repair.done: $(ECO_STAMPS)/repair.sha $(ECO_STAMPS)/reroute.done
	$(call eco_run,extract,4_extract,$(ECO_THREADS_LATE))
	$(call eco_run,repair,5_repair,$(ECO_THREADS_LATE))
	touch $@

# FILL, REPORT AND GDS
$(ECO_STAMPS)/final.sha: FORCE
	$(call write_hash,flow/$(ECO_FLOW)/load.tcl flow/$(ECO_FLOW)/final.tcl flow/lib/cut_resistance.tcl,$(ECO_SETTINGS),$(DONT_USE))

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.sha $(ECO_STAMPS)/repair.done
	$(call eco_run,final,6_final,$(ECO_THREADS_LATE))
	$(call orfs_eco,$(DONT_USE),$(ECO_THREADS_LATE)) do-gds
	$(PYTHON_EXE) flow/lib/image.py $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.png $(LEFS)
	touch $@

# VIEWS
# One corner a session and no driving cell, as for the frozen views.
$(ECO_STAMPS)/views.sha: FORCE
	$(call write_hash,flow/lib/abstract.tcl constraints/tmem_quadrant.sdc,true,)

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.sha $(ECO_STAMPS)/final.done
	for corner in slow typical fast; do \
		$(call orfs,$(ECO_FLOW),$(DONT_USE),$(ECO_THREADS_LATE)) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner; \
	done
	touch $@

.PHONY: eco-route eco-reroute eco-repair eco-final eco-views eco-report
eco-route: $(ECO_STAMPS)/route.done
eco-reroute: $(ECO_STAMPS)/reroute.done
eco-repair: $(ECO_STAMPS)/repair.done
eco-final: $(ECO_STAMPS)/final.done
eco-views: $(ECO_STAMPS)/views.done

# REPORT
ECO_REPORTS := $(ECO_WORK)/reports/asap7/tmem_quadrant/base

eco-report:
	@test -s $(ECO_REPORTS)/eco_compare.rpt || { echo "ECO FAIL: no comparison report, run make eco-netlist"; exit 1; }
	@head -6 $(ECO_REPORTS)/eco_compare.rpt
	@head -5 $(ECO_REPORTS)/eco_cells.rpt
	@cat $(ECO_REPORTS)/eco_place.rpt $(ECO_REPORTS)/eco_grt.rpt $(ECO_REPORTS)/eco_timing.rpt 2>/dev/null || true

# BOUNDARY ARCS THROUGH ADDED CELLS
# The ports whose cones pass through cells that the ECO added (the views' arcs through new cells).
.PHONY: eco-boundary
eco-boundary: $(ECO_STAMPS)/final.done
	ECO_RESULTS=$(ECO_RESULTS) openroad -python -exit scripts/eco_boundary_cells.py $(ECO_RESULTS) 2>&1 \
		| grep -v '^\[\|^OpenROAD\|^Features\|license' | tee $(ECO_REPORTS)/eco_boundary.rpt
	@tail -1 $(ECO_REPORTS)/eco_boundary.rpt | grep -q '^PASS'

# A folder without the final database must fail.
.PHONY: eco-boundary-fault
eco-boundary-fault:
	openroad -python -exit scripts/eco_boundary_cells.py tests/cases/eco_flow/no_added_cells > $(ECO_FAULT_DIR)_boundary.log 2>&1 || true
	grep '^FAIL no added-cell list or final database' $(ECO_FAULT_DIR)_boundary.log
	@echo "eco-boundary-fault: caught"

# FROZEN EXCEPTIONS
# The [frozen] table of the ECO's sign-off configuration ends the file, and is written from the ECO's list of
# removed cells. Added cells are not listed: the placement check judges only start cells, and sign-off fails an
# except name that matches no change (1,298 of them when the added cells were listed, run 74).
ECO_CONFIG := signoff/tmem_quadrant_eco.toml

# The global route's repair adds cells too, so its list (eco_grt_added.txt) is the whole one where it exists.
ECO_ADDED = $(firstword $(wildcard $(ECO_RESULTS)/eco_grt_added.txt) $(ECO_RESULTS)/eco_added.txt)

.PHONY: eco-except
eco-except: $(ECO_STAMPS)/grt.done
	@test -s $(ECO_ADDED) || { echo "ECO FAIL: no list of added cells"; exit 1; }
	@test -e $(ECO_RESULTS)/eco_removed.txt || { echo "ECO FAIL: no list of removed cells"; exit 1; }
	awk '{print} /make eco-except/ {exit}' $(ECO_CONFIG) > $(ECO_CONFIG).new
	{ echo '[frozen]'; \
	  echo 'start = "$(ECO_FROZEN)/6_final.odb"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "placement"]'; \
	  echo 'reason = "Removed: gates and buffers of the old input cones of the changed registers, hold buffers among them, which drive nothing once the patched cones are connected. Every other start cell keeps its place and size, and may differ in threshold flavour only."'; \
	  echo 'except = ['; \
	  cut -f1 $(ECO_RESULTS)/eco_removed.txt | LC_ALL=C sort -u | sed 's/\\/\\\\/g; s/.*/  "&",/'; \
	  echo ']'; } >> $(ECO_CONFIG).new
	mv $(ECO_CONFIG).new $(ECO_CONFIG)
	signoff validate $(ECO_CONFIG)

# SIGN-OFF INPUTS
build/tmem_quadrant_eco/synth.v: $(ECO_STAMPS)/synth.done
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# One rule a file: under a parallel make, a rule with two targets runs once for each, side by side.
build/tmem_quadrant_eco/final.odb: $(ECO_STAMPS)/final.done
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $@

build/tmem_quadrant_eco/final.gds: $(ECO_STAMPS)/final.done
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.gds $@

.PHONY: eco-signoff
eco-signoff: build/tmem_quadrant_eco/synth.v build/tmem_quadrant_eco/final.odb build/tmem_quadrant_eco/final.gds \
		$(ECO_STAMPS)/views.done
	$(MAKE) --no-print-directory eco-src
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out build/signoff/tmem_quadrant_eco

# FAULTS OF THE ECO STAGE
# Each bad input in tests/cases/eco_flow must make its step fail with its message.
ECO_FAULT_DIR := build/flow/$(ECO_FLOW)_fault

# The frozen netlist given as the patched one: the comparison must find nothing to change.
.PHONY: eco-flow-faults eco-flow-fault-unchanged eco-flow-fault-except
eco-flow-faults: eco-flow-fault-unchanged eco-flow-fault-except

eco-flow-fault-unchanged: $(ECO_STAMPS)/synth.done
	rm -rf $(ECO_FAULT_DIR)
	$(call orfs,$(ECO_FLOW),$(DONT_USE)) WORK_HOME=$(ECO_FAULT_DIR) CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
		run RUN_SCRIPT=flow/$(ECO_FLOW)/netlist.tcl RUN_LOG_NAME_STEM=1_netlist ECO_START_ODB=$(ECO_FROZEN)/6_final.odb \
		ECO_START_SPEF=$(ECO_FROZEN)/6_final.spef $$(cat tests/cases/eco_flow/unchanged.env) \
		> $(ECO_FAULT_DIR).log 2>&1 || true
	! test -e $(ECO_FAULT_DIR)/results/asap7/tmem_quadrant/base/1_netlist.odb
	grep 'FLW-0941.*does not differ' $(ECO_FAULT_DIR).log
	@echo "eco-flow-fault-unchanged: caught"

# An empty list of added cells: the exceptions must not be written.
eco-flow-fault-except:
	mkdir -p $(dir $(ECO_FAULT_DIR))
	cp $(ECO_CONFIG) $(ECO_FAULT_DIR).toml
	$(MAKE) --no-print-directory -o $(ECO_STAMPS)/grt.done eco-except \
		ECO_RESULTS=tests/cases/eco_flow/no_added_cells ECO_CONFIG=$(ECO_FAULT_DIR).toml > $(ECO_FAULT_DIR)_except.log 2>&1 || true
	grep 'ECO FAIL: no list of added cells' $(ECO_FAULT_DIR)_except.log
	cmp $(ECO_CONFIG) $(ECO_FAULT_DIR).toml
	@echo "eco-flow-fault-except: caught"

# TOP WITH THE ECO QUADRANT
# The closed top's routed and repaired database takes the ECO quadrant's views in its four placements
# (flow/tmem_eco/config.mk). The abstract must be the closed one byte for byte, or the top would need a new route,
# which this stage does not make. The regional taps and data paths are then repaired by threshold swaps on the
# new views, as in the closed top's own ECO stage, and the top is filled, reported and merged with the ECO
# quadrant's GDS.
TOP_ECO_FLOW := tmem_eco
TOP_ECO_RESULTS := build/flow/$(TOP_ECO_FLOW)/results/asap7/tmem/base
TOP_ECO_STAMPS := build/flow/$(TOP_ECO_FLOW)/stamps
TOP_CLOSED_RESULTS := $(call results,tmem)

$(TOP_ECO_STAMPS)/start.sha: FORCE $(call stamps,tmem)/final.done
	$(call write_hash,,sha256sum $(TOP_CLOSED_RESULTS)/5_route.odb $(TOP_CLOSED_RESULTS)/5_route.sdc,)

$(TOP_ECO_STAMPS)/start.done: $(TOP_ECO_STAMPS)/start.sha $(call stamps,tmem)/final.done $(ECO_STAMPS)/views.done
	cmp $(call results,tmem_quadrant)/tmem_quadrant.lef $(ECO_RESULTS)/tmem_quadrant.lef \
		|| { echo "ECO FAIL: the ECO quadrant's abstract differs from the closed one"; exit 1; }
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_CLOSED_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_3_fillcell.odb
	cp $(TOP_CLOSED_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	touch $@

$(TOP_ECO_STAMPS)/eco.sha: FORCE $(ECO_STAMPS)/views.done
	$(call write_hash,flow/lib/eco_extract.tcl flow/lib/eco.tcl flow/lib/vt_swap.tcl flow/lib/cut_resistance.tcl \
		$(wildcard flow/tmem/eco*.tcl),cat flow/common.mk flow/tmem/config.mk flow/$(TOP_ECO_FLOW)/config.mk; \
		sha256sum $(ECO_RESULTS)/tmem_quadrant_*.lib,$(DONT_USE))

$(TOP_ECO_STAMPS)/eco.done: $(TOP_ECO_STAMPS)/eco.sha $(TOP_ECO_STAMPS)/start.done
	$(call orfs_late,$(TOP_ECO_FLOW),1,$(TOP_ECO_THREADS)) run RUN_SCRIPT=flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call orfs_late,$(TOP_ECO_FLOW),1,$(TOP_ECO_THREADS)) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP_ECO_RESULTS)/5_4_eco.odb $(TOP_ECO_RESULTS)/5_route.odb
	touch $@

$(TOP_ECO_STAMPS)/final.sha: FORCE
	$(call write_hash,flow/lib/cut_resistance.tcl $(wildcard flow/tmem/final*.tcl),cat flow/common.mk \
		flow/tmem/config.mk flow/$(TOP_ECO_FLOW)/config.mk,$(DONT_USE))

$(TOP_ECO_STAMPS)/final.done: $(TOP_ECO_STAMPS)/final.sha $(TOP_ECO_STAMPS)/eco.done $(ECO_STAMPS)/final.done
	$(call orfs_late,$(TOP_ECO_FLOW),1,$(TOP_ECO_THREADS)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs_late,$(TOP_ECO_FLOW),1,$(TOP_ECO_THREADS)) do-gds
	$(PYTHON_EXE) flow/lib/image.py $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.png \
		$(LEFS) $(ECO_RESULTS)/tmem_quadrant.lef $(call results,tmem_issue)/tmem_issue.lef \
		--partition tmem_quadrant=$(ECO_RESULTS)/6_final.def --partition tmem_issue=$(call results,tmem_issue)/6_final.def
	touch $@

.PHONY: tmem-eco-eco tmem-eco-final tmem-eco-signoff
tmem-eco-eco: $(TOP_ECO_STAMPS)/eco.done
tmem-eco-final: $(TOP_ECO_STAMPS)/final.done

build/tmem_eco/final.odb: $(TOP_ECO_STAMPS)/final.done
	mkdir -p $(@D)
	cp $(TOP_ECO_RESULTS)/6_final.odb $@

build/tmem_eco/final.gds: $(TOP_ECO_STAMPS)/final.done
	mkdir -p $(@D)
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# The top's sign-off on the ECO views reads the ECO quadrant's GDS and the closed issue partition's.
tmem-eco-signoff: build/tmem/synth.v build/tmem_eco/final.odb build/tmem_eco/final.gds build/tmem_issue/final.gds \
		build/tmem_quadrant_eco/final.gds
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/tmem_eco.toml -j $(NUM_CORES) --out build/signoff/tmem_eco

# FLAT TIMING ON THE ECO DATABASES
# The flat timing reads sign-off folders by level name, so the ECO's are linked under those names.
ECO_FLAT_INPUTS := build/ownchecks/eco_signoff

.PHONY: flat-timing-eco
flat-timing-eco:
	rm -rf $(ECO_FLAT_INPUTS) && mkdir -p $(ECO_FLAT_INPUTS)
	ln -s $(abspath build/signoff/tmem_quadrant_eco) $(ECO_FLAT_INPUTS)/tmem_quadrant
	ln -s $(abspath build/signoff/tmem_issue) $(ECO_FLAT_INPUTS)/tmem_issue
	ln -s $(abspath build/signoff/tmem_eco) $(ECO_FLAT_INPUTS)/tmem
	$(MAKE) --no-print-directory flat-timing OWN_CHECKS_SIGNOFF=$(ECO_FLAT_INPUTS) own_checks=build/ownchecks/eco
