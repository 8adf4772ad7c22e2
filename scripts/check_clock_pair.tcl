# ------------------------------------------------------------------------------
# check_clock_pair.tcl
# Setup and hold between clk and clk_csr
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit, once per corner. SQS_CORNER is slow or fast,
# SQS_ODB names the database (the final one by default) and SQS_SPEF its
# parasitics (the SPEF beside the database by default). Every mode is timed
# in a run of its own. The worst setup and hold slack of the paths from clk
# to clk_csr and from clk_csr to clk are printed, with the 30 ps phase
# tolerance of the constraints included, and the script exits non-zero on
# any negative slack, on a direction without a timed path, and on a file,
# library or report that cannot be read.

set root     [file normalize [file join [file dirname [info script]] ..]]
set results  "$root/build/flow/results/asap7/sqs/base"
set odb      [expr {[info exists ::env(SQS_ODB)] ? $::env(SQS_ODB) : "$results/6_final.odb"}]
set sdc_dir  [expr {[info exists ::env(SQS_SDC_DIR)] ? $::env(SQS_SDC_DIR) : "$root/constraints"}]
set modes    {func shift capture bist}

proc give_up {message} {
  puts "check_clock_pair: FAIL $message"
  exit 1
}

if {![info exists ::env(SQS_CORNER)] || $::env(SQS_CORNER) ni {slow fast}} {
  give_up "SQS_CORNER must be slow or fast"
}
set corner $::env(SQS_CORNER)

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
    set status [catch {exec openroad -no_init -no_splash -threads 2 -exit [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[regexp {^check_clock_pair:} $line]} {
        puts $line
      }
    }
    if {$status} {
      lappend missed $mode
    }
  }
  unset ::env(SQS_MODE)
  if {[llength $missed]} {
    puts "check_clock_pair: FAIL $corner corner in [join $missed {, }]"
    exit 1
  }
  puts "check_clock_pair: PASS $corner corner in every mode"
  exit 0
}
set mode $::env(SQS_MODE)
if {$mode ni $modes} {
  give_up "SQS_MODE $mode is not one of $modes"
}

# ------------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ------------------------------------------------------------------------------

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set list_name [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {[catch {exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk \
              WORK_HOME=$root/build/flow print-$list_name print-ADDITIONAL_LIBS} printed]} {
  give_up "cannot list the $corner Liberty files ($printed)"
}
set libraries {}
foreach line [split $printed "\n"] {
  if {[regexp {^(\w+): (.*)$} $line -> name files]} {
    dict set libraries $name $files
  }
}
if {![dict exists $libraries $list_name] || [llength [dict get $libraries ADDITIONAL_LIBS]] != 4} {
  give_up "the flow gave no $list_name or not four macro libraries"
}
foreach file [concat [dict get $libraries $list_name] [dict get $libraries ADDITIONAL_LIBS]] {
  if {[catch {read_liberty $file} message]} {
    give_up "cannot read $file ($message)"
  }
}
if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb ($message)"
}

set spef [expr {[info exists ::env(SQS_SPEF)] ? $::env(SQS_SPEF) : "[file rootname $odb].spef"}]
if {![file exists $spef]} {
  give_up "missing SPEF $spef"
}
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef ($message)"
}
if {[catch {read_sdc [file join $sdc_dir sqs_$mode.sdc]} message]} {
  give_up "cannot read the $mode constraints ($message)"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Paths between the two clocks
# ------------------------------------------------------------------------------

set failed 0
foreach {from to} {clk clk_csr clk_csr clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                 -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0]
    set missed [llength $paths]
    if {!$missed} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                   -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} {
      puts "check_clock_pair: FAIL $corner $mode $check $from to $to: no timed path"
      set failed 1
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack < 0.0 ? "FAIL" : "pass"}]
    if {$slack < 0.0} {
      set failed 1
    }
    puts [format "check_clock_pair: %-4s %-5s %-7s %-5s %-7s to %-7s %9.1f ps, %4d endpoints below 0, worst at %s" \
            $verdict $corner $mode $check $from $to $slack $missed $end]
  }
}
exit $failed
