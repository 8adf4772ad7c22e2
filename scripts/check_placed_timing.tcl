# ------------------------------------------------------------------------------
# check_placed_timing.tcl
# Setup slack of the placed design in the at-speed modes
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit. SQS_ODB names the placed database (the
# flow's 3_place.odb by default). Each mode is timed at the slow corner with
# its own constraints, ideal clocks and parasitics estimated from placement,
# and must reach a worst slack of -56 ps, five percent of the clk period.
# Every miss is printed and the script exits non-zero, as it does when a
# file, a library or a report cannot be read.

set root      [file normalize [file join [file dirname [info script]] ..]]
set odb       [expr {[info exists ::env(SQS_ODB)] ? $::env(SQS_ODB) : "$root/build/flow/results/asap7/sqs/base/3_place.odb"}]
set modes     {func capture bist}
set min_slack -56.0

proc give_up {message} {
  puts "check_placed_timing: FAIL $message"
  exit 1
}

# ------------------------------------------------------------------------------
# One run per mode
# ------------------------------------------------------------------------------

if {![info exists ::env(SQS_MODE)]} {
  if {![file exists $odb]} {
    give_up "missing database $odb"
  }
  set missed {}
  foreach mode $modes {
    set ::env(SQS_MODE) $mode
    set status [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[string match "check_placed_timing:*" $line]} {
        puts $line
      }
    }
    if {$status || ![regexp "check_placed_timing: $mode PASS" $output]} {
      lappend missed $mode
    }
  }
  unset ::env(SQS_MODE)
  if {[llength $missed]} {
    puts "check_placed_timing: FAIL in [join $missed {, }]"
    exit 1
  }
  puts "check_placed_timing: PASS in every at-speed mode"
  exit 0
}
set mode $::env(SQS_MODE)

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {[catch {exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk \
              WORK_HOME=$root/build/flow print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS} printed]} {
  give_up "cannot list the slow Liberty files ($printed)"
}
set files {}
foreach line [split $printed "\n"] {
  if {[regexp {^(\w+): (.*)$} $line -> name list]} {
    lappend files {*}$list
  }
}
if {[llength $files] < 5} {
  give_up "the flow gave too few Liberty files"
}
foreach file $files {
  if {[catch {read_liberty $file} message]} {
    give_up "cannot read $file ($message)"
  }
}

if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb ($message)"
}
if {[catch {read_sdc $root/constraints/sqs_$mode.sdc} message]} {
  give_up "cannot read the $mode constraints ($message)"
}

source $flow_home/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# The commands give seconds, and the kit's Liberty works in ps
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e-6} {
  give_up "no setup slack in $mode"
}
set worst [expr {$worst * 1e12}]
set total [expr {$total * 1e12}]
set below [llength [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $min_slack]]
set verdict [expr {$worst >= $min_slack ? "PASS" : "FAIL"}]
puts [format "check_placed_timing: %s %s WNS %.1f ps, TNS %.1f ns, %d endpoints below %.0f ps, [file tail $odb], SS, estimated parasitics" \
        $mode $verdict $worst [expr {$total / 1000.0}] $below $min_slack]
