# ==============================================================================
# Makefile
# Build, test and sign-off targets of the sqs block
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/sqs.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: test ci model formal checks check-backgrounds check-queue-counts check-xprop check-unit \
        check-metal-gaps-case early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sources only: lock, design, bench, coverage and mutants, then the own checks
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-test
	$(MAKE) checks

# Everything CI runs, including the flow through global placement
ci: test gpl early floorplan-check clock-phase-check

checks: check-backgrounds check-queue-counts check-xprop check-unit check-metal-gaps-case \
        check-route-memory-case

check-backgrounds:
	python3 scripts/check_bist_backgrounds.py

check-queue-counts:
	scripts/check_queue_counts.sh

check-xprop:
	scripts/check_xprop.sh

check-unit:
	scripts/unit_tests.sh

# The metal gap check must find exactly the gaps that the case draws
check-metal-gaps-case:
	python3 scripts/check_metal_gaps.py --case tests/cases/metal_gaps.txt

# The route stage's memory stop must stop below the memory it names, pass at
# or above it, and stop on a memory report it cannot read
check-route-memory-case:
	mkdir -p build/route_memory_case
	printf 'MemTotal:       24000000 kB\nMemAvailable:   23383244 kB\n' > build/route_memory_case/short
	printf 'MemTotal:       49000000 kB\nMemAvailable:   31457280 kB\n' > build/route_memory_case/enough
	printf 'MemTotal:       49000000 kB\nMemFree:        31457280 kB\n' > build/route_memory_case/unread
	! flow/route_memory.sh 30 build/route_memory_case/short 2> build/route_memory_case/short.err
	grep -q 'needs 30 GiB of available memory' build/route_memory_case/short.err
	flow/route_memory.sh 30 build/route_memory_case/enough
	! flow/route_memory.sh 30 build/route_memory_case/unread

# Constraints and taps of every mode on the globally placed database
early: gpl
	$(SIGNOFF) --early build/flow/results/asap7/sqs/base/3_3_place_gp.odb --out build/signoff-early

# ------------------------------------------------------------------------------
# Formal models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

# Arbiter terms that the bench cannot reach. The landing term's induction
# did not end at 384 queues, so it is proved at 64 and 128.
formal:
	cd tests/formal && for task in q64 q384; do \
	  sby -f -d ../../build/formal/arb_cfg_term_$$task arb_cfg_term.sby $$task || exit 1; \
	done
	cd tests/formal && for task in q64 q128; do \
	  sby -f -d ../../build/formal/arb_last_term_$$task arb_last_term.sby $$task || exit 1; \
	done

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are written from HANDOFF_ODB. Left unset, it is the final
# database, and the flow is run up to it first.
HANDOFF         = build/handoff
HANDOFF_MODES   = func shift capture bist
HANDOFF_CORNERS = slow fast
HANDOFF_RUN     = nice openroad -no_init -no_splash -threads 3 -exit

ifeq ($(origin HANDOFF_ODB),undefined)
HANDOFF_ODB   = $(FLOW_RESULTS)/6_final.odb
HANDOFF_STAGE = final
$(HANDOFF_ODB) $(HANDOFF_ODB:.odb=.gds): | final
endif
HANDOFF_GDS ?= $(HANDOFF_ODB:.odb=.gds)

# One SPEF for each model of the platform's extraction rules. ASAP7 has a
# single model, which the slow and fast views both use.
HANDOFF_RULES   = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC      = $(shell awk '/^DensityRate/ { for (i = 0; i < $$2; i++) print i; exit }' $(HANDOFF_RULES))
HANDOFF_RC_slow = $(firstword $(HANDOFF_RC))
HANDOFF_RC_fast = $(firstword $(HANDOFF_RC))

HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  sqs_$(mode)_$(corner).lib sqs_$(mode)_$(corner)_ports.txt))
HANDOFF_FILES = sqs.gds sqs.v sqs.lef $(HANDOFF_RC:%=sqs_rc%.spef) $(HANDOFF_VIEWS) \
                $(HANDOFF_MODES:%=sqs_%.sdc) sqs_clocks.sdc sqs_ports.sdc \
                sqs_scan_order.txt sqs_pin_map.txt

# A view left half written by a failed step is removed
.DELETE_ON_ERROR:

.PHONY: handoff check-abstract
handoff: $(HANDOFF_STAGE) $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

$(HANDOFF)/sqs.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sqs.v $(HANDOFF)/sqs.lef &: $(HANDOFF_ODB) flow/handoff_abstract.tcl
	@mkdir -p $(@D)
	SQS_ODB=$(HANDOFF_ODB) SQS_LEF=$(HANDOFF)/sqs.lef SQS_NETLIST=$(HANDOFF)/sqs.v \
	  $(HANDOFF_RUN) flow/handoff_abstract.tcl

