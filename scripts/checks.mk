# ==============================================================================
# checks.mk: netlist simulations, clock tree and hand-off view checks
# ==============================================================================

CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_RESULTS ?= $(CHECK_ROOT)/build/flow/results/asap7/normalizer/eco
CHECK_WORK    ?= $(CHECK_ROOT)/build/checks
CHECK_CPUS    ?= 13-14
CHECK_FIRST    = $(firstword $(subst -, ,$(CHECK_CPUS)))
CHECK_SECOND   = $(lastword $(subst -, ,$(CHECK_CPUS)))

# Each check takes a database (.odb) or, where it simulates, a netlist (.v)
SCAN_DESIGN   ?= $(CHECK_RESULTS)/6_final.odb
POWER_DESIGN  ?= $(CHECK_RESULTS)/6_final.odb
XCHECK_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_DB      ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SDC     ?= $(basename $(CLOCK_DB)).sdc
CLOCK_SPEF    ?= $(wildcard $(basename $(CLOCK_DB)).spef)

CHECK_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: checks check-scan-flush check-power-cycle check-xcheck check-clock check-views check-chip \
	check-macro-inputs check-macro-inputs-cases check-banks
checks: check-scan-flush check-power-cycle check-xcheck check-clock check-banks

# ------------------------------------------------------------------ simulations
check-scan-flush:
	@mkdir -p $(CHECK_WORK)
	@set -o pipefail; CHECK_CPUS=$(CHECK_CPUS) $(CHECK_ROOT)/scripts/netlist_sim.sh scan $(SCAN_DESIGN) \
		$(CHECK_WORK)/scan_flush 2>&1 | tee $(CHECK_WORK)/scan_flush.log

check-power-cycle:
	@mkdir -p $(CHECK_WORK)
	@set -o pipefail; CHECK_CPUS=$(CHECK_CPUS) $(CHECK_ROOT)/scripts/netlist_sim.sh power $(POWER_DESIGN) \
		$(CHECK_WORK)/power_cycle 2>&1 | tee $(CHECK_WORK)/power_cycle.log

# scripts/xcheck.sh takes any netlist, so a database is written out first.
check-xcheck:
	@mkdir -p $(CHECK_WORK)/xcheck
	@set -o pipefail; netlist=$(XCHECK_DESIGN); \
	case "$$netlist" in \
	*.odb) test -s "$$netlist" || { echo "XCHECK FAIL: no design $$netlist"; exit 1; }; \
	       NETLIST_DB=$$netlist NETLIST_OUT=$(CHECK_WORK)/xcheck/netlist.v taskset -c $(CHECK_CPUS) \
	       $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/write_netlist.tcl > $(CHECK_WORK)/xcheck/netlist.log 2>&1 || \
	       { echo "XCHECK FAIL: netlist not written from $$netlist"; exit 1; }; \
	       netlist=$(CHECK_WORK)/xcheck/netlist.v ;; \
	esac; \
	start=$$(date +%s); \
	taskset -c $(CHECK_CPUS) $(CHECK_ROOT)/scripts/xcheck.sh $$netlist --selftest 2>&1 | tee $(CHECK_WORK)/xcheck.log && \
	echo "XCHECK PASS on $(XCHECK_DESIGN) in $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------ clock tree
# The database is checked at the slow and the fast corner, then again with
# both limits tightened, and that run must fail.
CLOCK_INPUTS = CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF))

check-clock:
	@mkdir -p $(CHECK_WORK)
	@start=$$(date +%s); \
	$(CLOCK_INPUTS) CLOCK_CORNER=SS taskset -c $(CHECK_FIRST) $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/check_clock.tcl \
		> $(CHECK_WORK)/check_clock.log 2>&1 & first=$$!; \
	$(CLOCK_INPUTS) CLOCK_CORNER=FF taskset -c $(CHECK_SECOND) $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/check_clock.tcl \
		> $(CHECK_WORK)/check_clock_ff.log 2>&1 & second=$$!; \
	wait $$first; status=$$?; wait $$second; status_ff=$$?; \
	$(CLOCK_INPUTS) CLOCK_SLVT_LIMIT=0.1 CLOCK_PORT_SPREAD=0.1 \
		taskset -c $(CHECK_FIRST) $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/check_clock.tcl \
		> $(CHECK_WORK)/check_clock_selftest.log 2>&1; selftest=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECK_WORK)/check_clock.log $(CHECK_WORK)/check_clock_ff.log | sed 's|^.*/||'; \
	grep -q '^check_clock: 0 failed' $(CHECK_WORK)/check_clock.log && [ $$status -eq 0 ] && \
	grep -q '^check_clock: 0 failed' $(CHECK_WORK)/check_clock_ff.log && [ $$status_ff -eq 0 ] || \
		{ echo "CLOCK FAIL on $(CLOCK_DB), see $(CHECK_WORK)/check_clock.log and check_clock_ff.log"; exit 1; }; \
	if [ $$selftest -ne 0 ] && grep -q '^FAIL slvt share' $(CHECK_WORK)/check_clock_selftest.log && \
		grep -q '^FAIL port flop arrival' $(CHECK_WORK)/check_clock_selftest.log; then \
		echo "CLOCK selftest: tightened limits fail as they must"; \
	else \
		echo "CLOCK FAIL: the selftest with tightened limits did not fail"; exit 1; \
	fi; \
	echo "CLOCK PASS on $(CLOCK_DB) in $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------ hand-off views
