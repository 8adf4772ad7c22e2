# ------------------------------------------------------------------------------
# eco.tcl
# Post-route timing repair and incremental reroute
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set report $::env(REPORTS_DIR)/5_3_eco.rpt
file delete $report

# Slack summary
proc report_slack { report title } {
  set channel [open $report a]
  puts $channel "\n$title"
  close $channel
  report_worst_slack -max >> $report
  report_tns              >> $report
  report_worst_slack -min >> $report
  report_tns -min         >> $report
}

# ------------------------------------------------------------------------------
# Timing on the extracted routes
# ------------------------------------------------------------------------------

# OpenRCX rewrites the wires it extracts and drops their patches, after which
# the detailed router stops on the broken nets (DRT-0206). The routed
# database is therefore extracted in a separate process, and this one only
# after its result has been written.
set spef $::env(OBJECTS_DIR)/5_3_eco_before.spef
set extract_commands [join [list \
  "source $::env(SCRIPTS_DIR)/load.tcl" \
  "load_design 5_2_drt.odb 5_1_grt.sdc" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
  "write_spef $spef"] "\n"]
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  << $extract_commands >@ stdout 2>@ stderr
file delete $::env(DESIGN_NAME).totCap

load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

report_slack $report "Before repair"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set instances [llength [$block getInsts]]

# The resizer routes the nets it changes on its own. Congestion is accepted
# there as in the routing stage.
grt::set_allow_congestion [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)}]

# Setup is repaired by sizing and pin swaps only. On a routed design the
# resizer builds net trees from the stored route guides, and the buffer and
# unbuffer moves stopped on a guide that misses a pin (RSZ-0074).
repair_timing_helper -hold -max_buffer_percent 10
repair_timing_helper -setup -max_passes $::env(SQS_ECO_SETUP_PASSES) \
  -sequence sizeup,swap

# The global router removes the wires of the nets it reroutes, so that the
# detailed router works on those nets only.
global_route -start_incremental
detailed_placement -incremental
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
check_placement -verbose

# Inserted cells and nets left to the detailed router
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set channel [open $report a]
puts $channel [format "%-24s %8d" "instances inserted" \
  [expr {[llength [$block getInsts]] - $instances}]]
puts $channel [format "%-24s %8d" "nets to reroute" $unrouted]
close $channel

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------

# Arguments as in the stock detailed route stage, but with a pass count of
# its own. The routed database still holds the main route's violations, and
# each further pass would search and repair all of them again.
set drt_args ""
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args SQS_ECO_ROUTE_END_ITERATION -droute_end_iter 1

log_cmd detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  {*}$drt_args -verbose 1

if {![design_is_routed -verbose]} {
  error "eco: design has unrouted nets after detailed route"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The filler stage reads the routed database under its stock name
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ------------------------------------------------------------------------------
# Timing after the reroute
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $::env(RESULTS_DIR)/5_3_eco.spef

report_slack $report "After repair and reroute"
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
