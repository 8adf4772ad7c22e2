# ------------------------------------------------------------------------------
# sqs_clocks.sdc
# Clocks, port drivers and loads for every mode
# ------------------------------------------------------------------------------

# Each mode file sets sqs_period(clk), sqs_period(tck) and sqs_csr_divide
# before sourcing this one. Times are in ps and capacitances in fF.

# Setup uncertainty is three percent of the period, rounded up to 0.1 ps
proc sqs_setup_margin {period} {
  return [expr {ceil(3.0 * $period / 10.0) / 10.0}]
}

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $sqs_period(clk) [get_ports clk]
set_clock_uncertainty -setup [sqs_setup_margin $sqs_period(clk)] [get_clocks clk]
set_clock_uncertainty -hold  8.0 [get_clocks clk]

# ------------------------------------------------------------------------------
# Register interface clock
# ------------------------------------------------------------------------------

# clk_csr is divided from clk outside the block and arrives in phase on its
# own port, so it is a generated clock and its paths to clk are timed.
create_generated_clock -name clk_csr -source [get_ports clk] \
  -divide_by $sqs_csr_divide [get_ports clk_csr]
set sqs_period(clk_csr) [expr {$sqs_csr_divide * $sqs_period(clk)}]
set_clock_uncertainty -setup [sqs_setup_margin $sqs_period(clk_csr)] [get_clocks clk_csr]
set_clock_uncertainty -hold  8.0 [get_clocks clk_csr]

# Phase tolerance at the block pins
# Chip integration keeps each clk_csr edge within 30 ps of its clk edge, in
# either direction, and no clock latency models that offset. The paths
# between the two clocks carry it on top of the capturing clock's margin.
set sqs_csr_phase 30.0
set_clock_uncertainty -setup [expr {[sqs_setup_margin $sqs_period(clk_csr)] + $sqs_csr_phase}] \
  -from [get_clocks clk] -to [get_clocks clk_csr]
set_clock_uncertainty -setup [expr {[sqs_setup_margin $sqs_period(clk)] + $sqs_csr_phase}] \
  -from [get_clocks clk_csr] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8.0 + $sqs_csr_phase}] -from [get_clocks clk] -to [get_clocks clk_csr]
set_clock_uncertainty -hold [expr {8.0 + $sqs_csr_phase}] -from [get_clocks clk_csr] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Test access port clock
# ------------------------------------------------------------------------------

create_clock -name tck -period $sqs_period(tck) [get_ports tck]
set_clock_uncertainty -setup [sqs_setup_margin $sqs_period(tck)] [get_clocks tck]
set_clock_uncertainty -hold  8.0 [get_clocks tck]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so their own delays are derated 10%
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Mode register pins
# ------------------------------------------------------------------------------

# The TAP mode register drives the test-mode decode. Its flops have only an
# inverted output, so a mode file holds QN at the complement of the bit.
proc sqs_mode_register_pin {bit} {
  set cells [get_cells -quiet -filter "ref_name =~ DFF*" "u_tap.test_mode\[$bit\]*"]
  if {[llength $cells] != 1} {
    error "sqs_mode_register_pin: expected one flop for test_mode\[$bit\], found [llength $cells]"
  }
  set pin [get_pins -quiet -of_objects $cells -filter "direction == output"]
  if {[llength $pin] != 1 || [get_property $pin lib_pin_name] ne "QN"} {
    error "sqs_mode_register_pin: [get_full_name $cells] has no single QN output"
  }
  return $pin
}