# The views of make views, read back; with the corners swapped they must fail.
CHECK_VIEWS ?= $(CHECK_ROOT)/build/views

check-views:
	@mkdir -p $(CHECK_WORK)
	@python3 $(CHECK_ROOT)/scripts/check_views.py $(CHECK_VIEWS)/normalizer.lef \
		$(CHECK_VIEWS)/normalizer_slow.lib $(CHECK_VIEWS)/normalizer_fast.lib | tee $(CHECK_WORK)/check_views.log; \
	status=$${PIPESTATUS[0]}; \
	python3 $(CHECK_ROOT)/scripts/check_views.py $(CHECK_VIEWS)/normalizer.lef \
		$(CHECK_VIEWS)/normalizer_fast.lib $(CHECK_VIEWS)/normalizer_slow.lib > $(CHECK_WORK)/check_views_selftest.log; \
	selftest=$$?; \
	[ $$status -eq 0 ] || { echo "VIEWS FAIL, see $(CHECK_WORK)/check_views.log"; exit 1; }; \
	if [ $$selftest -ne 0 ] && grep -q 'not faster in the fast view' $(CHECK_WORK)/check_views_selftest.log; then \
		echo "VIEWS selftest: the corners swapped fail as they must"; \
	else \
		echo "VIEWS FAIL: the selftest with the corners swapped did not fail"; exit 1; \
	fi

# ------------------------------------------------------------------ macro inputs
# Hold at each macro's inputs at FF, the global route's estimate against the
# routed database, within 5 ps. The cases must give one pass and three fails
# before the run's own logs are read.
MACRO_GRT_LOG   ?= $(CHECK_ROOT)/build/flow/logs/asap7/normalizer/base/5_1_grt.log
MACRO_ECO_LOG   ?= $(CHECK_ROOT)/build/flow/logs/asap7/normalizer/eco/6_0_eco.log
MACRO_CASES      = $(CHECK_ROOT)/tests/cases/macro_inputs
MACRO_CHECK      = python3 $(CHECK_ROOT)/scripts/check_macro_inputs.py

check-macro-inputs-cases:
	@$(MACRO_CHECK) $(MACRO_CASES)_grt.log $(MACRO_CASES)_routed_near.log > /dev/null || \
		{ echo "MACRO INPUTS FAIL: the case within 5 ps did not pass"; exit 1; }
	@for bad in far nine garbled; do \
		if $(MACRO_CHECK) $(MACRO_CASES)_grt.log $(MACRO_CASES)_routed_$$bad.log > /dev/null 2>&1; then \
			echo "MACRO INPUTS FAIL: the case '$$bad' passed"; exit 1; \
		fi; \
	done
	@echo "MACRO INPUTS cases: one pass and three fails as they must"

check-macro-inputs: check-macro-inputs-cases
	@mkdir -p $(CHECK_WORK)
	@set -o pipefail; $(MACRO_CHECK) $(MACRO_GRT_LOG) $(MACRO_ECO_LOG) | tee $(CHECK_WORK)/check_macro_inputs.log

# ------------------------------------------------------------------ chip level
# Two models of the block in a chip netlist, timed with the port budgets and
# compared with the block's own sign-off at SS and FF. With each corner given
# the other corner's model it must fail.
CHECK_SIGNOFF ?= $(CHECK_ROOT)/build/signoff/normalizer

