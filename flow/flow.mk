# ==============================================================================
# flow.mk: make targets for synthesis, floorplan and layout
# ==============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CPUS    ?= 0-7
FLOW_THREADS ?= 8
FLOW_PYTHON  ?= python3

# RTL file list from design.json, unless given on the command line
FLOW_RTL ?= $(shell cd $(FLOW_ROOT) && $(FLOW_PYTHON) -c 'import json; print(" ".join("$(FLOW_ROOT)/" + f for f in json.load(open("design.json"))["files"]))' 2>/dev/null)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin, so every flop must come out of synthesis as DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS = $(FLOW_WORK)/results/asap7/normalizer/base
ORFS_REPORTS = $(FLOW_WORK)/reports/asap7/normalizer/base
ORFS_LOGS    = $(FLOW_WORK)/logs/asap7/normalizer/base

# The flow's own Makefile is not safe in parallel, so it runs serially even
# when make ci runs it beside the test.
ORFS = cd $(FLOW_ROOT) && taskset -c $(FLOW_CPUS) $(MAKE) -j 1 --no-print-directory \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(FLOW_RTL)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD_RUN = taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# ------------------------------------------------------------------ stages
.PHONY: synth floorplan place cts route final flow-clean
synth floorplan place cts route:
	$(ORFS) $@

# The flow's last stage is the ECO on the routed database (flow/eco.tcl),
# written as the variant "eco": its 6_final.odb and .gds are the block's.
final:
	$(ORFS) finish
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk eco

