# ------------------------------------------------------------------------------
# clock_root.tcl
# Root buffer at the clk port and delay buffer removal
# ------------------------------------------------------------------------------

# The port's driver sees the wires to both tree roots, about 25 fF, which
# took 83 ps at the slow corner. A buffer at the port takes that load.
#
# The tree builder then adds delay buffers, sized from its own estimate of
# the branches, to meet the clock gates' branches. They come out here, and
# clock_balance.tcl adds back what each branch needs against the measured
# arrivals.

set block       [ord::get_db_block]
set unit        [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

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
# Delay buffers
# ------------------------------------------------------------------------------

# Every delay buffer goes, branch points too, and its loads join its input
# net. Branch points among them held up the keep-alive gates by 120 ps at the
# slow corner, on a path that ran 30 um west and then 80 um east, and none of
# them drove more than 8 loads.
set removed 0
foreach inst [$block getInsts] {
  if {![string match "delaybuf_*_clk" [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads  [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach load $loads {
    $load connect $input
  }
  incr removed
}
lassign [sqs_clk_arrivals] earliest latest
puts [format "clock_root: %d delay buffers removed, clk registers %.1f to %.1f ps" \
  $removed $earliest $latest]