check-chip:
	@mkdir -p $(CHECK_WORK)
	@start=$$(date +%s); \
	taskset -c $(CHECK_CPUS) python3 $(CHECK_ROOT)/scripts/check_chip.py $(CHECK_VIEWS) $(CHECK_SIGNOFF) \
		$(CHECK_WORK)/chip > $(CHECK_WORK)/check_chip.log 2>&1; status=$$?; \
	cat $(CHECK_WORK)/check_chip.log; \
	taskset -c $(CHECK_CPUS) python3 $(CHECK_ROOT)/scripts/check_chip.py $(CHECK_VIEWS) $(CHECK_SIGNOFF) \
		$(CHECK_WORK)/chip_swapped --swap > $(CHECK_WORK)/check_chip_selftest.log 2>&1; selftest=$$?; \
	[ $$status -eq 0 ] || { echo "CHIP FAIL, see $(CHECK_WORK)/check_chip.log"; exit 1; }; \
	if [ $$selftest -eq 1 ] && grep -q 'apart (tolerance' $(CHECK_WORK)/check_chip_selftest.log; then \
		echo "CHIP selftest: the corners swapped fail as they must ($$(grep -o '[0-9]* failures' $(CHECK_WORK)/check_chip_selftest.log))"; \
	else \
		echo "CHIP FAIL: the selftest with the corners swapped did not fail, see $(CHECK_WORK)/check_chip_selftest.log"; exit 1; \
	fi; \
	echo "CHIP PASS on $(CHECK_VIEWS) in $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------ digest banks
# The bench at DIGEST_BANKS = 2, 4 and 8. Sign-off runs the design at its own
# parameters, so each build here takes a copy of the bench whose dut instance
# sets the bank count. The window runs need the count, and the BIST runs hold
# one bit of one digest bank at 1 through the macro model.
BANKS_WORK  ?= $(CHECK_WORK)/banks
BANKS_RTL    = $(addprefix $(CHECK_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_ROOT)/design.json'))['files']))"))
BANKS_MODELS = $(CHECK_ROOT)/models/fakeram_256x128.sv $(CHECK_ROOT)/models/fakeram7_128x64.sv
BANKS_FLAGS  = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module normalizer_tb \
	--output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"

# Runs as: bank count, run, section, stuck digest bank
BANKS_RUNS = 2,edges,window 8,edges,window 8,edges,bist_fail,4 8,edges,bist_fail,7 4,edges,bist_fail,1 \
	2,faults,window_cut 8,faults,window_cut

$(BANKS_WORK)/n%/bench: $(BANKS_RTL) $(BANKS_MODELS) $(wildcard $(CHECK_ROOT)/tb/normalizer*)
	@mkdir -p $(@D)
	@sed 's/^  normalizer dut (/  normalizer #(.DIGEST_BANKS($*)) dut (/' $(CHECK_ROOT)/tb/normalizer_tb.sv \
		> $(@D)/normalizer_tb.sv
	@grep -q 'DIGEST_BANKS($*)' $(@D)/normalizer_tb.sv || { echo "BANKS FAIL: no dut instance in the bench"; exit 1; }
	@python3 $(CHECK_ROOT)/scripts/sim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(@D)/cells.v > /dev/null
	@taskset -c $(CHECK_CPUS) verilator $(BANKS_FLAGS) -j 3 -Mdir $(@D)/obj -o bench -I$(CHECK_ROOT)/tb \
		$(@D)/cells.v $(BANKS_MODELS) $(BANKS_RTL) $(CHECK_ROOT)/tb/normalizer_ref.sv $(@D)/normalizer_tb.sv \
		> $(@D)/build.log 2>&1 || { echo "BANKS FAIL: bench at $* banks not built, see $(@D)/build.log"; exit 1; }
	@cp $(@D)/obj/bench $@

check-banks: $(BANKS_WORK)/n2/bench $(BANKS_WORK)/n4/bench $(BANKS_WORK)/n8/bench
	@cd $(CHECK_ROOT); status=0; \
	for run in $(BANKS_RUNS); do \
		IFS=, read banks test part stuck <<< "$$run"; \
		args="+test=$$test +$${test%s}=$$part +digest_banks=$$banks"; \
		[ -z "$$stuck" ] || args="$$args +digest_stuck=$$stuck +sram_stuck=u_digest.g_bank[$$stuck]."; \
		log=$(BANKS_WORK)/n$$banks/$$part$$stuck.log; \
		taskset -c $(CHECK_FIRST) $(BANKS_WORK)/n$$banks/bench $$args +period_ns=0.943 > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
			echo "PASS $$banks banks, $$part $$stuck"; \
		else \
			echo "FAIL $$banks banks, $$part $$stuck, see $$log"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "BANKS PASS" || { echo "BANKS FAIL"; exit 1; }
