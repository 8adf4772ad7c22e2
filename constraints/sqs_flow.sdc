# ------------------------------------------------------------------------------
# sqs_flow.sdc
# Implementation constraints with the test-mode nets free
# ------------------------------------------------------------------------------

# Functional clocks with scan enable and the test mode left free, so that the
# flow repairs hold on the shift paths as well as the functional ones.

set sqs_period(clk)  1111.0
set sqs_period(tck)  40000.0
set sqs_csr_divide   2

# ORFS reads a copy of this file from its results folder, so the flow passes
# the constraints folder by name.
if {[info exists ::env(SQS_CONSTRAINTS)]} {
  set sqs_constraints $::env(SQS_CONSTRAINTS)
} else {
  set sqs_constraints [file dirname [file normalize [info script]]]
}

source [file join $sqs_constraints sqs_clocks.sdc]
source [file join $sqs_constraints sqs_ports.sdc]

# ------------------------------------------------------------------------------
# Test-mode nets
# ------------------------------------------------------------------------------

# With the test mode free, the gated scan enable carries the TAP mode register
# to the SE pins of the register-interface flops. The mode is static while
# clk_csr runs, so the path is bounded like the other TAP crossings.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_csr] $sqs_period(clk)
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_csr]

# scan_en is held at 0 in func, capture and bist and at 1 in shift, so no
# mode times a change of it. The tester changes it on the 100 MHz shift
# clock, so its paths to the SE pins of the flops and clock gates get one
# shift period for setup, in whole periods of the capturing clock, with hold
# on the launch edge. The scan inputs keep a single cycle, because func,
# capture and bist time them at the core period. The exception is safe
# because each mode's own constraints hold scan_en by case analysis and
# report no path from it, and sign-off times every mode with those.
set sqs_shift_period 10000.0
foreach clock {clk clk_csr} {
  set cycles [expr {int($sqs_shift_period / $sqs_period($clock))}]
  set_multicycle_path -setup -end $cycles -from [get_ports scan_en] -to [get_clocks $clock]
  set_multicycle_path -hold -end [expr {$cycles - 1}] -from [get_ports scan_en] -to [get_clocks $clock]
}
