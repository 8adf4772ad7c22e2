# ------------------------------------------------------------------------------
# clock_balance.tcl
# Sink groups, gate feeds and branch delays of both clocks
# ------------------------------------------------------------------------------

# The tree builder balances each gated branch against the register tree in
# whole delay buffers, from its own estimate of the branches. At the slow
# corner that left the registers of one dispatch store gate 82 ps apart and
# the keep-alive gates up to 65 ps behind the register tree. Here every
# branch of clk is delayed towards the latest register arrival, from the
# top of the tree down, so that a delay serves as many registers as it can.

set block  [ord::get_db_block]
set unit   [expr {double([$block getDbUnitsPerMicron])}]

# Delay cells with their mean stage delay at the slow corner, as measured in
# the built tree. Neither has more input load than any cell of the tree, so
# that a cell put in ahead of a branch never slows its neighbours.
set delay_cells {BUFx2_ASAP7_75t_SL 22.5 BUFx4f_ASAP7_75t_SL 20.5}
set smallest    20.5

proc sqs_tree_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]}]
}

# ------------------------------------------------------------------------------
# Tree of clk and its arrivals
# ------------------------------------------------------------------------------

# Fills the tables of children, sinks and clock input pins of every tree
# cell from the port down, and returns the cells on the port's net.
proc sqs_read_tree {block port} {
  global sqs_children sqs_sinks sqs_input sqs_parent
  array unset sqs_children
  array unset sqs_sinks
  array unset sqs_input
  array unset sqs_parent

  set top {}
  set pending [list [list "" [[$block findBTerm $port] getNet]]]
  while {[llength $pending]} {
    lassign [lindex $pending end] parent net
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![sqs_tree_cell $inst]} {
        lappend sqs_sinks($parent) "$name/[[$iterm getMTerm] getName]"
        continue
      }
      set sqs_input($name) [[$iterm getMTerm] getName]
      set sqs_parent($name) $parent
      set sqs_children($name) {}
      if {$parent eq ""} {
        lappend top $name
      } else {
        lappend sqs_children($parent) $name
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list $name [$output getNet]]
        }
      }
    }
  }
  return $top
}

