# ------------------------------------------------------------------------------
# sqs_ports.sdc
# Port budgets and clock crossings for every mode
# ------------------------------------------------------------------------------

# Sourced by each mode file after its clocks, case analysis and loads. Every
# budget is the outside share of the port's clock period in that mode.

source /opt/signoff/sdc.tcl

proc sqs_inputs {patterns} {
  return [get_ports -quiet -filter "direction == input" $patterns]
}

proc sqs_outputs {patterns} {
  return [get_ports -quiet -filter "direction == output" $patterns]
}

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

# Fetch engine, west edge
set west_in   [sqs_inputs  {stg_* rf_* rst_n}]
set west_out  [sqs_outputs {stg_* rf_*}]
set west_time [expr {0.40 * $sqs_period(clk)}]
set_input_delay  {*}$core -max $west_time $west_in
set_input_delay  {*}$core -min 0.0        $west_in
set_output_delay {*}$core -max $west_time $west_out
set_output_delay {*}$core -min 0.0        $west_out

# Capsule builder, east edge
set east_in   [sqs_inputs  {dsp_* ka_*}]
set east_out  [sqs_outputs {dsp_* ka_*}]
set east_time [expr {0.40 * $sqs_period(clk)}]
set_input_delay  {*}$core -max $east_time $east_in
set_input_delay  {*}$core -min 0.0        $east_in
set_output_delay {*}$core -max $east_time $east_out
set_output_delay {*}$core -min 0.0        $east_out

# Receive path, north edge
set north_in   [sqs_inputs  {cpl_*}]
set north_out  [sqs_outputs {cpl_*}]
set north_time [expr {0.55 * $sqs_period(clk)}]
set_input_delay  {*}$core -max $north_time $north_in
set_input_delay  {*}$core -min 0.0         $north_in
set_output_delay {*}$core -max $north_time $north_out
set_output_delay {*}$core -min 0.0         $north_out

# Scan, south edge
set scan_in   [sqs_inputs  {scan_*}]
set scan_out  [sqs_outputs {scan_*}]
set scan_time [expr {0.40 * $sqs_period(clk)}]
set_input_delay  {*}$core -max $scan_time $scan_in
set_input_delay  {*}$core -min 0.0        $scan_in
set_output_delay {*}$core -max $scan_time $scan_out
set_output_delay {*}$core -min 0.0        $scan_out

# ------------------------------------------------------------------------------
# Register interface
# ------------------------------------------------------------------------------

set csr [at_mean_arrival clk_csr]

# AXI4-Lite, south edge
set csr_in   [sqs_inputs  {csr_* rst_csr_n}]
set csr_out  [sqs_outputs {csr_*}]
set csr_time [expr {0.50 * $sqs_period(clk_csr)}]
set_input_delay  {*}$csr -max $csr_time $csr_in
set_input_delay  {*}$csr -min 0.0       $csr_in
set_output_delay {*}$csr -max $csr_time $csr_out
set_output_delay {*}$csr -min 0.0       $csr_out

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

set jtag [at_mean_arrival tck]

set tap_in   [sqs_inputs  {tms tdi}]
set tap_out  [sqs_outputs {tdo}]
set tap_time [expr {0.40 * $sqs_period(tck)}]
set_input_delay  {*}$jtag -max $tap_time $tap_in
set_input_delay  {*}$jtag -min 0.0       $tap_in
set_output_delay {*}$jtag -max $tap_time $tap_out
set_output_delay {*}$jtag -min 0.0       $tap_out

# trst_n is asynchronous to every clock, as IEEE 1149.1 requires. A bound of
# one core period keeps its reset tree short, and hold has no meaning for it.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $sqs_period(clk)
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------------------------
# Crossings between tck and the core
# ------------------------------------------------------------------------------

# tck is asynchronous to clk. The TAP's BIST start and synchronized done reach
# the core through synchronizers and its mode outputs are static while the
# core runs, so these paths are bounded to one core period instead of being
# timed. The bound holds from both tck edges, because the mode and start
# registers update on the falling edge.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $sqs_period(clk)
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done enters the TAP through a synchronizer, and the status fields do
# not change while the TAP can capture them, so these paths are bounded the
# same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $sqs_period(clk)
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
