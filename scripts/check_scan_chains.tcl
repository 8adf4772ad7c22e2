# ------------------------------------------------------------------------------
# check_scan_chains.tcl
# Chain file against the scan connections of a database
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit. SQS_ODB names the database (the final one
# by default) and SQS_CHAIN_FILE the chain file (build/flow/sqs_scan_chains.txt
# by default). Every element must take its scan data from the one listed
# before it, through buffers only, the first from its chain's scan_in port,
# and the last must reach its scan_out port through the scan-mode gate.
# Every scan flop must be listed once, with its clock, and the chains must be
# within one flop of each other in length. Every miss is printed and the
# script exits non-zero, as it does when a file cannot be read.

set root    [file normalize [file join [file dirname [info script]] ..]]
set odb     [expr {[info exists ::env(SQS_ODB)] ? $::env(SQS_ODB) : "$root/build/flow/results/asap7/sqs/base/6_final.odb"}]
set chains  [expr {[info exists ::env(SQS_CHAIN_FILE)] ? $::env(SQS_CHAIN_FILE) : "$root/build/flow/sqs_scan_chains.txt"}]
set misses  {}

proc give_up {message} {
  puts "check_scan_chains: FAIL $message"
  exit 1
}

proc miss {message} {
  global misses
  lappend misses $message
}

foreach file [list $odb $chains] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb: $message"
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

array set listed {}
set lines 0
set file [open $chains]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  incr lines
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position element clock]} {
    give_up "line $lines of $chains is not 'chain position element clock': $line"
  }
  if {![info exists listed($chain)]} {
    set listed($chain) {}
  }
  if {$position != [llength $listed($chain)]} {
    miss "chain $chain lists position $position after [llength $listed($chain)] elements"
  }
  lappend listed($chain) [list $element $clock]
}
close $file
if {$lines == 0} {
  give_up "$chains lists no element"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

array set instance_of {}
set scan_flops 0
foreach inst [$block getInsts] {
  set instance_of([string map {\\ {}} [$inst getName]]) $inst
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

proc scan_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [$inst findITerm SI]
  }
  if {[regexp {^(DLL|DHL)} $master]} {
    return [$inst findITerm D]
  }
  return NULL
}

# Source of a net through buffers: {port NAME}, {inst INST} or {}
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Clock port that a clock pin traces back to
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  return "?"
}

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------

array set seen {}
set lengths {}
set latches 0
foreach chain [lsort -integer [array names listed]] {
  set previous [list port "scan_in\[$chain\]"]
  set previous_clock ""
  set flops 0
  foreach entry $listed($chain) {
    lassign $entry element clock
    if {![info exists instance_of($element)]} {
      miss "chain $chain: $element is not in the database"
      set previous {}
      continue
    }
    set inst $instance_of($element)
    if {[info exists seen($element)]} {
      miss "chain $chain: $element is listed twice"
    }
    set seen($element) 1

    set input [scan_input $inst]
    if {$input eq "NULL"} {
      miss "chain $chain: $element is no scan flop or latch"
    } elseif {$previous ne "" && [source_of [$input getNet]] ne $previous} {
      set found [source_of [$input getNet]]
      set name [expr {[lindex $found 0] eq "inst" ? [[lindex $found 1] getName] : [lindex $found 1]}]
      miss "chain $chain: $element shifts from [string map {\\ {}} $name], not from the element listed before it"
    }

    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      set expected [clock_of $inst]
      set previous_clock $expected
    } else {
      incr latches
      set expected $previous_clock
    }
    if {$clock ne $expected} {
      miss "chain $chain: $element is listed on $clock but clocked by $expected"
    }
    set previous [list inst $inst]
  }
  lappend lengths $flops

  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    miss "chain $chain: no port scan_out\[$chain\]"
    continue
  }
  set gate [source_of [$port getNet]]
  set reached 0
  if {[lindex $gate 0] eq "inst"} {
    foreach iterm [[lindex $gate 1] getITerms] {
      if {[$iterm isInputSignal] && [source_of [$iterm getNet]] eq $previous} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    miss "chain $chain: the last element does not reach scan_out\[$chain\]"
  }
}

set listed_flops [tcl::mathop::+ {*}$lengths]
if {$listed_flops != $scan_flops} {
  miss "$listed_flops scan flops listed, $scan_flops in the database"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  miss "chain lengths run from [lindex $lengths 0] to [lindex $lengths end] flops"
}

if {[llength $misses]} {
  foreach message [lrange $misses 0 19] {
    puts "check_scan_chains: $message"
  }
  if {[llength $misses] > 20} {
    puts "check_scan_chains: ... [expr {[llength $misses] - 20}] more"
  }
  puts "check_scan_chains: FAIL [llength $misses] misses in $chains against $odb"
  exit 1
}
puts "check_scan_chains: PASS [array size listed] chains of [join [lsort -unique $lengths] { and }] flops,\
  $latches lockup latches, every link as listed"
