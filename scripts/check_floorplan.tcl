# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Holds the placed block to its floorplan and scan targets
# ------------------------------------------------------------------------------

# Run by openroad with SQS_FLOORPLAN_ODB, SQS_PLACED_ODB and SQS_CONFIG set.
# Every miss is printed and the script exits non-zero.

set passed 0
set failed 0
set open 0

# Open items listed in signoff/pending as floorplan.NAME are printed as OPEN
# and do not fail the run. A listed item that passes fails, so the list
# cannot go stale.
set listed {}
set pending [file join [file dirname [file normalize [info script]]] .. signoff pending]
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan\.(\S+)\s} $line -> item]} {
      lappend listed $item
    }
  }
  close $handle
}

proc judge {name ok detail} {
  global passed failed open listed
  set key [lindex [split $name] 0]
  if {$ok && $key in $listed} {
    incr failed
    puts "FAIL  $name  passes but is listed as open: $detail"
  } elseif {$ok} {
    incr passed
    puts "PASS  $name  $detail"
  } elseif {$key in $listed} {
    incr open
    puts "OPEN  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Plan values from the specification
set target_utilization 52.0
set target_aspect      1.5
set scan_chains        16
set keepout            2.16
set site               0.054
set row_height         0.27

# ------------------------------------------------------------------------------
# Utilization at floorplan
# ------------------------------------------------------------------------------

# Design cells and macros over the core, taps and end caps left out
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(SQS_FLOORPLAN_ODB)
set fp_block [[$floorplan getChip] getBlock]
set fp_dbu   [$fp_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set fp_core [$fp_block getCoreArea]
set core_area [expr {double([$fp_core dx]) * [$fp_core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "%.2f%% at floorplan (%.0f +- 1)" $utilization $target_utilization]
odb::dbDatabase_destroy $floorplan

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

read_db $::env(SQS_PLACED_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($core_aspect / $target_aspect - 1) < 0.005 && abs($die_aspect / $target_aspect - 1) < 0.01}] \
  [format "core %.3f x %.3f um (%.4f), die %.3f x %.3f um (%.4f), 3:2 landscape" \
    [um [$core dx]] [um [$core dy]] $core_aspect [um [$die dx]] [um [$die dy]] $die_aspect]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# One staging bank per 64 queues, and four context, map and interval macros
set banks 0
foreach inst $macros {
  if {[string match {u_stage.g_bank*} [string map {\\ {}} [$inst getName]]]} {
    incr banks
  }
}
set expected [expr {$banks + 4}]
judge macro_count [expr {$banks >= 6 && $banks % 2 == 0 && [llength $macros] == $expected}] \
  "[llength $macros] macros ($banks staging banks, $expected expected)"

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set orient [$inst getOrient]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set grid [expr {abs(($lx - $core_lx) / $site - round(($lx - $core_lx) / $site)) < 1e-3 &&
                  abs(($ly - $core_ly) / $row_height - round(($ly - $core_ly) / $row_height)) < 1e-3}]
  set inside [expr {$lx >= $core_lx - 1e-3 && $ly >= $core_ly - 1e-3 && $ux <= $core_ux + 1e-3 && $uy <= $core_uy + 1e-3}]
  if {[regexp {^u_stage\.g_bank\[(\d+)\]} $name -> bank]} {
    set want [expr {$bank % 2 ? "R0" : "MY"}]
    set where [expr {abs($ly - $core_ly) < 1e-3}]
    set plan "bank $bank, $want, flush south"
    set bank_x($bank) $lx
  } elseif {[string match u_cpl.u_head_bank.* $name]} {
    set want R0
    set where [expr {$core_uy - $uy < 2.16 + 1e-3}]
    set plan "head bank, R0, at the north edge"
  } elseif {[regexp {^u_dispatch\.u_(tail_bank|map)\.|^u_ka\.u_interval\.} $name]} {
    set want R0
    set where [expr {$core_ux - $ux < $site + 1e-3}]
    set plan "R0, flush east"
  } else {
    set want "?"
    set where 0
    set plan "not in the plan"
  }
  judge "macro $name" [expr {$orient eq $want && $where && $grid && $inside && $placed}] \
    "$orient at ([format %.3f $lx], [format %.3f $ly]): $plan, on the placement grid, fixed"
}

set banks [lsort -integer [array names bank_x]]
set ordered 1
for {set index 1} {$index < [llength $banks]} {incr index} {
  if {$bank_x([lindex $banks $index]) <= $bank_x([lindex $banks [expr {$index - 1}]])} {
    set ordered 0
  }
}
judge bank_order [expr {$ordered && [llength $banks] >= 6 && [llength $banks] % 2 == 0}] "[llength $banks] staging banks, bank 0 at the west"

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
judge placed [expr {![llength $unplaced]}] "[llength $unplaced] cells unplaced [lrange $unplaced 0 4]"

# No placed cell of the design stands within the keep-out of a macro
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {int(($keepout - 0.01) * [$block getDbUnitsPerMicron])}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
judge keepouts [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $keepout um of a macro [lrange $intruders 0 4]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set rules {
  {stg_* west} {rf_* west}
  {dsp_* east} {ka_* east}
  {cpl_* north}
  {csr_* south} {scan_* south} {tms south} {tdi south} {tdo south} {trst_n south}
  {clk centre} {clk_csr centre} {tck centre} {rst_n centre} {rst_csr_n centre}
}
set misplaced {}
set unruled {}
set die_ux [$die xMax]
set die_uy [$die yMax]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $die_ux} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
    # The south centre is the middle fifth of the edge
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $die_ux}]
    if {$middle > 0.4 && $middle < 0.6} {
      set edge "south centre"
    }
  } elseif {[$box yMax] == $die_uy} {
    set edge north
  } else {
    set edge inside
  }
  set want ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set want [lindex $rule 1]
      break
    }
  }
  if {$want eq ""} {
    lappend unruled $name
  } elseif {!($edge eq $want || ($want eq "south" && $edge eq "south centre") || ($want eq "centre" && $edge eq "south centre"))} {
    lappend misplaced "$name ($edge, wants $want)"
  }
}
judge pin_sides [expr {![llength $misplaced] && ![llength $unruled]}] \
  "[llength $misplaced] pins on the wrong edge [lrange $misplaced 0 4], [llength $unruled] pins without a rule [lrange $unruled 0 4]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

