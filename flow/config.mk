# ------------------------------------------------------------------------------
# config.mk
# ORFS settings for the flat sqs block
# ------------------------------------------------------------------------------

SQS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SQS_FLOW := $(SQS_ROOT)/flow
SQS_KIT   = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = sqs
export DESIGN_NICKNAME = sqs
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Design sources and macros
# ------------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(SQS_ROOT)/rtl/*.sv))
export SDC_FILE       = $(SQS_ROOT)/constraints/sqs_flow.sdc

# ORFS unsets SDC_FILE before the tree stage, which must read the SDC again
export SQS_SDC       := $(SQS_ROOT)/constraints/sqs_flow.sdc

SQS_MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28

export ADDITIONAL_LEFS = $(foreach m,$(SQS_MACROS),$(SQS_KIT)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SQS_MACROS),$(SQS_KIT)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The first Vt named gives the flops, ties and clock buffers. The stock adder
# map (FAx1, HAxp5) and the yosys abc pass are left out, so that ABC maps the
# adders with the rest of the logic for delay.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export CORNER         = WC

# Sign-off pairs each flop with its RTL register by name. FSM extraction is
# left out because it recoded the bridge state u_csr.op_q one-hot under the
# old name, and synth_registers.tcl stops the merging of registers that the
# RTL holds twice.
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(SQS_FLOW)/synth_registers.tcl

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from outline.tcl, which sizes the outline from
# the synthesized netlist.
-include $(WORK_HOME)/outline.mk

export FOOTPRINT_TCL       = $(SQS_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SQS_FLOW)/floorplan_post.tcl
export SQS_SCAN_ENABLE     = scan_en_int
export SQS_SCAN_MODE       = scan_mode
export MACRO_PLACEMENT_TCL = $(SQS_FLOW)/macros.tcl
export PDN_TCL             = $(SQS_FLOW)/pdn.tcl

# Keep-out around every macro, in rows cut by the tap step and in the grid
export MACRO_PLACE_HALO  = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY                  = 0.60

# Timing-driven placement keeps its net weights but not its own buffering.
# Kept, those buffers raised the target density to 0.86, and the placed
# frozen netlist overflowed global routing by 153,717 edges against 54,445
# without them, for a worst slack of -599 ps against -1,198 ps.
export GPL_KEEP_OVERFLOW              = 0
export POST_GLOBAL_PLACE_TCL          = $(SQS_FLOW)/scan_stitch.tcl
export SQS_SCAN_CHAINS                = 16
export SQS_CHAIN_FILE                 = $(WORK_HOME)/sqs_scan_chains.txt
export POST_DETAIL_PLACE_TCL          = $(SQS_FLOW)/place_report.tcl

# The stock repair buffers a long high-fanout net in series, which put up to
# 41 buffers on one strobe path. Trees are built first (flow/fanout_tree.tcl),
# and the worst paths are sized before legalization (flow/place_repair.tcl).
export PRE_RESIZE_TCL                 = $(SQS_FLOW)/fanout_tree.tcl
export POST_RESIZE_TCL                = $(SQS_FLOW)/place_repair.tcl
export SQS_PLACE_REPAIR_PASSES        = 6000
export SQS_PLACE_REPAIR_ROUNDS        = 4

# The stock metrics took about twenty minutes of the placement stages
export SKIP_REPORT_METRICS            = 1

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# In ps. Flat sign-off reads fast-corner hold a few ps worse than the flow.
export HOLD_SLACK_MARGIN = 15

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT buffers keep the insertion delay from the south-centre root to the far
# corners low. The port budgets follow the built tree, so timing is repaired
# in cts_post.tcl after the constraints are read again. The keep-alive times,
# write buffer and output FIFO sit behind clock gates. The tree builder's
# delay buffers come out in clock_root.tcl, and clock_balance.tcl delays each
# branch against the measured arrivals instead.
# The tree's nets get no non-default rule. Global route of the congested
# frozen netlist dropped the rule from 191 clock nets one at a time, and
# restarted its congestion iterations after each round of drops, so that it
# had not ended after an hour.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list BUFx12f_ASAP7_75t_SL -distance_between_buffers 60 \
                                -sink_clustering_size 24 -sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1

# Setup repair works on the worst path alone and stops when it no longer
# improves. The misses come from the arbiter's pick loop, whose logic depth
# repair cannot remove: with a tenth of the endpoints included, the stage ran
# for over an hour, and its worst slack stopped at -435.7 ps after about 300
# iterations while the rest went on the total.
export TNS_END_PERCENT = 0

# On the placement without kept timing-driven buffering the worst path went
# from -1,718 ps to -696 ps in the first 570 passes (about 16 minutes), and
# then gained 135 ps in the next 990 passes (80 minutes) before it was
# stopped, so the passes are bounded.
export SQS_SETUP_REPAIR_PASSES = 600

# The last-gasp phase ran for over 20 minutes with the worst slack held at
# -408.5 ps, working only on the total.
export SKIP_LAST_GASP = 1
export PRE_CTS_TCL            = $(SQS_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SQS_FLOW)/cts_post.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(SQS_FLOW)/fastroute.tcl

# The congestion iterations are bounded so that a design that still
# overflows reaches the report in about half an hour instead of stopping.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# Setup is repaired after the tree, not again at global route, where the
# stock repair of this netlist's setup misses would take hours. Hold is
# repaired again on the global route by grt_hold.tcl.
export SKIP_INCREMENTAL_REPAIR = 1

# Slew and capacitance are repaired again on the global route. The margin,
# in percent of the limits, covers the routed slew of a net, which was 1.10
# to 1.46 times its global-route estimate (10th to 99th percentile of the
# pins over the limit in rowbus-384a).
export SQS_GRT_SLEW_MARGIN = 30

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# In ps, hold slack that grt_crossing.tcl leaves on the paths between clk
# and clk_csr at the fast corner. In mend-384a the clk leaves of the bridge
# arrived up to 32 ps later on the extracted parasitics than on the global
# route's, while the clk_csr leaves arrived 3 ps earlier.
export SQS_CROSSING_HOLD_MARGIN = 40

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Passes 0 to 2 of the detailed route rip up and route every net; from pass 3
# on the router reroutes only around the violations left, at the same cost
# up to pass 9, at twice the cost of a violation from pass 10, and it rips up
# every net again at pass 17. Whatever is left when the route ends stays in
# the layout as spacing faults and shorts, so the route runs to the end of
# the same-cost passes, pass 9. Antenna repair after the route gets one
# rerouting pass at most.
export DETAILED_ROUTE_END_ITERATION = 9
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# ------------------------------------------------------------------------------
# Post-route ECO
# ------------------------------------------------------------------------------

# Hold repair, then setup repair by sizing and pin swaps, on the extracted
# routed database, and a detailed route of the changed nets in one pass. The
# route is tried again, up to the attempts given, while the router stops on
# pins without an access point.
export SQS_POST_ROUTE_ECO          = 0
export SQS_ECO_SETUP_PASSES        = 100
export SQS_ECO_ROUTE_END_ITERATION = 1
export SQS_ECO_ROUTE_ATTEMPTS      = 10

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Static IR drop is judged at sign-off from the bumps, so the flow's own
# analysis, which stops on the mesh layers' missing resistance, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The register-file macros ship no layout
export GDS_ALLOW_EMPTY = fake.*
