# ------------------------------------------------------------------------------
# scan_reorder.tcl
# Reorders the scan chains along the built clock tree
# ------------------------------------------------------------------------------

# The chains were stitched in placement order, so neighbours often hang on
# different leaves of the tree, and at FF the skew and the unshared part of
# the two clock paths can outweigh the clock-to-output delay. Within each
# chain the flops are grouped by the clock net at their CLK pins, and the
# groups are ordered so that the expected hold slack of every link stays
# above the repair margin, at the least scan wire. Chain membership, the
# first and last flop, the clock domain segments and the lockup latches are
# kept, so no new clock change can arise.

# The stage sources this file from within a procedure, so the tables that
# the procedures below share are declared global.
global scan_hold_margin scan_hold_overhead scan_wire_per_ps scan_parent scan_domain \
  scan_clock_net scan_early scan_late scan_launch scan_x scan_y scan_net_early scan_net_late

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_hold_margin $::env(HOLD_SLACK_MARGIN)

# SI hold time and the 8 ps hold uncertainty, less the wire between
# neighbours. Fitted to the SI hold slack of the pre-repair tree at FF.
set scan_hold_overhead 11.0

# A picosecond of expected hold shortfall is weighed against 8 um of scan
# wire, so one hold buffer (about 10 ps at FF) is worth about 80 um.
set scan_wire_per_ps 8.0

# ------------------------------------------------------------------------------
# Chains from the netlist
# ------------------------------------------------------------------------------

proc sqs_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc sqs_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_reorder: [$inst getName] has no output"
}

# Scan data input of a chain element: SI of a scan flop, D of a lockup latch
proc sqs_scan_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [$inst findITerm SI]
  }
  if {[regexp {^(DLL|DHL)} $master]} {
    return [$inst findITerm D]
  }
  return NULL
}

# Source of a net through buffers: an instance, a port name, or NULL
proc sqs_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![sqs_buffer $inst]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Every scan flop is traced back to the element before it, and a latch found
# that way is traced in turn.
set pending {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend pending $inst
  }
}
array set next_of {}
array set first_of {}
set elements 0
while {[llength $pending]} {
  set inst    [lindex $pending end]
  set pending [lreplace $pending end end]
  incr elements
  set input [sqs_scan_input $inst]
  if {$input eq "NULL"} {
    error "scan_reorder: [$inst getName] is no scan flop or latch"
  }
  lassign [sqs_source [$input getNet]] kind source
  switch -- $kind {
    port {
      if {![regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
        error "scan_reorder: [$inst getName] shifts from port $source"
      }
      set first_of($chain) $inst
    }
    inst {
      if {[sqs_scan_input $source] eq "NULL"} {
        error "scan_reorder: [$inst getName] shifts from [$source getName]"
      }
      if {[info exists next_of($source)]} {
        error "scan_reorder: [$source getName] feeds two scan inputs"
      }
      set next_of($source) $inst
      if {![string match SDF* [[$source getMaster] getName]] && [lsearch -exact $pending $source] < 0} {
        lappend pending $source
      }
    }
    default {
      error "scan_reorder: the scan input of [$inst getName] has no source"
    }
  }
}

set chains [lsort -integer [array names first_of]]
set listed 0
foreach chain $chains {
  set order($chain) {}
  for {set inst $first_of($chain)} {1} {set inst $next_of($inst)} {
    lappend order($chain) $inst
    if {![info exists next_of($inst)]} break
  }
  incr listed [llength $order($chain)]
}
if {$listed != $elements} {
  error "scan_reorder: $elements chain elements, but $listed reached from the scan inputs"
}

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

# Clock nets from the one at a pin up to the clock port
array set scan_parent {}
proc sqs_clock_path {net} {
  global scan_parent
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    if {[info exists scan_parent($net)]} {
      set net $scan_parent($net)
      continue
    }
    set parent NULL
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set parent [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set parent [[$inst findITerm A] getNet]
      }
    }
    set scan_parent($net) $parent
    set net $parent
  }
  return $path
}

