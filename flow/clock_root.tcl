# ------------------------------------------------------------------------------
# clock_root.tcl
# Root buffer at the clk port and delay chain trim
# ------------------------------------------------------------------------------

# The port's driver sees the wires to both tree roots, about 25 fF, which
# took 83 ps at the slow corner. A buffer at the port takes that load.
#
# The tree builder then delays the register tree by a chain of buffers to
# meet the clock gates' branches. Its length is set from the ideal tree, so
# links are taken out while the latest register arrival still falls and the
# spread stays within the limit.

set block       [ord::get_db_block]
set unit        [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set max_spread  80.0

proc sqs_clk_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    error "clock_root: no clk register has an arrival"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc sqs_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Port root buffer
# ------------------------------------------------------------------------------

set port [$block findBTerm clk]
set root [$port getNet]
set net  [odb::dbNet_create $block clk_port_root]
$net setSigType CLOCK
foreach iterm [$root getITerms] {
  $iterm disconnect
  $iterm connect $net
}
set buffer [odb::dbInst_create $block $root_master clk_port_root_buf]
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $net
set box [$port getBBox]
$buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $unit}]
$buffer setPlacementStatus PLACED

lassign [sqs_clk_arrivals] earliest latest
puts [format "clock_root: port buffer in, clk registers %.1f to %.1f ps" $earliest $latest]

# ------------------------------------------------------------------------------
# Delay chain trim
# ------------------------------------------------------------------------------

set tree_root [$block findInst clkbuf_regs_0_clk]
if {$tree_root eq "NULL"} {
  error "clock_root: no register tree root clkbuf_regs_0_clk"
}
set trimmed 0
while 1 {
  set input  [[$tree_root findITerm A] getNet]
  set driver [sqs_driver_of $input]
  if {$driver eq "NULL" || ![string match "delaybuf_*_clk" [$driver getName]]} break

  set upstream [[$driver findITerm A] getNet]
  [$tree_root findITerm A] disconnect
  [$tree_root findITerm A] connect $upstream
  lassign [sqs_clk_arrivals] new_earliest new_latest

  # A link whose removal no longer lowers the latest arrival, or opens the
  # spread past the limit, goes back in
  if {$new_latest > $latest - 1.0 || $new_latest - $new_earliest > $max_spread} {
    [$tree_root findITerm A] disconnect
    [$tree_root findITerm A] connect $input
    break
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $input
  set earliest $new_earliest
  set latest   $new_latest
  incr trimmed
}
estimate_parasitics -placement
puts [format "clock_root: %d delay buffers trimmed, clk registers %.1f to %.1f ps" \
  $trimmed $earliest $latest]
