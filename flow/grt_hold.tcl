# ------------------------------------------------------------------------------
# grt_hold.tcl
# Hold repair on the global route's parasitics
# ------------------------------------------------------------------------------

# The tree stage repairs hold on placement parasitics, and its constraints
# pick the register that the port budgets count from before the branch
# delays go in. After the global route the clk tree arrives well after the
# clk_csr tree, and the port registers after the mean, which the routed
# sign-off reads as hold misses on the bridge and the input ports. This
# step therefore runs in a process of its own, which reads the constraints
# only after the global route's parasitics, so that they pick the reference
# register from the arrivals that the route will give.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $::env(SQS_SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/5_1_grt_hold.rpt
set channel [open $report w]
puts $channel "Before hold repair"
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min         >> $report

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

grt::set_allow_congestion [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)}]
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

set channel [open $report a]
puts $channel "\nAfter hold repair"
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min         >> $report

set report $::env(REPORTS_DIR)/5_global_route.rpt
report_tns              >  $report
report_wns              >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
