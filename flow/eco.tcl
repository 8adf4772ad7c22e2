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

source [file join [file dirname [info script]] eco_route.tcl]
eco_detailed_route 5_3_eco_placed.odb 5_3_eco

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
