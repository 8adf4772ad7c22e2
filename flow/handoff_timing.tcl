# ------------------------------------------------------------------------------
# handoff_timing.tcl
# Liberty view and port timing of one mode and corner
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit, once per mode and corner for each step,
# because a second corner in the same session gives the fast view the slow
# delays. SQS_ODB names the database, SQS_SPEF its parasitics, SQS_MODE and
# SQS_CORNER the view and SQS_PORTS the block's port timing. SQS_STEP is
# ports, which writes the port timing, or liberty, which reads it and writes
# the view to SQS_LIB.

set root      [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc give_up {message} {
  puts "handoff_timing: FAIL $message"
  exit 1
}

foreach name {SQS_ODB SQS_SPEF SQS_MODE SQS_CORNER SQS_PORTS SQS_STEP} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set odb    $::env(SQS_ODB)
set spef   $::env(SQS_SPEF)
set mode   $::env(SQS_MODE)
set corner $::env(SQS_CORNER)
set step   $::env(SQS_STEP)
if {$corner ni {slow fast}} {
  give_up "SQS_CORNER must be slow or fast"
}
if {$step ni {ports liberty}} {
  give_up "SQS_STEP must be ports or liberty"
}
if {$step eq "liberty" && ![info exists ::env(SQS_LIB)]} {
  give_up "SQS_LIB is not set"
}
set sdc "$root/constraints/sqs_$mode.sdc"
if {![file exists $sdc]} {
  give_up "no constraints for mode $mode ($sdc)"
}
set started [clock seconds]

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------

# The kit's libraries warn of timing groups on output pins, thousands of
# lines that say nothing about this design.
suppress_message STA 1212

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
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef ($message)"
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

# The view is characterized from its pins. The constraints' driving cell is
# replaced by the slew that it gives at each input in the block, so that a
# top level adds the delay of its own driver once. The writer sets the port
# delays, loads and derates aside.
if {$step eq "liberty"} {
  set slews {}
  set handle [open $::env(SQS_PORTS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^slew\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name rise_max fall_max rise_min fall_min]} {
      dict set slews $name [list $rise_max $fall_max $rise_min $fall_min]
    }
  }
  close $handle

  proc set_driving_cell {args} {}
  if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc ($message)"
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $slews $name]} {
      give_up "no slew for $name in [file tail $::env(SQS_PORTS)]"
    }
    lassign [dict get $slews $name] rise_max fall_max rise_min fall_min
    set_input_transition -rise -max $rise_max $port
    set_input_transition -fall -max $fall_max $port
    set_input_transition -rise -min $rise_min $port
    set_input_transition -fall -min $fall_min $port
  }
  set_propagated_clock [all_clocks]

  if {[catch {write_timing_model -library_name sqs_${mode}_$corner -cell_name sqs $::env(SQS_LIB)} message]} {
    give_up "write_timing_model failed ($message)"
  }
  puts "handoff_timing: $mode $corner view written to [file tail $::env(SQS_LIB)] in\
    [expr {[clock seconds] - $started}] s"
  exit 0
}

# ------------------------------------------------------------------------------
# Block constraints
# ------------------------------------------------------------------------------

# The tree is built, so the port budgets count from the mean clock arrival
# at the registers, as at sign-off.
set clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "cannot read $sdc ($message)"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------

set ports [concat [all_inputs -no_clocks] [all_outputs]]

# Worst setup slack of the paths from an input or to an output, and the
# clock of its budget. The slack property of a port that starts no
# constrained path is the negated input delay, so paths are asked for.
proc port_timing {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set side startpoint_clock
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set side endpoint_clock
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {none none}
  }
  set clock [get_property $worst $side]
  return [list [format %.1f [get_property $worst slack]] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
}

foreach port $ports {
  lassign [port_timing $port] slack clock
  set derated([get_full_name $port]) $slack
}

# The view leaves the derates out, so the figures that it is held to are
# taken without them as well.
unset_timing_derate
foreach port $ports {
  lassign [port_timing $port] slack clock
  set nominal([get_full_name $port]) $slack
  set budget([get_full_name $port]) $clock
}

# Latency of each reference register that the port budgets count from
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency] || abs($latency) > 1e20} {
    give_up "no arrival at the $clock reference pin $label"
  }
  lappend references [list $clock $label $latency]
}
if {![llength $references]} {
  give_up "the constraints of $mode name no reference register"
}

# ------------------------------------------------------------------------------
# Port timing file
# ------------------------------------------------------------------------------

set file [open $::env(SQS_PORTS) w]
puts $file "# Generated by flow/handoff_timing.tcl from [file normalize $odb] and [file tail $spef]; do not edit."
puts $file "# Mode $mode, $corner corner, times in ps. Port slack is given without derates (nominal, as in"
puts $file "# the Liberty view) and with the derates of the mode's constraints (derated)."
puts $file ""
puts $file [format "%-10s  %-8s  %-50s  %s" "# kind" clock "reference pin" latency]
foreach reference $references {
  lassign $reference clock label latency
  puts $file [format "%-10s  %-8s  %-50s  %.1f" reference $clock $label $latency]
}
puts $file ""
puts $file [format "%-10s  %-18s  %9s  %9s  %9s  %9s" "# kind" port "rise max" "fall max" "rise min" "fall min"]
foreach port [all_inputs] {
  set values [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    format %.2f [get_property $port $property]
  }]
  puts $file [format "%-10s  %-18s  %9s  %9s  %9s  %9s" slew [get_full_name $port] {*}$values]
}
puts $file ""
puts $file [format "%-10s  %-18s  %-9s  %-8s  %9s  %9s" "# kind" port direction clock nominal derated]
foreach port $ports {
  set name [get_full_name $port]
  puts $file [format "%-10s  %-18s  %-9s  %-8s  %9s  %9s" port $name [get_property $port direction] \
    $budget($name) $nominal($name) $derated($name)]
}
close $file

puts "handoff_timing: $mode $corner port timing written to [file tail $::env(SQS_PORTS)] in\
  [expr {[clock seconds] - $started}] s"
