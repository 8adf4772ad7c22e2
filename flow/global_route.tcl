# ------------------------------------------------------------------------------
# global_route.tcl
# Global route stage that records overflow instead of stopping
# ------------------------------------------------------------------------------

# The stock stage ends with an incremental route after power recovery, which
# is called without -allow_congestion and stops the stage (GRT-0116) while
# the route still overflows, after the database is complete. This stage runs
# the same steps up to that point and writes the database and guides, so
# that detailed routing can start from it. Timing repair at this stage is
# left out, as SKIP_INCREMENTAL_REPAIR says.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# ------------------------------------------------------------------------------
# Timing on the global route, then antennas
# ------------------------------------------------------------------------------

# Estimated after antenna repair, the parasitics stopped with EST-0005
# (run global_route first), so they are estimated ahead of it.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report $::env(REPORTS_DIR)/5_global_route.rpt
report_tns                 >  $report
report_wns                 >> $report
report_worst_slack -max    >> $report
report_worst_slack -min    >> $report

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