# Latest sink arrival below each cell, at the slow corner; a cell with no
# sink below it gets none. Behind a clock gate the falling edge counts as
# well, from the clock's falling edge, because in shift the gate passes only
# that edge, and every buffer on the way delays it 1 to 2 ps more than the
# rising one.
proc sqs_latest {name gated fall_time} {
  global sqs_children sqs_sinks sqs_late sqs_free_late
  if {[string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
    set gated 1
  }
  set late {}
  if {[info exists sqs_sinks($name)]} {
    foreach pin_name $sqs_sinks($name) {
      set pin   [sta::find_pin $pin_name]
      set edges [list [get_property $pin arrival_max_rise]]
      if {$gated} {
        set fall [get_property $pin arrival_max_fall]
        if {[string is double -strict $fall] && abs($fall) < 1e30} {
          lappend edges [expr {$fall - $fall_time}]
        }
      }
      foreach value $edges {
        if {[string is double -strict $value] && abs($value) < 1e30} {
          lappend late $value
          if {!$gated} {
            set sqs_free_late [expr {max($sqs_free_late, $value)}]
          }
        }
      }
    }
  }
  foreach child $sqs_children($name) {
    set value [sqs_latest $child $gated $fall_time]
    if {$value ne ""} {
      lappend late $value
    }
  }
  set sqs_late($name) [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
  return $sqs_late($name)
}

# The delay cells whose sum comes nearest to the room without passing it by
# more than 1 ps. Below the smallest cell, 80% of it is still taken.
proc sqs_chain {room delay_cells smallest} {
  if {$room < 0.8 * $smallest} {
    return {}
  }
  lassign $delay_cells long_cell long_delay short_cell short_delay
  set best      {}
  set best_sum  0.0
  for {set long 0} {$long <= 8} {incr long} {
    for {set short 0} {$long + $short <= 8} {incr short} {
      set sum [expr {$long * $long_delay + $short * $short_delay}]
      if {$sum <= max($room + 1.0, $short_delay) && $sum > $best_sum} {
        set best_sum $sum
        set best [concat [lrepeat $long $long_cell] [lrepeat $short $short_cell]]
      }
    }
  }
  return [list $best $best_sum]
}

# Delay planned at each cell, given the delay already planned above it
proc sqs_plan {name above target delay_cells smallest} {
  global sqs_children sqs_late sqs_plan_list
  if {$sqs_late($name) eq ""} {
    return
  }
  set room [expr {$target - $sqs_late($name) - $above}]
  set cells {}
  if {![string match clk_delay_buf_* $name]} {
    lassign [sqs_chain $room $delay_cells $smallest] cells added
  }
  if {[llength $cells]} {
    lappend sqs_plan_list [list $name $cells]
    set above [expr {$above + $added}]
  }
  foreach child $sqs_children($name) {
    sqs_plan $child $above $target $delay_cells $smallest
  }
}

# Delay cells taken out again, from the cell next to the branch upwards,
# where the branch ends later than the aim
proc sqs_trim {block name removed target tolerance delays} {
  global sqs_children sqs_late sqs_input sqs_delays_of
  if {$sqs_late($name) eq ""} {
    return 0
  }
  set over  [expr {$sqs_late($name) - $removed - $target}]
  set count 0
  while {$over > $tolerance && [info exists sqs_delays_of($name)] && [llength $sqs_delays_of($name)]} {
    set cell [$block findInst [lindex $sqs_delays_of($name) end]]
    set sqs_delays_of($name) [lrange $sqs_delays_of($name) 0 end-1]
    set delay    [dict get $delays [[$cell getMaster] getName]]
    set upstream [[$cell findITerm A] getNet]
    set between  [[$cell findITerm Y] getNet]
    set iterm    [[$block findInst $name] findITerm $sqs_input($name)]
    $iterm disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $between
    $iterm connect $upstream
    set over    [expr {$over - $delay}]
    set removed [expr {$removed + $delay}]
    incr count
  }
  foreach child $sqs_children($name) {
    incr count [sqs_trim $block $child $removed $target $tolerance $delays]
  }
  return $count
}

proc sqs_clk_spread {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend arrivals $value
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ------------------------------------------------------------------------------
# Long sink wires
# ------------------------------------------------------------------------------

# The builder gives a gated branch of 200 sinks or fewer no sink clusters, so
# a leaf of a dispatch store gate can serve registers up to 120 um away in the
# channels between the staging banks, with up to 170 ps of slew at TT. The
# registers of each leaf that sees more than the slew limit at the slow corner
# are split into groups, each with a buffer at its middle, and a repeater half
# way where the group lies far off. Every register of the leaf moves to a
# group, so that the branch delays below can reach each group alone. A group
# buffer hangs on the leaf's own input net where the leaf's driver is the
# nearer one, so that the group takes no more buffers than the leaf did. A
# BUFx4f buffer reached 128 ps of slew at TT on a group of 26 registers, so a
# group holds at most 16, and one of more than 6 gets a BUFx12f buffer. On
# these wire-bound leaves the slew at TT is close to the slew at the slow
# corner, and a leaf read at 55 ps here ended at 61 ps at TT, so the limit
# keeps 15 ps below the 60 ps allowed at TT.
set slew_limit   45.0
set group_size   15.0
set repeat_reach 70.0
set group_most   16
set leaf_master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set group_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc sqs_place_buffer {block master name input x y} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master "${name}_buf"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc sqs_centre {inst unit} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

global sqs_sinks sqs_parent sqs_input sqs_plan_list sqs_late
estimate_parasitics -placement
sqs_read_tree $block clk
set leaf_buffers 0
foreach name [array names sqs_sinks] {
  if {$name eq ""} continue
  set worst 0.0
  foreach pin $sqs_sinks($name) {
    set worst [expr {max($worst, [get_property [sta::find_pin $pin] slew_max])}]
  }
  if {$worst <= $slew_limit} continue

  set driver [$block findInst $name]
  lassign [sqs_centre $driver $unit] driver_x driver_y
  set net       ""
  set registers {}
  foreach pin $sqs_sinks($name) {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net   [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / $unit}]
    set y [expr {$y / $unit}]
    lappend registers [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }

  # Groups are seeded from the farthest register inwards
  set registers [lsort -real -decreasing -index 3 $registers]
  while {[llength $registers]} {
    lassign [lindex $registers 0] seed seed_x seed_y
    set group {}
    set rest  {}
    foreach entry $registers {
      lassign $entry iterm x y
      if {[llength $group] < $group_most && abs($x - $seed_x) <= $group_size \
            && abs($y - $seed_y) <= $group_size} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set registers $rest
    set master [expr {[llength $group] > 6 ? $group_master : $leaf_master}]

    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    set input    $net
    set source_x $driver_x
    set source_y $driver_y
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set parent   $sqs_parent($name)
    if {$parent ne "" && [string match BUF* [[[$block findInst $parent] getMaster] getName]]} {
      lassign [sqs_centre [$block findInst $parent] $unit] parent_x parent_y
      if {abs($centre_x - $parent_x) + abs($centre_y - $parent_y) < $distance} {
        set input    [[$driver findITerm $sqs_input($name)] getNet]
        set source_x $parent_x
        set source_y $parent_y
        set distance [expr {abs($centre_x - $parent_x) + abs($centre_y - $parent_y)}]
      }
    }
    if {$distance > $repeat_reach} {
      set input [sqs_place_buffer $block $leaf_master "clk_leaf_$leaf_buffers" $input \
        [expr {($centre_x + $source_x) / 2.0 * $unit}] [expr {($centre_y + $source_y) / 2.0 * $unit}]]
      incr leaf_buffers
    }
    set output [sqs_place_buffer $block $master "clk_leaf_$leaf_buffers" $input \
      [expr {$centre_x * $unit}] [expr {$centre_y * $unit}]]
    incr leaf_buffers
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "clock_balance: $leaf_buffers buffers on long sink wires"

# ------------------------------------------------------------------------------
# Gate feeds
# ------------------------------------------------------------------------------

# The builder clocks every gate from one gate tree, about 180 ps from the port
# at the slow corner, whatever the depth of the branch behind the gate. The
# dispatch store gates drive branches that span the die, so their registers
# came 85 ps after the latest ungated register and set the aim for every other
# branch. Each gate whose registers end more than 10 ps after the ungated
# registers is fed instead from the port's root buffer, by a line of buffers
# at most 60 um apart that ends at the middle of the gates near it. Tree
# buffers left without a load are taken out.
global sqs_free_late
array unset sqs_late
estimate_parasitics -placement
set top [sqs_read_tree $block clk]
set fall_time [expr {1e12 * [[sta::find_clock clk] time fall]}]
set sqs_free_late -1e30
foreach name $top {
  sqs_latest $name 0 $fall_time
}
set late_gates {}
foreach name [array names sqs_late] {
  set inst [$block findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]] && $sqs_late($name) ne ""
      && $sqs_late($name) > $sqs_free_late + 10.0} {
    lassign [sqs_centre $inst $unit] x y
    lappend late_gates [list $inst $x $y]
  }
}

set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root_buffer [$block findInst clk_port_root_buf]
set root_net    [[$root_buffer findITerm Y] getNet]
lassign [sqs_centre $root_buffer $unit] root_x root_y
set feed_buffers 0
set emptied      {}
while {[llength $late_gates]} {
  lassign [lindex $late_gates 0] seed seed_x seed_y
  set group {}
  set rest  {}
  foreach entry $late_gates {
    lassign $entry inst x y
    if {abs($x - $seed_x) <= 40.0 && abs($y - $seed_y) <= 40.0} {
      lappend group $entry
    } else {
      lappend rest $entry
    }
  }
  set late_gates $rest

  set sum_x 0.0
  set sum_y 0.0
  foreach entry $group {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set steps    [expr {max(1, int(ceil((abs($centre_x - $root_x) + abs($centre_y - $root_y)) / 60.0)))}]
  set input    $root_net
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set input [sqs_place_buffer $block $feed_master "clk_gate_feed_$feed_buffers" $input \
      [expr {($root_x + $fraction * ($centre_x - $root_x)) * $unit}] \
      [expr {($root_y + $fraction * ($centre_y - $root_y)) * $unit}]]
    incr feed_buffers
  }
  foreach entry $group {
    set iterm [[lindex $entry 0] findITerm CLK]
    lappend emptied [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "clock_balance: %d gates fed from the port at %.0f, %.0f um" \
    [llength $group] $centre_x $centre_y]
}

# Tree buffers without a load, from the gates' old nets upwards
set removed_buffers 0
while {[llength $emptied]} {
  set net     [$block findNet [lindex $emptied end]]
  set emptied [lrange $emptied 0 end-1]
  if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend emptied [$upstream getName]
  incr removed_buffers
}
puts "clock_balance: $feed_buffers gate feed buffers, $removed_buffers tree buffers without a load taken out"

# ------------------------------------------------------------------------------
# Branch delays of clk
# ------------------------------------------------------------------------------

# Each round reads fresh arrivals against the first round's latest arrival.
# A branch that ends later than the aim loses delay cells again, and only a
# round without such a branch adds cells, so a branch delayed less than
# planned is topped up in the next. A delay cell at the far end of a long
# wire sees a slow input and can delay several picoseconds more than its
# figure, so the aim stays a few picoseconds short of the latest arrival.
global sqs_delays_of
array unset sqs_delays_of
set undershoot 5.0
set tolerance  2.0
set inserted   0
set trimmed    0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set top [sqs_read_tree $block clk]
  set fall_time [expr {1e12 * [[sta::find_clock clk] time fall]}]
  set latest {}
  foreach name $top {
    lappend latest [sqs_latest $name 0 $fall_time]
  }
  if {$round == 1} {
    set target [expr {[tcl::mathfunc::max {*}$latest] - $undershoot}]
  }
  lassign [sqs_clk_spread] earliest latest

  if {$round > 1} {
    set count 0
    foreach name $top {
      incr count [sqs_trim $block $name 0.0 $target $tolerance $delay_cells]
    }
    if {$count} {
      incr trimmed $count
      puts [format "clock_balance: round %d, clk registers %.1f to %.1f ps, %d delay cells out" \
        $round $earliest $latest $count]
      continue
    }
  }
  if {$round == 6} break

  set sqs_plan_list {}
  foreach name $top {
    sqs_plan $name 0.0 $target $delay_cells $smallest
  }
  puts [format "clock_balance: round %d, clk registers %.1f to %.1f ps, %d branches to delay" \
    $round $earliest $latest [llength $sqs_plan_list]]
  if {![llength $sqs_plan_list]} break

  # The delay cells go in series ahead of the cell's clock input, at its place
  foreach entry $sqs_plan_list {
    lassign $entry name cells
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $sqs_input($name)]
    lassign [$inst getLocation] x y
    foreach master_name $cells {
      set upstream [$iterm getNet]
      set net      [odb::dbNet_create $block "clk_delay_$inserted"]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] \
        "clk_delay_buf_$inserted"]
      [$buffer findITerm A] connect $upstream
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend sqs_delays_of($name) [$buffer getName]
      incr inserted
    }
  }
}
estimate_parasitics -placement
lassign [sqs_clk_spread] earliest latest
puts [format "clock_balance: %d delay cells, %d taken out, clk registers %.1f to %.1f ps" \
  [expr {$inserted - $trimmed}] $trimmed $earliest $latest]

# ------------------------------------------------------------------------------
# clk_csr against clk
# ------------------------------------------------------------------------------

# Paths between clk and clk_csr are timed as synchronous, but the tree builder
# balances each clock alone, and the small clk_csr tree arrives well before
# the clk tree. Buffers are added at the clk_csr port until the mean register
# arrivals of the two clocks at the slow corner are within half a buffer
# delay. They are the tree's own SLVT buffer, so that the chain follows the
# tree from one corner to the other.

set master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set port    [$block findBTerm clk_csr]
set port_x  [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set port_y  [expr {[[$port getBBox] yMax] + int(2.0 * $unit)}]
set pitch   [expr {int(0.27 * $unit)}]
set most    20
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

while {$added < $most && $gap > 0.5 * $step} {
  set count [expr {$step > 0.0 ? max(1, int(round($gap / $step))) : 1}]
  set count [expr {min($count, $most - $added)}]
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
