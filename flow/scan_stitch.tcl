# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches the scan chains in placement order
# ------------------------------------------------------------------------------

# The chains are cut from the globally placed flops. Half of them start at
# the western scan gap and half at the eastern one. Around each gap the flops
# are cut into wedges of equal count, one per chain, and each chain runs out
# along one side of its wedge and back along the other, so that it starts and
# ends next to its own pins.

# Port registers go to their pins first, so that the chains start and end
# next to the scan pins from where those registers stand.
source [file join [file dirname [info script]] port_flops.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SQS_SCAN_CHAINS)

# Positions are instance centres in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# A flop's domain is the clock port that its clock pin traces back to through
# buffers, inverters and clock gates, so gated clocks of clk count as clk.
array set domain_of_net {}
proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set domain_of_net($net) [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_stitch: clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input CLK
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set input A
  } else {
    error "scan_stitch: clock net [$net getName] is driven by $master"
  }
  return [set domain_of_net($net) [clock_domain [[$inst findITerm $input] getNet]]]
}

proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# The flop whose D comes, through buffers or inverters only, from a flop of
# another domain is the first stage of a synchronizer. A chain may not end
# there, because its output would then feed more than the second stage.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[sequential $source]} {
      return [expr {[clock_domain [[$source findITerm CLK] getNet]] ne $domain}]
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  lappend flops [list $inst $x $y $domain [first_stage $inst $domain]]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) [expr {$base + ($chain < $extra)}]
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# Each chain starts and ends at the flops of the main clock nearest its own
# pins. They are taken out before the wedges are cut, and no chain ends on a
# first stage.
proc nearest {flops taken port last main} {
  lassign [pin_center $port] px py
  set best ""
  set best_distance Inf
  foreach member $flops {
    lassign $member inst x y domain first_stage
    if {[dict exists $taken $inst] || $domain ne $main || ($last && $first_stage)} continue
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  return $best
}

set counts {}
foreach member $flops {
  dict incr counts [lindex $member 3]
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

set taken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head($chain) [nearest $flops $taken "scan_in\[$chain\]" 0 $main_clock]
  dict set taken [lindex $head($chain) 0] 1
  set tail($chain) [nearest $flops $taken "scan_out\[$chain\]" 1 $main_clock]
  dict set taken [lindex $tail($chain) 0] 1
  incr length($chain) -2
}
set inner [lmap member $flops {expr {[dict exists $taken [lindex $member 0]] ? [continue] : $member}}]

# ------------------------------------------------------------------------------
# Wedges
# ------------------------------------------------------------------------------

set half_chains [expr {$chains / 2}]
set by_x [lsort -real -index 1 $inner]
set west_count 0
for {set chain 0} {$chain < $half_chains} {incr chain} {
  incr west_count $length($chain)
}
set halves [list \
  [list 0 $half_chains [lrange $by_x 0 [expr {$west_count - 1}]]] \
  [list $half_chains $chains [lrange $by_x $west_count end]]]

# Radial bands of 10 um, walked in alternate directions
set band [expr {10.0 * $dbu}]

proc serpentine {members apex_x apex_y band outward} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set radius [expr {hypot($x - $apex_x, $y - $apex_y)}]
    set angle  [expr {atan2($y - $apex_y, $x - $apex_x)}]
    lappend keyed [list [expr {int($radius / $band)}] $angle $radius $member]
  }
  set ordered {}
  set rows [lsort -integer -index 0 $keyed]
  set current -1
  set row {}
  foreach entry [concat $rows [list [list -1]]] {
    if {[lindex $entry 0] != $current} {
      if {[llength $row]} {
        set direction [expr {$current % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -real $direction -index 1 $row] {
          lappend ordered [lindex $item 3]
        }
      }
      set current [lindex $entry 0]
      set row {}
    }
    if {$current >= 0} {
      lappend row $entry
    }
  }
  return [expr {$outward ? $ordered : [lreverse $ordered]}]
}

foreach half $halves {
  lassign $half first last members
  lassign [pin_center "scan_in\[$first\]"] west_x apex_y
  lassign [pin_center "scan_out\[[expr {$last - 1}]\]"] east_x apex_y
  set apex_x [expr {($west_x + $east_x) / 2.0}]

  # Largest angle first, so the westernmost wedge goes to the westernmost pins
  set angled {}
  foreach member $members {
    lassign $member inst x y
    lappend angled [list [expr {atan2($y - $apex_y, $x - $apex_x)}] $member]
  }
  set angled [lsort -real -decreasing -index 0 $angled]

  set start 0
  for {set chain $first} {$chain < $last} {incr chain} {
    set wedge [lrange $angled $start [expr {$start + $length($chain) - 1}]]
    incr start $length($chain)
    set split [expr {[llength $wedge] / 2}]
    set out  [lmap entry [lrange $wedge 0 [expr {$split - 1}]] {lindex $entry 1}]
    set back [lmap entry [lrange $wedge $split end] {lindex $entry 1}]
    set order($chain) [concat \
      [serpentine $out $apex_x $apex_y $band 1] \
      [serpentine $back $apex_x $apex_y $band 0]]
  }
}

