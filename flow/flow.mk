# ------------------------------------------------------------------------------
# flow.mk
# Physical flow targets through detailed placement
# ------------------------------------------------------------------------------

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/sqs/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/sqs/base

# Runs repeat exactly only at a fixed thread count, so every stage takes the
# same count on every machine. Detailed routing, which takes most of the
# flow's time, runs with 12 threads. Its peak memory, written to
# 5_2_route_memory.txt, is given in the run records; the route stage stops
# before it routes where less than ROUTE_MEMORY_GIB is available.
FLOW_CORES       := 8
ROUTE_CORES      := 12
ROUTE_MEMORY_GIB := 30
FLOW_VERILOG ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin and would otherwise take every flop.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(FLOW_VERILOG)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SQS_CONSTRAINTS=$(FLOW_ROOT)/constraints

OPENROAD_RUN = nice -n 10 openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# Each stage is keyed on the content of its inputs and on the key of the stage
# before it, so a stage reruns only when something that feeds it changed.
# Synthesis reads only the design and synthesis lines of config.mk.
flow_key = $(shell (echo $(1); cat /dev/null $(2)) | sha256sum | cut -c1-16)

SYNTH_SETTINGS  := $(shell grep -E '^export (DESIGN|VERILOG|SYNTH|ABC|ASAP7|ADDER|CORNER |ADDITIONAL)' \
                     $(FLOW_ROOT)/flow/config.mk | tr -s ' ' | sha256sum | cut -c1-16)
