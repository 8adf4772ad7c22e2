# ------------------------------------------------------------------------------
# eco_route.tcl
# Detailed route of an ECO's changed nets
# ------------------------------------------------------------------------------

# Sourced by the ECO scripts. eco_detailed_route routes the database
# $placed (in RESULTS_DIR) and writes 5_2_route.odb. STEM names its logs and
# reports.

# Nets on the cells of every pin that a router log names as having no access
# point, added to the list CLEARED
proc eco_clear_pins {block text cleared} {
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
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
    puts "eco: $pin has no access point, its cell's nets are routed again"
  }
  return $cleared
}

proc eco_detailed_route {placed stem} {
  set block [ord::get_db_block]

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
  # no change touched (DRT-1231), and on a database that the main route left
  # with many violations it does so on a few new pins in each pass. It then
  # runs again in a new process, with the wires of every net on those pins'
  # cells removed as well, so that those nets are routed again from their
  # guides.
  set route_script [join [list \
    {source $::env(SCRIPTS_DIR)/load.tcl} \
    "load_design $placed 5_1_grt.sdc" \
    {set block [ord::get_db_block]} \
    {foreach name $::sqs_cleared_nets { set wire [[$block findNet $name] getWire]; if {$wire ne "NULL"} { odb::dbWire_destroy $wire } }} \
    "log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt\
      -output_maze $::env(RESULTS_DIR)/${stem}_maze.log $drt_args -verbose 1" \
    {if {![design_is_routed -verbose]} { error "eco: design has unrouted nets after detailed route" }} \
    "check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log" \
    {global_connect} \
    {orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb}] "\n"]

  # Pins found by the attempts of an earlier run on the same database are
  # cleared from the start, and the attempts go on from its last one.
  set cleared {}
  set first   1
  foreach log [lsort -dictionary [glob -nocomplain $::env(LOG_DIR)/${stem}_route_*.log]] {
    set channel [open $log]
    set cleared [eco_clear_pins $block [read $channel] $cleared]
    close $channel
    incr first
  }
  set last [expr {$first + $::env(SQS_ECO_ROUTE_ATTEMPTS) - 1}]

  for {set attempt $first} {$attempt <= $last} {incr attempt} {
    set log    $::env(LOG_DIR)/${stem}_route_$attempt.log
    set script $::env(OBJECTS_DIR)/${stem}_route_$attempt.tcl
    set channel [open $script w]
    puts $channel "set ::sqs_cleared_nets [list $cleared]\n$route_script"
    close $channel
    set status [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
      -exit $script > $log 2>@1} message]
    if {!$status} {
      puts "eco: detailed route done in attempt $attempt, [llength $cleared] nets cleared"
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {does not have access point} $text] || $attempt == $last} {
      error "eco: detailed route failed in attempt $attempt (log $log): $message"
    }
    set cleared [eco_clear_pins $block $text $cleared]
  }
}