# ------------------------------------------------------------------------------
# Clock domains along a chain
# ------------------------------------------------------------------------------

# The flops of a chain's smaller domain are gathered where the first of them
# stands, so each chain changes clock at most twice.
for {set chain 0} {$chain < $chains} {incr chain} {
  set counts {}
  foreach member $order($chain) {
    dict incr counts [lindex $member 3]
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set gathered {}
  set others {}
  set at -1
  foreach member $order($chain) {
    if {[lindex $member 3] eq $main} {
      lappend gathered $member
    } else {
      if {$at < 0} {
        set at [llength $gathered]
      }
      lappend others $member
    }
  }
  if {$at >= 0} {
    set gathered [linsert $gathered $at {*}$others]
  }

  set order($chain) [concat [list $head($chain)] $gathered [list $tail($chain)]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set vt [lindex [split [[[lindex $flops 0 0] getMaster] getName] _] end]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_$vt]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_$vt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Scan mode is test_mode 1. Where synthesis has folded the RTL's decode into
# the scan enable gate, it is rebuilt from the mode register, whose flops have
# only inverted outputs: scan mode = NOR(QN[0], not QN[1]).
set scan_mode [$block findNet $::env(SQS_SCAN_MODE)]
if {$scan_mode eq "NULL" || [$scan_mode getFirstOutput] eq "NULL"} {
  foreach bit {0 1} {
    set register {}
    foreach inst [$block getInsts] {
      if {[sequential $inst] &&
          [string first "u_tap.test_mode\[$bit\]" [string map {\\ {}} [$inst getName]]] == 0} {
        lappend register $inst
      }
    }
    if {[llength $register] != 1} {
      error "scan_stitch: no net $::env(SQS_SCAN_MODE) and no single mode register flop for bit $bit"
    }
    set mode_flop($bit) [lindex $register 0]
    set inverted($bit) [[$mode_flop($bit) findITerm QN] getNet]
  }
  lassign [center $mode_flop(1)] x y
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] scan_mode_inv]
  set mode_bit1 [odb::dbNet_create $block scan_mode_bit1]
  [$inverter findITerm A] connect $inverted(1)
  [$inverter findITerm Y] connect $mode_bit1
  place_at $inverter $x $y
  set decode [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t_$vt] scan_mode_decode]
  set scan_mode [odb::dbNet_create $block scan_mode_decoded]
  [$decode findITerm A] connect $inverted(0)
  [$decode findITerm B] connect $mode_bit1
  [$decode findITerm Y] connect $scan_mode
  place_at $decode $x $y
  puts "scan_stitch: scan mode decoded from the mode register"
}

set lockups 0
set report [open $::env(SQS_CHAIN_FILE) w]
puts $report "# chain  position  element  clock"
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  set position 0
  foreach member $order($chain) {
    lassign $member inst x y domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch on clk, open while clk is low, in both directions.
      # clk_csr falls on a rising edge of clk in the at-speed modes, so a
      # latch on clk_csr released its data on the edge that the clk flop
      # after it captured, and missed hold by up to 170 ps in the routed
      # pass. On clk the data waits half a clk cycle in every mode.
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $latch_master $name]
      set latched [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
      [$latch findITerm Q] connect $latched
      place_at $latch $x $y
      puts $report [format "%-7d  %-8d  %s  %s" $chain $position $name $previous_domain]
      set previous $latched
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    puts $report [format "%-7d  %-8d  %s  %s" $chain $position [string map {\\ {}} [$inst getName]] $domain]
    set previous [[$inst findITerm QN] getNet]
    set previous_domain $domain
    set launch $inst
    incr position
  }

  # The output is gated by scan mode, so it stays low outside the scan modes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated
  lassign [center $launch] x y
  place_at $gate $x $y

  # Every port is driven through a port buffer, placed at its pin
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  port_flop_place $buffer $port $core
  $buffer setPlacementStatus PLACED
}
close $report
global_connect

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [llength $order($chain)]
}
puts "scan_stitch: $total flops in $chains chains of [lsort -unique -integer $lengths] flops, $lockups lockup latches"
