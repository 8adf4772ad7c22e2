# ------------------------------------------------------------------------------
# grt_repair.tcl
# Slew and capacitance repair on the global route
# ------------------------------------------------------------------------------

# The placement's repair sees only estimated lengths. On the global route of
# ungated-384a, 2,145 pins were over the slew limit at SS, and the routed
# database of rowbus-384a had 6,486. This step repairs them on the global
# route's parasitics and routes the die again.
#
# It runs in a process of its own. Repaired in the session that routed,
# every buffer was followed by an incremental route of the congested die,
# and the repair of ungated-384a had not finished its first pass after 25
# minutes. Read from the database, the same repair took three minutes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_first.odb 5_1_grt.sdc

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators \
  > $::env(REPORTS_DIR)/5_1_grt_electrical_before.rpt
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SQS_GRT_SLEW_MARGIN) -cap_margin $::env(SQS_GRT_SLEW_MARGIN)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route of the repaired die
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators \
  > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt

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