$(HANDOFF)/sqs_rc%.spef: $(HANDOFF_ODB) flow/handoff_spef.tcl
	@mkdir -p $(@D)
	test -n "$(HANDOFF_RC)"
	SQS_ODB=$(HANDOFF_ODB) SQS_RC_RULES=$(HANDOFF_RULES) SQS_RC_MODEL=$* SQS_SPEF=$@ \
	  $(HANDOFF_RUN) flow/handoff_spef.tcl

# Port timing of the block first, then the view, which takes its input slews
handoff_mode   = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))
handoff_spef   = $(HANDOFF)/sqs_rc$(HANDOFF_RC_$(handoff_corner)).spef

.SECONDEXPANSION:
$(HANDOFF)/sqs_%_ports.txt: $(HANDOFF_ODB) $$(handoff_spef) flow/handoff_timing.tcl $(wildcard constraints/*.sdc)
	SQS_ODB=$(HANDOFF_ODB) SQS_SPEF=$(handoff_spef) SQS_MODE=$(handoff_mode) SQS_CORNER=$(handoff_corner) \
	  SQS_STEP=ports SQS_PORTS=$@ $(HANDOFF_RUN) flow/handoff_timing.tcl

$(HANDOFF)/sqs_%.lib: $(HANDOFF)/sqs_%_ports.txt
	SQS_ODB=$(HANDOFF_ODB) SQS_SPEF=$(handoff_spef) SQS_MODE=$(handoff_mode) SQS_CORNER=$(handoff_corner) \
	  SQS_STEP=liberty SQS_PORTS=$< SQS_LIB=$@ $(HANDOFF_RUN) flow/handoff_timing.tcl

$(HANDOFF)/sqs_%.sdc: constraints/sqs_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sqs_scan_order.txt: $(HANDOFF_ODB) scripts/scan_order.tcl
	@mkdir -p $(@D)
	SQS_ODB=$(HANDOFF_ODB) SQS_CHAIN_ORDER=$@ $(HANDOFF_RUN) scripts/scan_order.tcl

$(HANDOFF)/sqs_pin_map.txt: $(HANDOFF_ODB) scripts/pin_map.tcl signoff/sqs.bumps.toml
	@mkdir -p $(@D)
	SQS_ODB=$(HANDOFF_ODB) SQS_BUMPS=signoff/sqs.bumps.toml SQS_PIN_MAP=$@ \
	  $(HANDOFF_RUN) scripts/pin_map.tcl

# Port timing of the abstract against the block's, for every mode and corner.
# ABSTRACT_VIEWS names another folder of views, which is then checked as it is.
ifeq ($(origin ABSTRACT_VIEWS),undefined)
ABSTRACT_VIEWS = $(HANDOFF)
ABSTRACT_NEEDS = handoff
endif

check-abstract: $(ABSTRACT_NEEDS)
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    SQS_VIEWS=$(ABSTRACT_VIEWS) SQS_MODE=$$mode SQS_CORNER=$$corner \
	      $(HANDOFF_RUN) scripts/check_abstract.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Bump feed points of the IR-drop analysis, from the frozen floorplan
.PHONY: bumps
bumps: floorplan
	SQS_BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb SQS_BUMP_TOML=signoff/sqs.bumps.toml \
	  $(OPENROAD_RUN) scripts/bump_sources.tcl

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------

# Targets that the sign-off command does not measure, on the final database
CHECK_RUN   = nice openroad -no_init -no_splash -threads 3 -exit
CHECK_FINAL = $(FLOW_RESULTS)/6_final.odb

.PHONY: signoff-checks check-slvt check-outline check-clock-slow check-clock-fast check-scan-shift \
        check-scan-chains check-scan-capture check-bist-tap check-tap check-metal-gaps

signoff-checks: check-slvt check-outline check-clock-slow check-clock-fast check-clock-pair-slow \
                check-clock-pair-fast check-scan-shift check-scan-chains check-scan-capture \
                check-bist-tap check-tap check-metal-gaps

check-slvt:
	SQS_ODB=$(CHECK_FINAL) $(CHECK_RUN) scripts/check_slvt.tcl

# Metal gaps of the final GDS over the whole die, below each layer's smallest
# spacing at any edge length, where the sign-off deck reads some windows only
# and drops gaps at short edges
check-metal-gaps:
	mkdir -p build/metal_gaps
	python3 scripts/check_metal_gaps.py $(FLOW_RESULTS)/6_final.gds --report build/metal_gaps/metal_gaps.txt

check-outline:
	SQS_ODB=$(CHECK_FINAL) SQS_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  $(CHECK_RUN) scripts/check_outline.tcl

check-clock-slow check-clock-fast: check-clock-%:
	SQS_CORNER=$* SQS_ODB=$(CHECK_FINAL) SQS_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(CHECK_RUN) scripts/check_clock_tree.tcl

# Setup and hold between clk and clk_csr with the phase tolerance, one
# corner loaded at a time
check-clock-pair-slow check-clock-pair-fast: check-clock-pair-%:
	SQS_CORNER=$* SQS_ODB=$(CHECK_FINAL) SQS_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(CHECK_RUN) scripts/check_clock_pair.tcl

check-scan-shift:
	scripts/scan_shift.sh $(CHECK_FINAL) $(FLOW_WORK)/sqs_scan_chains.txt

# The shift simulation counts flops per chain only, so the order that the
# chain file hands off is compared with the scan connections as well.
check-scan-chains:
	SQS_ODB=$(CHECK_FINAL) SQS_CHAIN_FILE=$(FLOW_WORK)/sqs_scan_chains.txt \
	  $(CHECK_RUN) scripts/check_scan_chains.tcl

# Netlist simulations of test. The capture run compares with the RTL that the
# netlist was synthesized from.
CHECK_NETLIST = $(FLOW_RESULTS)/6_final.v
CHECK_RTL     = rtl

check-scan-capture:
	scripts/netlist_sim.sh capture $(CHECK_NETLIST) $(CHECK_RTL)

check-bist-tap:
	scripts/netlist_sim.sh bist $(CHECK_NETLIST)

check-tap:
	scripts/netlist_sim.sh tap $(CHECK_NETLIST)

# Static IR drop of each mode at its own activity. The shift and BIST
# activity is dumped from a window of their netlist simulations: the last
# 200 of the shift cycles, at the shift mode's 10 ns and with pseudo-random
# data, and 500 clk cycles of the first BIST run. Func and capture have no
# VCD and are judged on an assumed activity, which the table states. The
# bump file and the chain file must belong to the database's own floorplan.
CHECK_SPEF   = $(CHECK_FINAL:.odb=.spef)
CHECK_CHAINS = $(FLOW_WORK)/sqs_scan_chains.txt
IR_MODES     = build/ir_modes
IR_BUMPS     = signoff/sqs.bumps.toml
IR_RUN       = nice openroad -no_init -no_splash -threads 2 -exit

.PHONY: ir-modes
ir-modes: $(IR_MODES)/shift/shift.vcd $(IR_MODES)/bist/bist.vcd
	SQS_ODB=$(CHECK_FINAL) SQS_SPEF=$(CHECK_SPEF) SQS_BUMPS=$(IR_BUMPS) SQS_IR_OUT=$(IR_MODES) \
	  $(IR_RUN) scripts/ir_by_mode.tcl

$(IR_MODES)/shift/shift.vcd: $(CHECK_NETLIST) $(CHECK_CHAINS) tests/scan_shift_tb.sv
	rm -f $@
	SCAN_SHIFT_OUT=$(@D) SCAN_SHIFT_ARGS="+shift_period_ns=10 +seed=1 +vcd=$@ +vcd_cycles=200" \
	  scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS)

$(IR_MODES)/bist/bist.vcd: $(CHECK_NETLIST) tests/bist_tap_tb.sv tests/tap_access.svh
	rm -f $@
	NETLIST_SIM_OUT=$(@D) NETLIST_SIM_ARGS="+vcd=$@ +vcd_cycles=500" \
	  scripts/netlist_sim.sh bist $(CHECK_NETLIST)

# Tables of setup, hold, port slack, clock arrival and IR drop by mode, from
# the sign-off run in build/signoff and the IR tables of make ir-modes. RUN
# names the run in the record's title.
RESULTS_RUN    ?= $(notdir $(FLOW_WORK))
RESULTS_RECORD  = runs/results_by_mode.rst

.PHONY: results-by-mode
results-by-mode:
	python3 scripts/mode_results.py build/signoff --ir-modes $(IR_MODES) \
	  --run $(RESULTS_RUN) --commit $$(git rev-parse --short HEAD) > $(RESULTS_RECORD).new
	mv $(RESULTS_RECORD).new $(RESULTS_RECORD)

# ------------------------------------------------------------------------------
# Full sign-off (outside CI)
# ------------------------------------------------------------------------------

# Every stage to GDS, the whole sign-off run, the own checks, the views, the
# IR drop by mode and the tables by mode. Every step runs, and the target
# fails if any of them failed. After the final stage the sign-off run, the
# simulations, the views and the IR drop by mode write separate folders, so
# they run side by side in SIGNOFF_JOBS jobs.
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-run
signoff:
	$(MAKE) final
	status=0; \
	$(MAKE) -j$(SIGNOFF_JOBS) -k -Otarget signoff-run signoff-checks checks check-abstract ir-modes \
	  || status=1; \
	$(MAKE) results-by-mode || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) --out build/signoff
