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

# Cells before repair, by name and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Congestion is accepted here as in the routing stage. The incremental mode
# keeps track of every net that the repairs change, and the global router
# removes the wires of the nets it reroutes at its end.
grt::set_allow_congestion [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)}]
global_route -start_incremental

# Slew and capacitance on the extracted routes, then hold, then setup by
# sizing and pin swaps only. On a routed design the resizer builds net trees
# from the stored route guides, and the buffer and unbuffer moves of setup
# repair stopped on a guide that misses a pin (RSZ-0074).
repair_design_helper
repair_timing_helper -hold -max_buffer_percent 10
repair_timing_helper -setup -max_passes $::env(SQS_ECO_SETUP_PASSES) \
  -sequence sizeup,swap

# Only inserted and resized cells are legalized. A legalizer that moves
# routed neighbours leaves their pins under other nets' wires, and the router
# then stops with no access point on them (DRT-1231).
set locked  {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
  [expr {[llength [$block getInsts]] - [dict size $before]}]]
puts $channel [format "%-24s %8d" "cells resized" $resized]
puts $channel [format "%-24s %8d" "nets to reroute" $unrouted]
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb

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

# The router can still stop on a pin without an access point on a net that
# no repair touched (DRT-1231). It then runs again in a new process, with the
# wires of every net on that pin's cell removed as well, so that those nets
# are routed again from their guides.
set route_script [join [list \
  {source $::env(SCRIPTS_DIR)/load.tcl} \
  {load_design 5_3_eco_placed.odb 5_1_grt.sdc} \
  {set block [ord::get_db_block]} \
  {foreach name $::sqs_cleared_nets { set wire [[$block findNet $name] getWire]; if {$wire ne "NULL"} { odb::dbWire_destroy $wire } }} \
  "log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt\
    -output_maze $::env(RESULTS_DIR)/eco_maze.log $drt_args -verbose 1" \
  {if {![design_is_routed -verbose]} { error "eco: design has unrouted nets after detailed route" }} \
  "check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log" \
  {global_connect} \
  {orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb}] "\n"]

set cleared {}
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set log    $::env(LOG_DIR)/5_3_eco_route_$attempt.log
  set script $::env(OBJECTS_DIR)/5_3_eco_route_$attempt.tcl
  set channel [open $script w]
  puts $channel "set ::sqs_cleared_nets [list $cleared]\n$route_script"
  close $channel
  set status [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit $script > $log 2>@1} message]
  if {!$status} {
    puts "eco: detailed route done in attempt $attempt, [llength $cleared] nets cleared"
    break
  }
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {![llength $pins] || $attempt == $attempts} {
    error "eco: detailed route failed in attempt $attempt (log $log): $message"
  }
  foreach {match pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $cleared} {
        lappend cleared [$net getName]
      }
    }
    puts "eco: attempt $attempt stopped on $pin without an access point"
  }
}

# ------------------------------------------------------------------------------
# Timing after the reroute
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/5_3_eco.spef
set timing_commands [join [list \
  "source $::env(SCRIPTS_DIR)/load.tcl" \
  "load_design 5_2_route.odb 5_1_grt.sdc" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
  "write_spef $spef" \
  "set_propagated_clock \[all_clocks\]" \
  "read_spef $spef" \
  "set channel \[open $report a\]" \
  "puts \$channel {}" \
  "puts \$channel {After repair and reroute}" \
  "close \$channel" \
  "report_worst_slack -max >> $report" \
  "report_tns >> $report" \
  "report_worst_slack -min >> $report" \
  "report_tns -min >> $report" \
  "report_check_types -max_slew -max_capacitance -violators >> $report" \
  "report_checks -path_delay max -digits 1 >> $report" \
  "report_checks -path_delay min -digits 1 >> $report"] "\n"]
set script $::env(OBJECTS_DIR)/5_3_eco_timing.tcl
set channel [open $script w]
puts $channel $timing_commands
close $channel
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
  >@ stdout 2>@ stderr
file delete $::env(DESIGN_NAME).totCap
