# ------------------------------------------------------------------------------
# clock_balance.tcl
# Delays the clk_csr tree to the clk tree's mean arrival
# ------------------------------------------------------------------------------

# Paths between clk and clk_csr are timed as synchronous, but the tree builder
# balances each clock alone, and the small clk_csr tree arrives well before
# the clk tree. Buffers are added at the clk_csr port until the mean register
# arrivals of the two clocks at the slow corner are within half a buffer
# delay.

set block   [ord::get_db_block]
set master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port    [$block findBTerm clk_csr]
set unit    [expr {double([$block getDbUnitsPerMicron])}]
set port_x  [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set port_y  [expr {[[$port getBBox] yMax] + int(2.0 * $unit)}]
set pitch   [expr {int(0.27 * $unit)}]
set step    0.0
set added   0

proc sqs_clock_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_csr slow]}]
}

set gap [sqs_clock_gap]
puts [format "clock_balance: clk_csr arrives %.1f ps before clk" $gap]

proc sqs_balance_buffer {block master port x y index} {
  set root [$port getNet]
  set net  [odb::dbNet_create $block "clk_csr_balance_$index"]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $master "clk_csr_balance_buf_$index"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The first buffer mostly relieves the port's driver of the root buffer's
# load, so the step is measured on the second, and the rest go in together.
if {$gap > 10.0} {
  sqs_balance_buffer $block $master $port $port_x [expr {$port_y + $added * $pitch}] $added
  incr added
  set gap [sqs_clock_gap]
  puts [format "clock_balance: 1 buffer, clk_csr %.1f ps early" $gap]
}

while {$added < 12 && $gap > 0.5 * $step} {
  set count [expr {$step > 0.0 ? max(1, int(round($gap / $step))) : 1}]
  set count [expr {min($count, 12 - $added)}]
  for {set k 0} {$k < $count} {incr k} {
    sqs_balance_buffer $block $master $port $port_x [expr {$port_y + $added * $pitch}] $added
    incr added
  }

  set last $gap
  set gap  [sqs_clock_gap]
  set step [expr {($last - $gap) / $count}]
  puts [format "clock_balance: %d buffers, clk_csr %.1f ps early" $added $gap]
}

global_connect
detailed_placement
puts "clock_balance: $added buffers at the clk_csr port"