# ------------------------------------------------------------------ ECO
# Timing misses left on the routed database are closed by Vt swaps, which
# move no cell and touch no wire: setup misses to SLVT, hold misses to a
# slower threshold. The flow's final report and GDS steps then run again on
# the result. The setup margin covers the difference between this extraction
# and sign-off's, the hold margin keeps setup swaps off pins with little hold
# slack at the fast corner, and the setup room keeps hold swaps off pins with
# little setup slack at the slow one.
ECO_VARIANT      ?= eco
ECO_RESULTS      = $(FLOW_WORK)/results/asap7/normalizer/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 15
ECO_HOLD_TARGET  ?= 2
ECO_SETUP_ROOM   ?= 40
ECO_ROUNDS       ?= 8
ECO_PATHS        ?= 1000

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(ORFS_RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_in.spef
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_ROOM=$(ECO_SETUP_ROOM) \
		ECO_ROUNDS=$(ECO_ROUNDS) ECO_PATHS=$(ECO_PATHS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# ------------------------------------------------------------------ layer RC
# The fast corner's layer capacitances in the flow's estimates are fitted to
# the extraction of a routed build (scripts/fit_layer_rc.py explains the
# choice). flow/layer_rc.tcl is committed; this target writes it again from
# the routed build in FLOW_WORK, named LAYER_RC_RUN in its header.
LAYER_RC_RUN ?= $(error name the routed run with LAYER_RC_RUN=)
NET_RC_FILE  = $(FLOW_WORK)/reports/asap7/normalizer/base/net_rc.csv

.PHONY: layer-rc
layer-rc:
	$(ORFS) FLOW_VARIANT=base run RUN_SCRIPT=$(FLOW_ROOT)/flow/net_rc.tcl RUN_LOG_NAME_STEM=net_rc \
		NET_RC_FILE=$(NET_RC_FILE)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/fit_layer_rc.py $(NET_RC_FILE) $(LAYER_RC_RUN) > $(FLOW_ROOT)/flow/layer_rc.tcl.new
	mv $(FLOW_ROOT)/flow/layer_rc.tcl.new $(FLOW_ROOT)/flow/layer_rc.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# ------------------------------------------------------------------ checks
# The flow's own settings, as ORFS resolves them, for the floorplan check.
FLOW_SETTING = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
SDC_MODES    = func func_swoff shift mbist
CHECK_DB    ?= $(ORFS_RESULTS)/3_3_place_gp.odb
FLOW_PLACED_ODB = $(ORFS_RESULTS)/3_3_place_gp.odb

.PHONY: flow-checks flow-check-floorplan flow-check-slvt $(addprefix flow-check-,$(SDC_MODES))
flow-checks: $(addprefix flow-check-,$(SDC_MODES)) flow-check-floorplan flow-check-floorplan-selftest

$(addprefix flow-check-,$(SDC_MODES)): flow-check-%:
	@cd $(FLOW_ROOT) && CHECK_DB=$(CHECK_DB) CHECK_MODE=$* $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_design.tcl \
		> $(FLOW_WORK)/check_design_$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(FLOW_WORK)/check_design_$*.log; \
	grep -q '^check_design: 0 failed' $(FLOW_WORK)/check_design_$*.log && [ $$status -eq 0 ] || \
	if grep -q '^flow-check-$* ' $(FLOW_ROOT)/signoff/pending 2>/dev/null; then \
		echo "flow-check-$*: FAILED, a listed miss in signoff/pending"; \
	else \
		echo "flow-check-$*: see $(FLOW_WORK)/check_design_$*.log"; exit 1; \
	fi

flow-check-floorplan:
	@cd $(FLOW_ROOT) && CHECK_DB=$(CHECK_DB) \
	FLOW_MAX_ROUTING_LAYER=$(call FLOW_SETTING,MAX_ROUTING_LAYER) \
	FLOW_MIN_ROUTING_LAYER=$(call FLOW_SETTING,MIN_ROUTING_LAYER) \
	$(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_floorplan.tcl \
		> $(FLOW_WORK)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(FLOW_WORK)/check_floorplan.log; \
	grep -q '^check_floorplan: 0 failed' $(FLOW_WORK)/check_floorplan.log && [ $$status -eq 0 ] || \
		{ echo "flow-check-floorplan: see $(FLOW_WORK)/check_floorplan.log"; exit 1; }

# The check's own test: each bad input must fail the scan chain item.
.PHONY: flow-check-floorplan-selftest
flow-check-floorplan-selftest:
	@cd $(FLOW_ROOT) && for bad in open_chain unclamped; do \
		CHECK_DB=$(CHECK_DB) FP_SELFTEST=$$bad $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_floorplan.tcl \
			> $(FLOW_WORK)/check_floorplan_$$bad.log 2>&1; \
		if grep -q '^FAIL scan chains' $(FLOW_WORK)/check_floorplan_$$bad.log; then \
			echo "flow-check-floorplan selftest $$bad: fails as it must ($$(grep '^FAIL scan chains' $(FLOW_WORK)/check_floorplan_$$bad.log | cut -c28-))"; \
		else \
			echo "flow-check-floorplan selftest $$bad: did not fail, see $(FLOW_WORK)/check_floorplan_$$bad.log"; exit 1; \
		fi; \
	done

flow-check-slvt:
	@cd $(FLOW_ROOT) && CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_slvt.tcl \
		> $(FLOW_WORK)/check_slvt.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(FLOW_WORK)/check_slvt.log; [ $$status -eq 0 ]

# ------------------------------------------------------------------ bumps
# Regenerates the committed feed points for sign-off's [power] sources.
.PHONY: flow-bumps
flow-bumps:
	cd $(FLOW_ROOT) && BUMPS_DB=$(ORFS_RESULTS)/2_floorplan.odb BUMPS_OUT=$(FLOW_ROOT)/flow/power_sources.toml \
		$(OPENROAD_RUN) $(FLOW_ROOT)/flow/bumps.tcl

# ------------------------------------------------------------------ picture
# Regenerates the README's layout picture: cells coloured by unit, macros,
# the VDD_SW region and no routing.
LAYOUT_DB    ?= $(ECO_RESULTS)/6_final.odb
LAYOUT_PNG   ?= $(FLOW_ROOT)/runs/layout_routed.png
LAYOUT_CELLS  = $(FLOW_WORK)/picture/$(notdir $(basename $(LAYOUT_PNG))).txt

.PHONY: picture
picture:
	mkdir -p $(dir $(LAYOUT_CELLS))
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CELLS=$(LAYOUT_CELLS) $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/layout_cells.tcl
	taskset -c $(FLOW_CPUS) klayout -zz -r $(FLOW_ROOT)/scripts/layout_png.py -rd cells=$(LAYOUT_CELLS) -rd png=$(LAYOUT_PNG)

# ------------------------------------------------------------------ CI
# A clean run from synthesis through global placement, then the checks on
# the placed database.
.PHONY: flow-ci
flow-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-clean && \
	mkdir -p $(FLOW_WORK) && \
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb > $(FLOW_WORK)/flow_ci.log 2>&1 || \
		{ tail -30 $(FLOW_WORK)/flow_ci.log; exit 1; }; \
	echo "flow-ci: placed in $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory -k -j 5 -f $(FLOW_ROOT)/flow/flow.mk flow-checks FLOW_THREADS=1 || exit 1; \
	echo "flow-ci: passed in $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------ hand-off
# GDS, abstract LEF, netlist, Liberty and SPEF for each corner, and the SDC of
# each mode, written from the routed database into build/views. The Liberty
# models get their supplies as pg_pins.
FLOW_VIEWS ?= $(FLOW_ROOT)/build/views
VIEWS_LOGS  = $(FLOW_WORK)/logs/asap7/normalizer/$(ECO_VARIANT)

.PHONY: views
views:
	@start=$$(date +%s); \
	for corner in slow fast; do \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(FLOW_VIEWS) VIEWS_SDC_FILE=flow/sdc/views.sdc > /dev/null || \
			{ echo "views: failed, see $(VIEWS_LOGS)/views_$$corner.log"; exit 1; }; \
		$(FLOW_PYTHON) $(FLOW_ROOT)/flow/liberty_supplies.py $(FLOW_VIEWS)/normalizer_$$corner.lib || exit 1; \
	done; \
	for mode in $(SDC_MODES); do \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
			VIEWS_MODE=$$mode VIEWS_DIR=$(FLOW_VIEWS) > /dev/null || \
			{ echo "views: failed, see $(VIEWS_LOGS)/views_$$mode.log"; exit 1; }; \
	done; \
	echo "views: written to $(FLOW_VIEWS) in $$(( $$(date +%s) - start )) s"