array set domain_of_net {}
proc clock_domain {net} {
  global domain_of_net
  if {$net eq "NULL"} {
    return ""
  }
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
    return [set domain_of_net($net) ""]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input CLK
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set input A
  } else {
    return [set domain_of_net($net) ""]
  }
  return [set domain_of_net($net) [clock_domain [[$inst findITerm $input] getNet]]]
}

proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$source getMaster] getName]]} {
      return [expr {[clock_domain [[$source findITerm CLK] getNet]] ne $domain}]
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# The scan successor on a net: the SI of a scan flop, a lockup latch or the
# output gate, looking through buffers the repair step may have added.
proc successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found [list gate $inst]
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend found {*}[successors [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The net that a net reaches through a single chain of buffers
proc through_buffers {net} {
  while {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$load eq "" || ![string match BUF* [[$load getMaster] getName]]} {
      break
    }
    set net [[$load findITerm Y] getNet]
  }
  return $net
}

proc distance {inst bterm} {
  set a [$inst getBBox]
  set b [$bterm getBBox]
  return [um [expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2) +
                    abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}]]
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}

set lengths {}
set chained 0
set chain_faults {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend chain_faults "chain $chain has no scan ports"
    lappend lengths 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set previous ""
  set last ""
  set first ""
  while 1 {
    set next [successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "gate"} {
      if {[through_buffers [[$inst findITerm Y] getNet]] ne [$out_port getNet]} {
        lappend chain_faults "chain $chain ends on a gate that does not drive scan_out\[$chain\]"
      }
      break
    }
    if {$kind eq "lockup"} {
      set net [[$inst findITerm Q] getNet]
      set lockup 1
      continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $domain ne $previous && ![info exists lockup]} {
      lappend chain_faults "chain $chain changes clock at [$inst getName] without a lockup latch"
    }
    unset -nocomplain lockup
    if {$first eq ""} {
      set first $inst
    }
    set previous $domain
    set last $inst
    incr length
    incr chained
    set net [[$inst findITerm QN] getNet]
    if {$length > $all_flops} {
      lappend chain_faults "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  if {$last ne ""} {
    if {[first_stage $last [clock_domain [[$last findITerm CLK] getNet]]]} {
      lappend chain_faults "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    lappend ends [format %.0f [distance $first $in_port]] [format %.0f [distance $last $out_port]]
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
judge chain_lengths [expr {$longest - $shortest <= 1 && $shortest > 0}] \
  "$scan_chains chains of $shortest to $longest flops"
judge chain_cover [expr {$chained == $all_flops}] "$chained of $all_flops scan flops on a chain"
judge chain_structure [expr {![llength $chain_faults]}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

# The scan pins stand at the foot of the 84 um gaps between staging banks, so
# an end counts as next to its pin within 100 um (Manhattan), which covers
# the gap and the rows just above it.
set far [llength [lmap gap $ends {expr {$gap > 100 ? $gap : [continue]}}]]
judge chain_ends [expr {$far == 0 && [llength $ends] == 2 * $scan_chains}] \
  "chain ends from their pins: up to [tcl::mathfunc::max 0 {*}$ends] um"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals on M1 to M7 in the flow's settings, and M8 and M9 for supply only
set settings {}
set config [open $::env(SQS_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S*)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set layer_ok 1
foreach {key want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $want} {
    set layer_ok 0
  }
}
proc setting {settings key} {
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
}
judge routing_settings $layer_ok [format "signal layers %s to %s, clock from %s" \
  [setting $settings MIN_ROUTING_LAYER] [setting $settings MAX_ROUTING_LAYER] [setting $settings MIN_CLK_ROUTING_LAYER]]

set high_signal {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9} && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
set mesh {}
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        if {$type ni {POWER GROUND}} {
          lappend high_signal [$net getName]
        } else {
          dict set mesh "[$net getName] $layer" 1
        }
      }
    }
  }
}
judge supply_layers [expr {![llength $high_signal] && [dict size $mesh] == 4}] \
  "[llength $high_signal] signal shapes on M8 or M9, supply mesh on [lsort [dict keys $mesh]]"

puts "check_floorplan: $passed passed, $open open, $failed failed"
exit [expr {$failed ? 1 : 0}]