# Clock arrival at the hold corner, early and late. The hold corner is the
# one with the earliest arrival, and a path's corner is read from its tag.
proc sqs_hold_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early  Inf
  set corner ""
  set paths  [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[$path arrival] < $early} {
      set early  [$path arrival]
      set corner [lindex [split [$path tag]] 1]
    }
  }
  $paths finish
  set late  -Inf
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag]] 1] eq $corner} {
      set late [expr {max($late, [$path arrival])}]
    }
  }
  $paths finish
  if {$early == Inf || $late == -Inf} {
    error "scan_reorder: no clock arrival at [sta::get_full_name $pin]"
  }
  return [list [expr {$early * 1e12}] [expr {$late * 1e12}]]
}

proc sqs_net_arrivals {net} {
  global scan_net_early scan_net_late
  if {![info exists scan_net_early($net)]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } else {
      set pin [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
    }
    lassign [sqs_hold_arrivals $pin] scan_net_early($net) scan_net_late($net)
  }
  return [list $scan_net_early($net) $scan_net_late($net)]
}

# The path iterators read arrivals that only a timing update has searched
sta::worst_slack_cmd min

array set scan_clock_net {}
array set scan_early {}
array set scan_late {}
array set scan_launch {}
array set scan_x {}
array set scan_y {}
foreach chain $chains {
  foreach inst $order($chain) {
    set name [$inst getName]
    set scan_clock_net($inst) [[$inst findITerm CLK] getNet]
    sqs_clock_path $scan_clock_net($inst)
    lassign [sqs_hold_arrivals [sta::find_pin "$name/CLK"]] scan_early($inst) scan_late($inst)

    # Clock to output at the hold corner, the quicker edge
    set output [sta::find_pin "$name/[[[sqs_output $inst] getMTerm] getName]"]
    set scan_launch($inst) [expr {min([get_property $output arrival_min_rise],
                                 [get_property $output arrival_min_fall]) - $scan_early($inst)}]

    set box [$inst getBBox]
    set scan_x($inst) [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set scan_y($inst) [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
}

# The nets that two clock paths share, from the leaf side
proc sqs_common_net {from to} {
  global scan_parent
  set shared {}
  for {set net $from} {$net ne "NULL"} {set net $scan_parent($net)} {
    dict set shared $net 1
  }
  for {set net $to} {$net ne "NULL"} {set net $scan_parent($net)} {
    if {[dict exists $shared $net]} {
      return $net
    }
  }
  return NULL
}

# Hold slack expected at the capture element. Only the clock paths below the
# shared net are derated against each other, as in the timing's own
# reconvergence pessimism removal.
proc sqs_link_slack {from capture_late capture_net} {
  global scan_early scan_launch scan_clock_net scan_hold_overhead
  set common [sqs_common_net $scan_clock_net($from) $capture_net]
  if {$common eq "NULL"} {
    set common_early 0.0
    set common_late  0.0
  } else {
    lassign [sqs_net_arrivals $common] common_early common_late
  }
  set skew [expr {($capture_late - $common_late) - ($scan_early($from) - $common_early)}]
  return [expr {$scan_launch($from) - $skew - $scan_hold_overhead}]
}

proc sqs_shortfall {slack} {
  global scan_hold_margin
  return [expr {max(0.0, $scan_hold_margin - $slack)}]
}

proc sqs_distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ------------------------------------------------------------------------------
# Order within each segment
# ------------------------------------------------------------------------------

# Groups of one clock net are scored from the flop that leaves the group,
# the one with the slowest output, to the latest clock pin of the next group.
proc sqs_group_cost {a b} {
  global scan_group_cost scan_group_exit scan_group_late scan_group_net scan_group_x scan_group_y scan_wire_per_ps
  if {![info exists scan_group_cost($a,$b)]} {
    set slack [sqs_link_slack $scan_group_exit($a) $scan_group_late($b) $scan_group_net($b)]
    set scan_group_cost($a,$b) [expr {$scan_wire_per_ps * [sqs_shortfall $slack] +
      [sqs_distance $scan_group_x($a) $scan_group_y($a) $scan_group_x($b) $scan_group_y($b)]}]
  }
  return $scan_group_cost($a,$b)
}

proc sqs_sequence_cost {sequence} {
  set total 0.0
  foreach a [lrange $sequence 0 end-1] b [lrange $sequence 1 end] {
    set total [expr {$total + [sqs_group_cost $a $b]}]
  }
  return $total
}

# Moves runs of one to three groups, forwards or reversed, to the place that
# lowers the total most, until no move helps. Fixed ends stay in place.
proc sqs_improve {sequence low high} {
  set improved 1
  while {$improved} {
    set improved 0
    foreach span {1 2 3} {
      for {set i $low} {$i + $span <= $high} {incr i} {
        set count  [llength $sequence]
        set first  [lindex $sequence $i]
        set last   [lindex $sequence [expr {$i + $span - 1}]]
        set before [expr {$i > 0 ? [lindex $sequence [expr {$i - 1}]] : ""}]
        set after  [expr {$i + $span < $count ? [lindex $sequence [expr {$i + $span}]] : ""}]

        set removed 0.0
        if {$before ne ""} { set removed [expr {$removed + [sqs_group_cost $before $first]}] }
        if {$after ne ""}  { set removed [expr {$removed + [sqs_group_cost $last $after]}] }
        if {$before ne "" && $after ne ""} {
          set removed [expr {$removed - [sqs_group_cost $before $after]}]
        }
        set run      [lrange $sequence $i [expr {$i + $span - 1}]]
        set forward  [sqs_sequence_cost $run]
        set backward [sqs_sequence_cost [lreverse $run]]
        set rest     [lreplace $sequence $i [expr {$i + $span - 1}]]

        set best_gain 1e-6
        set best_at   -1
        set best_flip 0
        for {set at $low} {$at <= $high - $span} {incr at} {
          set left  [expr {$at > 0 ? [lindex $rest [expr {$at - 1}]] : ""}]
          set right [expr {$at < [llength $rest] ? [lindex $rest $at] : ""}]
          set base  [expr {$left ne "" && $right ne "" ? [sqs_group_cost $left $right] : 0.0}]
          foreach flip {0 1} {
            if {$flip} {
              set head $last
              set tail $first
              set inner [expr {$backward - $forward}]
            } else {
              set head $first
              set tail $last
              set inner 0.0
            }
            set added [expr {$inner - $base}]
            if {$left ne ""}  { set added [expr {$added + [sqs_group_cost $left $head]}] }
            if {$right ne ""} { set added [expr {$added + [sqs_group_cost $tail $right]}] }
            if {$removed - $added > $best_gain} {
              set best_gain [expr {$removed - $added}]
              set best_at   $at
              set best_flip $flip
            }
          }
        }
        if {$best_at >= 0} {
          if {$best_flip} {
            set run [lreverse $run]
          }
          set sequence [linsert $rest $best_at {*}$run]
          set improved 1
        }
      }
    }
  }
  return $sequence
}

# Nearest neighbour from the entry, drawn towards the exit flop, which closes
# the group
proc sqs_group_path {members exit x y} {
  global scan_x scan_y
  set rest [lsearch -all -inline -not -exact $members $exit]
  set path {}
  while {[llength $rest]} {
    set best_index 0
    set best_score Inf
    set index 0
    foreach inst $rest {
      set score [expr {[sqs_distance $scan_x($inst) $scan_y($inst) $x $y] -
        0.5 * [sqs_distance $scan_x($inst) $scan_y($inst) $scan_x($exit) $scan_y($exit)]}]
      if {$score < $best_score} {
        set best_score $score
        set best_index $index
      }
      incr index
    }
    set inst [lindex $rest $best_index]
    set rest [lreplace $rest $best_index $best_index]
    lappend path $inst
    set x $scan_x($inst)
    set y $scan_y($inst)
  }
  lappend path $exit
  return $path
}

proc sqs_order_segment {members head tail} {
  global scan_group_cost scan_group_exit scan_group_late scan_group_net scan_group_x scan_group_y
  global scan_clock_net scan_launch scan_late scan_x scan_y
  array unset scan_group_cost
  array unset scan_group_exit
  array unset scan_group_late
  array unset scan_group_net
  array unset scan_group_x
  array unset scan_group_y
  array unset group_members

  foreach inst $members {
    set net $scan_clock_net($inst)
    if {![info exists group_members($net)]} {
      set group_members($net) {}
      set scan_group_exit($net) $inst
      set scan_group_late($net) $scan_late($inst)
    }
    lappend group_members($net) $inst
    if {$scan_launch($inst) > $scan_launch($scan_group_exit($net))} {
      set scan_group_exit($net) $inst
    }
    set scan_group_late($net) [expr {max($scan_group_late($net), $scan_late($inst))}]
  }
  set groups [array names group_members]
  foreach net $groups {
    set scan_group_net($net) $net
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group_members($net) {
      set sum_x [expr {$sum_x + $scan_x($inst)}]
      set sum_y [expr {$sum_y + $scan_y($inst)}]
    }
    set scan_group_x($net) [expr {$sum_x / [llength $group_members($net)]}]
    set scan_group_y($net) [expr {$sum_y / [llength $group_members($net)]}]
  }

  # Latest clock first, so that the first order already runs downhill
  set sequence [lsort -command {apply {{a b} {
    global scan_group_late
    expr {$scan_group_late($a) < $scan_group_late($b) ? 1 :
          ($scan_group_late($a) > $scan_group_late($b) ? -1 : [string compare [$a getName] [$b getName]])}
  }}} $groups]

  # The element before and after the segment join as fixed groups of their
  # own. A lockup latch before the segment releases its data half a cycle
  # late, so that link costs no hold.
  set low 0
  set high [llength $sequence]
  if {$head ne ""} {
    set scan_group_exit(head) $head
    set scan_group_x(head) $scan_x($head)
    set scan_group_y(head) $scan_y($head)
    if {![string match SDF* [[$head getMaster] getName]]} {
      foreach net $groups {
        set scan_group_cost(head,$net) [sqs_distance $scan_x($head) $scan_y($head) $scan_group_x($net) $scan_group_y($net)]
      }
    }
    set sequence [linsert $sequence 0 head]
    set low 1
    incr high
  }
  if {$tail ne ""} {
    set scan_group_late(tail) $scan_late($tail)
    set scan_group_net(tail)  $scan_clock_net($tail)
    set scan_group_x(tail)    $scan_x($tail)
    set scan_group_y(tail)    $scan_y($tail)
    lappend sequence tail
  }

  set sequence [sqs_improve $sequence $low $high]

  set path {}
  if {$head ne ""} {
    set x $scan_x($head)
    set y $scan_y($head)
  } else {
    set x $scan_group_x([lindex $sequence 0])
    set y $scan_group_y([lindex $sequence 0])
  }
  foreach net $sequence {
    if {$net eq "head" || $net eq "tail"} continue
    set steps [sqs_group_path $group_members($net) $scan_group_exit($net) $x $y]
    lappend path {*}$steps
    set x $scan_x([lindex $steps end])
    set y $scan_y([lindex $steps end])
  }
  return $path
}

# ------------------------------------------------------------------------------
# Reordering
# ------------------------------------------------------------------------------

# Shortfall and wire of a chain as it stands
proc sqs_chain_figures {elements} {
  global scan_late scan_clock_net scan_x scan_y
  set shortfall 0.0
  set short 0
  set wire 0.0
  set changes 0
  foreach from [lrange $elements 0 end-1] to [lrange $elements 1 end] {
    set wire [expr {$wire + [sqs_distance $scan_x($from) $scan_y($from) $scan_x($to) $scan_y($to)]}]
    if {$scan_clock_net($from) ne $scan_clock_net($to)} {
      incr changes
    }
    if {![string match SDF* [[$from getMaster] getName]]} continue
    set missing [sqs_shortfall [sqs_link_slack $from $scan_late($to) $scan_clock_net($to)]]
    set shortfall [expr {$shortfall + $missing}]
    if {$missing > 0.0} {
      incr short
    }
  }
  return [list $changes $short $shortfall $wire]
}

set totals {0 0 0.0 0.0 0 0 0.0 0.0}
foreach chain $chains {
  set old $order($chain)
  set count [llength $old]

  # Segments between lockup latches
  set segments {}
  set members {}
  foreach inst $old {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend members $inst
    } else {
      lappend segments $members [list $inst]
      set members {}
    }
  }
  lappend segments $members

  set new {}
  set last_segment [expr {[llength $segments] - 1}]
  set index 0
  foreach members $segments {
    if {[llength $members] == 1 && ![string match SDF* [[[lindex $members 0] getMaster] getName]]} {
      lappend new {*}$members
      incr index
      continue
    }
    set head [expr {[llength $new] ? [lindex $new end] : ""}]
    set tail [expr {$index < $last_segment ? [lindex $segments [expr {$index + 1}] 0] : ""}]
    if {$index == 0} {
      set head [lindex $members 0]
      set members [lrange $members 1 end]
      lappend new $head
    }
    set end ""
    if {$index == $last_segment} {
      set end  [lindex $members end]
      set tail $end
      set members [lrange $members 0 end-1]
    }
    if {[llength $members]} {
      lappend new {*}[sqs_order_segment $members $head $tail]
    }
    if {$end ne ""} {
      lappend new $end
    }
    incr index
  }

  if {[llength $new] != $count || [lsort $new] ne [lsort $old]} {
    error "scan_reorder: chain $chain lost or gained elements"
  }
  set order($chain) $new

  set figures [concat [sqs_chain_figures $old] [sqs_chain_figures $new]]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
  puts [format "scan_reorder: chain %2d, %4d elements, clock changes %4d to %4d, short links %4d to %4d, shortfall %7.0f to %6.0f ps, wire %6.0f to %6.0f um" \
    $chain $count {*}[lmap i {0 4 1 5 2 6 3 7} {lindex $figures $i}]]
}
puts [format "scan_reorder: all chains, clock changes %d to %d, short links %d to %d, shortfall %.0f to %.0f ps, wire %.0f to %.0f um" \
  {*}[lmap i {0 4 1 5 2 6 3 7} {lindex $totals $i}]]

# ------------------------------------------------------------------------------
# Scan connections
# ------------------------------------------------------------------------------

# Each scan input is tied straight to the output net of the element before
# it. Buffers of the old link that are left without a load go.
set rewired 0
set removed 0
foreach chain $chains {
  set previous ""
  foreach inst $order($chain) {
    if {$previous ne ""} {
      set input  [sqs_scan_input $inst]
      set source [sqs_source [$input getNet]]
      if {$source ne [list inst $previous]} {
        set old_net [$input getNet]
        $input disconnect
        $input connect [[sqs_output $previous] getNet]
        incr rewired

        while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
          set driver [$old_net getFirstOutput]
          if {$driver eq "NULL" || ![sqs_buffer [$driver getInst]]} break
          set buffer [$driver getInst]
          set upstream [[$buffer findITerm A] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $old_net
          incr removed
          set old_net $upstream
        }
      }
    }
    set previous $inst
  }
}
puts "scan_reorder: $rewired scan inputs rewired, $removed buffers left without a load removed"

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

# Same layout as the stitching writes it: a lockup latch carries the clock of
# the element before it.
array set scan_domain {}
proc sqs_clock_domain {net} {
  global scan_domain
  if {![info exists scan_domain($net)]} {
    set top [lindex [sqs_clock_path $net] end]
    set port ""
    foreach bterm [$top getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port eq ""} {
      error "scan_reorder: clock net [$net getName] reaches no clock port"
    }
    set scan_domain($net) $port
  }
  return $scan_domain($net)
}

set report [open $::env(SQS_CHAIN_FILE) w]
puts $report "# chain  position  element  clock"
foreach chain $chains {
  set position 0
  set domain ""
  foreach inst $order($chain) {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set domain [sqs_clock_domain $scan_clock_net($inst)]
    }
    puts $report [format "%-7d  %-8d  %s  %s" $chain $position [string map {\\ {}} [$inst getName]] $domain]
    incr position
  }
}
close $report