SYNTH_INPUTS     = $(FLOW_VERILOG) $(FLOW_ROOT)/flow/synth_registers.tcl
FLOORPLAN_INPUTS = $(wildcard $(FLOW_ROOT)/constraints/*.sdc) $(FLOW_ROOT)/runs/outline.txt \
                   $(addprefix $(FLOW_ROOT)/flow/, \
                   plan.tcl outline.tcl pins.tcl scan_swap.tcl floorplan_post.tcl macros.tcl pdn.tcl)
GPL_INPUTS       = $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/port_flops.tcl
PLACE_INPUTS     = $(FLOW_ROOT)/flow/place_report.tcl $(FLOW_ROOT)/flow/fanout_tree.tcl \
                   $(FLOW_ROOT)/flow/place_repair.tcl
CTS_INPUTS       = $(FLOW_ROOT)/flow/cts_pre.tcl $(FLOW_ROOT)/flow/cts_post.tcl \
                   $(FLOW_ROOT)/flow/clock_root.tcl $(FLOW_ROOT)/flow/clock_balance.tcl \
                   $(FLOW_ROOT)/flow/scan_reorder.tcl

# config.mk is arranged by stage. The stages through placement read the
# sections above the clock tree's, and each later stage its own section, so
# a setting reruns only the stages from its own on.
flow_section = $(shell sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(FLOW_ROOT)/flow/config.mk | sha256sum | cut -c1-16)

PLACE_SETTINGS  := $(shell sed '/^\# Clock tree/,$$d' $(FLOW_ROOT)/flow/config.mk | sha256sum | cut -c1-16)
CTS_SETTINGS    := $(call flow_section,Clock tree,Routing)
GRT_SETTINGS    := $(call flow_section,Routing,Detailed routing)
ROUTE_SETTINGS  := $(call flow_section,Detailed routing,Post-route ECO)
ECO_SETTINGS    := $(call flow_section,Post-route ECO,Final views)
FINAL_SETTINGS  := $(call flow_section,Final views,END)

SYNTH_KEY     := $(call flow_key,$(FLOW_DONT_USE) $(SYNTH_SETTINGS),$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call flow_key,$(SYNTH_KEY) $(PLACE_SETTINGS),$(FLOORPLAN_INPUTS))
GPL_KEY       := $(call flow_key,$(FLOORPLAN_KEY),$(GPL_INPUTS))
PLACE_KEY     := $(call flow_key,$(GPL_KEY),$(PLACE_INPUTS))
CTS_KEY       := $(call flow_key,$(PLACE_KEY) $(CTS_SETTINGS),$(CTS_INPUTS))
GRT_KEY       := $(call flow_key,$(CTS_KEY) $(GRT_SETTINGS),$(FLOW_ROOT)/flow/fastroute.tcl \
                   $(FLOW_ROOT)/flow/global_route.tcl $(FLOW_ROOT)/flow/grt_repair.tcl \
                   $(FLOW_ROOT)/flow/grt_hold.tcl $(FLOW_ROOT)/flow/grt_crossing.tcl)
ROUTE_KEY     := $(call flow_key,$(GRT_KEY) $(ROUTE_SETTINGS) $(ROUTE_CORES),)
ECO_KEY       := $(call flow_key,$(ROUTE_KEY) $(ECO_SETTINGS),$(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_route.tcl)
FINAL_KEY     := $(call flow_key,$(ECO_KEY) $(FINAL_SETTINGS),)

POST_ROUTE_ECO := $(shell sed -n 's/^export SQS_POST_ROUTE_ECO *= *//p' $(FLOW_ROOT)/flow/config.mk)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan gpl place cts grt route eco final synth-units

synth:     $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
gpl:       $(FLOW_STAMPS)/gpl.$(GPL_KEY)
place:     $(FLOW_STAMPS)/place.$(PLACE_KEY)
cts:       $(FLOW_STAMPS)/cts.$(CTS_KEY)
grt:       $(FLOW_STAMPS)/grt.$(GRT_KEY)
route:     $(FLOW_STAMPS)/route.$(ROUTE_KEY)
eco:       $(FLOW_STAMPS)/eco.$(ECO_KEY)
final:     $(FLOW_STAMPS)/final.$(FINAL_KEY)

# Synthesis
$(FLOW_STAMPS)/synth.$(SYNTH_KEY):
	@mkdir -p $(FLOW_STAMPS)
	rm -f $(FLOW_STAMPS)/synth.* $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Outline, pins, scan flops, macros, taps and power grid
$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(FLOW_STAMPS)/floorplan.*
	cp $(FLOW_ROOT)/constraints/sqs_flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	SQS_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb SQS_OUTLINE=$(FLOW_WORK)/outline.mk \
	  SQS_FROZEN_OUTLINE=$(FLOW_ROOT)/runs/outline.txt \
	  $(OPENROAD_RUN) $(FLOW_ROOT)/flow/outline.tcl
	$(ORFS) do-floorplan
	touch $@

# Global placement and scan stitching
$(FLOW_STAMPS)/gpl.$(GPL_KEY): | $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(FLOW_STAMPS)/gpl.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair and detailed placement
$(FLOW_STAMPS)/place.$(PLACE_KEY): | $(FLOW_STAMPS)/gpl.$(GPL_KEY)
	rm -f $(FLOW_STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock trees and timing repair against the built trees
$(FLOW_STAMPS)/cts.$(CTS_KEY): | $(FLOW_STAMPS)/place.$(PLACE_KEY)
	rm -f $(FLOW_STAMPS)/cts.*
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# Global route and antenna repair, slew and capacitance repair on the
# routed lengths and a second global route, then hold repair on that route,
# and hold between clk and clk_csr in each mode.
# The ORFS run target tees the log, so each step is judged by the database
# that it writes.
$(FLOW_STAMPS)/grt.$(GRT_KEY): | $(FLOW_STAMPS)/cts.$(CTS_KEY)
	rm -f $(FLOW_STAMPS)/grt.*
	rm -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/route.guide
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(FLOW_RESULTS)/5_1_grt.odb
	mv $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_first.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	test -f $(FLOW_RESULTS)/5_1_grt.odb
	mv $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_repaired.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold
	test -f $(FLOW_RESULTS)/5_1_grt.odb
	for mode in func shift capture bist; do \
	  SQS_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_crossing.tcl \
	    RUN_LOG_NAME_STEM=5_1_grt_crossing_$$mode || exit 1; \
	  grep -q "buffers inserted in $$mode" $(FLOW_REPORTS)/5_1_grt_crossing_$$mode.rpt || exit 1; \
	done
	touch $@

# Detailed route. Its database is kept as 5_2_drt.odb, because the ECO
# stage writes the name that the filler stage reads.
$(FLOW_STAMPS)/route.$(ROUTE_KEY): | $(FLOW_STAMPS)/grt.$(GRT_KEY)
	$(FLOW_ROOT)/flow/route_memory.sh $(ROUTE_MEMORY_GIB)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_RESULTS)/5_2_drt.odb
	mkdir -p $(FLOW_REPORTS)
	/usr/bin/time -v -o $(FLOW_REPORTS)/5_2_route_memory.txt \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_drt.odb
	touch $@

# Post-route ECO, when config.mk turns it on, and filler cells
$(FLOW_STAMPS)/eco.$(ECO_KEY): | $(FLOW_STAMPS)/route.$(ROUTE_KEY)
	rm -f $(FLOW_STAMPS)/eco.* $(FLOW_RESULTS)/5_2_route.odb
ifeq ($(POST_ROUTE_ECO),1)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	test -f $(FLOW_RESULTS)/5_2_route.odb
else
	cp $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_RESULTS)/5_2_route.odb
