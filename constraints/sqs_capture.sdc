# ------------------------------------------------------------------------------
# sqs_capture.sdc
# Scan capture mode timing constraints
# ------------------------------------------------------------------------------

set sqs_period(clk)  1111.0
set sqs_period(tck)  40000.0
set sqs_csr_divide   2

set sqs_constraints [file dirname [file normalize [info script]]]
source [file join $sqs_constraints sqs_clocks.sdc]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Capture mode: scan enable low, and the TAP mode register at 1 (scan),
# so bit 0 is set and its inverted output is low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [sqs_mode_register_pin 0]
set_case_analysis 1 [sqs_mode_register_pin 1]

source [file join $sqs_constraints sqs_ports.sdc]
