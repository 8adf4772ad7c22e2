# ------------------------------------------------------------------------------
# scan_order.tcl
# Scan chain order traced from the final database
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit. SQS_ODB names the database and
# SQS_CHAIN_ORDER the output. Each chain is followed from scan_in[i] through
# buffers and inverters to a scan input or a lockup latch, and on from that
# element's output, until it reaches the gate that drives scan_out[i]. The
# script exits non-zero when a chain forks, breaks or ends on another port,
# or when a scan flop is on no chain.

proc give_up {message} {
  puts "scan_order: FAIL $message"
  exit 1
}

foreach name {SQS_ODB SQS_CHAIN_ORDER} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set odb $::env(SQS_ODB)
if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb ($message)"
}
set block [ord::get_db_block]

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock port that a clock pin traces back to through buffers, inverters
# and clock gates
array set domain_of_net {}
proc clock_domain {net} {
  global domain_of_net
  if {$net eq "NULL"} {
    return none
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
    return [set domain_of_net($net) none]
  }
  set inst [$driver getInst]
  if {[string match ICG* [master_name $inst]]} {
    set input CLK
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} [master_name $inst]]} {
    set input A
  } else {
    return [set domain_of_net($net) none]
  }
  return [set domain_of_net($net) [clock_domain [[$inst findITerm $input] getNet]]]
}

# ------------------------------------------------------------------------------
# Chain elements
# ------------------------------------------------------------------------------

# Every chain element reachable from a net through buffers and inverters: the
# SI pin of a scan flop, the D pin of a latch, or the input of the cell that
# drives a scan output port.
# The scan output port that a cell drives, directly or through buffers, or ""
proc scan_out_index {inst} {
  set insts [list $inst]
  while {[llength $insts]} {
    set inst [lindex $insts end]
    set insts [lrange $insts 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
          return $index
        }
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|HB)} [master_name [$load getInst]]]} {
          lappend insts [$load getInst]
        }
      }
    }
  }
  return ""
}

proc chain_sinks {net} {
  set found {}
  set nets [list $net]
  set seen [dict create $net 1]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [master_name $inst]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[regexp {^(DLL|DHL)} $master]} {
        if {$pin eq "D"} {
          lappend found [list latch $inst]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
            dict set seen [$output getNet] 1
            lappend nets [$output getNet]
          }
        }
      } elseif {[scan_out_index $inst] ne ""} {
        lappend found [list end $inst]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  give_up "[plain_name $inst] has no connected output"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  give_up "no scan_in ports in [file tail $odb]"
}

set flops_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [master_name $inst]]} {
    incr flops_total
  }
}

set lines {}
set on_chain [dict create]
set lengths {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    give_up "scan_in\[$chain\] is not connected"
  }
  set position 0
  set flops 0
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {plain_name [lindex $sink 1]}]
      give_up "chain $chain forks or breaks after position $position: [llength $sinks] scan inputs\
        on [$net getName] ([lrange $names 0 3])"
    }
    lassign [lindex $sinks 0] kind inst
    if {$kind eq "end"} {
      set index [scan_out_index $inst]
      if {$index != $chain} {
        give_up "chain $chain ends on scan_out\[$index\]"
      }
      break
    }
    if {[dict exists $on_chain $inst]} {
      give_up "chain $chain returns to [plain_name $inst]"
    }
    dict set on_chain $inst $chain
    set clock [clock_domain [[$inst findITerm CLK] getNet]]
    lappend lines [format "%-7d  %-8d  %s  %s" $chain $position [plain_name $inst] $clock]
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr latches
    }
    incr position
    set net [output_net $inst]
  }
  lappend lengths $flops
}

set chained [expr {[dict size $on_chain] - $latches}]
if {$chained != $flops_total} {
  give_up "[expr {$flops_total - $chained}] of $flops_total scan flops are on no chain"
}

# ------------------------------------------------------------------------------
# Chain order file
# ------------------------------------------------------------------------------

set file [open $::env(SQS_CHAIN_ORDER) w]
puts $file "# Generated by scripts/scan_order.tcl from [file normalize $odb]; do not edit."
puts $file "# chain  position  element  clock"
puts $file [join $lines "\n"]
close $file

puts "scan_order: $chains chains of [lsort -unique -integer $lengths] flops, $latches lockup latches,\
  $flops_total scan flops in all, written to $::env(SQS_CHAIN_ORDER)"