endif
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, netlist, parasitics and GDS
$(FLOW_STAMPS)/final.$(FINAL_KEY): | $(FLOW_STAMPS)/eco.$(ECO_KEY)
	rm -f $(FLOW_STAMPS)/final.*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# Routed ECO of run mend-384a, outside make signoff and CI. It changes the
# detailed route of commit 9b91859 ('make route' at that commit) by
# flow/eco_mend.tcl and checks it against the checkout's RTL, so it runs at
# commits 89107b0 to 4ba64ff, whose RTL it matches. The current layout does
# not use it. eco-mend-route takes up a detailed route that ran out of
# attempts.
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/sqs/base

.PHONY: eco-mend eco-mend-route
eco-mend: synth
	test -f $(FLOW_RESULTS)/5_2_drt.odb
	rm -f $(FLOW_RESULTS)/5_3_eco_mend_placed.odb $(FLOW_LOGS)/5_3_eco_mend_route_*.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=5_3_eco_mend
	test -f $(FLOW_RESULTS)/5_3_eco_mend_placed.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-mend-route

eco-mend-route:
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/6_final.*
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_mend_route.tcl RUN_LOG_NAME_STEM=5_3_eco_mend_route
	test -f $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Cell count by unit, from a hierarchical synthesis of the same RTL
synth-units:
	$(ORFS) FLOW_VARIANT=units SYNTH_SCRIPT=$(FLOW_ROOT)/flow/synth_units.tcl \
	  do-yosys-canonicalize do-yosys
	@grep -A3 -E '^=== |design hierarchy' $(FLOW_WORK)/reports/asap7/sqs/units/synth_units.txt

# Floorplan and scan targets on the legalized database. Global placement
# leaves cells straddling the keep-outs, so the check runs after detailed
# placement, which takes a few minutes more.
FLOW_CHECKED_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: floorplan-check
floorplan-check: place
	SQS_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb SQS_PLACED_ODB=$(FLOW_CHECKED_ODB) \
	  SQS_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Phase tolerance between clk and clk_csr in every mode's constraints
.PHONY: clock-phase-check
clock-phase-check: synth
	SQS_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v sta -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_clock_phase.tcl

# Setup slack of the legalized database in the at-speed modes
.PHONY: placed-timing-check
placed-timing-check: place
	SQS_ODB=$(FLOW_CHECKED_ODB) $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_placed_timing.tcl
