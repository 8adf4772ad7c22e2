# ------------------------------------------------------------------------------
# check_clock_phase.tcl
# Phase tolerance between clk and clk_csr in every mode
# ------------------------------------------------------------------------------

# Run by sta -no_init -exit. SQS_NETLIST names the synthesized netlist
# (the flow's 1_2_yosys.v by default). Integration section 3.1 allows the
# clk_csr edges to lie up to 30 ps before or after their clk edges at the
# block pins. Each mode must time the paths between the two clocks with that
# tolerance on top of the capturing clock's own uncertainty, for setup and
# for hold, in both directions. A mode whose report shows no such path, or
# an uncertainty below that sum, fails, and so does an unreadable file.

set root      [file normalize [file join [file dirname [info script]] ..]]
set netlist   [expr {[info exists ::env(SQS_NETLIST)] ? $::env(SQS_NETLIST) : "$root/build/flow/results/asap7/sqs/base/1_2_yosys.v"}]
set modes     {func shift capture bist}
set tolerance 30.0
set hold_base 8.0

proc give_up {message} {
  puts "check_clock_phase: FAIL $message"
  exit 1
}

# Setup uncertainty of a clock, three percent of its period rounded up to
# 0.1 ps, as the specification sets it
proc setup_base {period} {
  return [expr {ceil(3.0 * $period / 10.0) / 10.0}]
}

# ------------------------------------------------------------------------------
# One run per mode
# ------------------------------------------------------------------------------

if {![info exists ::env(SQS_MODE)]} {
  if {![file exists $netlist]} {
    give_up "missing netlist $netlist"
  }
  set missed {}
  foreach mode $modes {
    set ::env(SQS_MODE) $mode
    set status [catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[string match "check_clock_phase:*" $line]} {
        puts $line
      }
    }
    if {$status || ![regexp "check_clock_phase: $mode PASS" $output]} {
      lappend missed $mode
    }
  }
  unset ::env(SQS_MODE)
  if {[llength $missed]} {
    puts "check_clock_phase: FAIL in [join $missed {, }]"
    exit 1
  }
  puts "check_clock_phase: PASS in every mode"
  exit 0
}
set mode $::env(SQS_MODE)

# ------------------------------------------------------------------------------
# Libraries, netlist and constraints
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

if {[catch {read_verilog $netlist} message]} {
  give_up "cannot read $netlist ($message)"
}
if {[catch {link_design sqs} message]} {
  give_up "cannot link sqs ($message)"
}
if {[catch {read_sdc $root/constraints/sqs_$mode.sdc} message]} {
  give_up "cannot read the $mode constraints ($message)"
}

# ------------------------------------------------------------------------------
# Uncertainty on the worst path of each direction and check
# ------------------------------------------------------------------------------

# A generated clock's period is known once timing has been updated
report_checks -path_delay max -group_path_count 1 > /dev/null
set period(clk)     [get_property [get_clocks clk] period]
set period(clk_csr) [get_property [get_clocks clk_csr] period]
if {!($period(clk) > 0.0 && $period(clk_csr) > 0.0)} {
  give_up "$mode: no period for clk or clk_csr"
}

set failed 0
foreach {from to} {clk clk_csr clk_csr clk} {
  foreach {check delay base} [list setup max [setup_base $period($to)] hold min $hold_base] {
    set want [expr {$base + $tolerance}]
    sta::redirect_string_begin
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -digits 2
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-)?clock uncertainty\s*$} $report -> value]} {
      puts "check_clock_phase: $mode $check $from to $to: no path or no uncertainty line"
      incr failed
      continue
    }
    set value [expr {abs($value)}]
    set ok [expr {$value >= $want - 0.005}]
    puts [format "check_clock_phase: %s %s %s to %s: uncertainty %.2f ps, needs %.2f ps %s" \
            $mode $check $from $to $value $want [expr {$ok ? "" : "(miss)"}]]
    if {!$ok} {
      incr failed
    }
  }
}

if {$failed} {
  puts "check_clock_phase: $mode FAIL ($failed of 4 checks)"
  exit 1
}
puts "check_clock_phase: $mode PASS"
