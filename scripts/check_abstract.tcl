# ------------------------------------------------------------------------------
# check_abstract.tcl
# Port timing of the abstract against the block
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit, once per mode and corner. SQS_VIEWS names
# the hand-off folder, which holds sqs.lef, sqs_MODE_CORNER.lib, the block's
# own port timing in sqs_MODE_CORNER_ports.txt and the constraints. A
# one-instance wrapper of the abstract is timed with the mode's constraints,
# and every port's setup slack is held to the block's within the tolerance.
# Every miss is printed and the script exits non-zero, as it does when a
# file is missing or unreadable.

set root      [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set tolerance 10.0

# Interfaces by port name. trst_n is left out, see below.
set groups {
  stg_  {stg_*}
  rf_   {rf_*}
  dsp_  {dsp_*}
  ka_   {ka_*}
  cpl_  {cpl_*}
  csr_  {csr_*}
  scan_ {scan_*}
  tap   {tms tdi tdo}
  reset {rst_n rst_csr_n}
}

proc give_up {message} {
  puts "check_abstract: FAIL $message"
  exit 1
}

foreach name {SQS_VIEWS SQS_MODE SQS_CORNER} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set views  $::env(SQS_VIEWS)
set mode   $::env(SQS_MODE)
set corner $::env(SQS_CORNER)
if {$corner ni {slow fast}} {
  give_up "SQS_CORNER must be slow or fast"
}
set lef     "$views/sqs.lef"
set liberty "$views/sqs_${mode}_$corner.lib"
set ports   "$views/sqs_${mode}_${corner}_ports.txt"
set sdc     "$views/sqs_$mode.sdc"
foreach file [list $lef $liberty $ports $sdc] {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}

# ------------------------------------------------------------------------------
# Block figures
# ------------------------------------------------------------------------------

set latency {}
set block {}
set handle [open $ports]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^reference\s+(\S+)\s+\S+\s+([-0-9.]+)$} $line -> clock value]} {
    dict set latency $clock $value
  } elseif {[regexp {^port\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name direction clock nominal derated]} {
    dict set block $name [list $direction $clock $nominal $derated]
  }
}
close $handle
if {![dict size $latency] || ![dict size $block]} {
  give_up "no reference latency or no port in $ports"
}

# ------------------------------------------------------------------------------
# Platform, abstract and wrapper
# ------------------------------------------------------------------------------

# The kit's libraries warn of timing groups on output pins, thousands of
# lines that say nothing about this design.
suppress_message STA 1212

set list_name [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {[catch {exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk \
              WORK_HOME=$root/build/flow print-$list_name print-ADDITIONAL_LIBS print-TECH_LEF} printed]} {
  give_up "cannot list the $corner platform files ($printed)"
}
set platform {}
foreach line [split $printed "\n"] {
  if {[regexp {^(\w+): (.*)$} $line -> name files]} {
    dict set platform $name $files
  }
}
foreach name [list $list_name ADDITIONAL_LIBS TECH_LEF] {
  if {![dict exists $platform $name] || ![llength [dict get $platform $name]]} {
    give_up "the flow gave no $name"
  }
}
if {[catch {
  read_lef [dict get $platform TECH_LEF]
  read_lef $lef
  read_liberty $liberty
} message]} {
  give_up "cannot read the abstract ($message)"
}

set master [[ord::get_db] findMaster sqs]
if {$master eq "NULL"} {
  give_up "[file tail $lef] holds no macro sqs"
}

# Wrapper with one port for each signal pin of the abstract
set scalars {}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
    dict lappend buses $base [list $index $direction]
  } else {
    lappend scalars [list [$mterm getName] $direction]
  }
}
set names {}
set declarations {}
set connections {}
foreach scalar $scalars {
  lassign $scalar name direction
  lappend names $name
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
dict for {base bits} $buses {
  set indices [lmap bit $bits {lindex $bit 0}]
  lappend names $base
  lappend declarations "  [lindex $bits 0 1] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
  lappend connections ".$base\($base\)"
}
set wrapper [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
  "sqs_wrapper_[pid].v"]
set handle [open $wrapper w]
puts $handle "module sqs_wrapper ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  sqs u_sqs ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
set status [catch {
  read_verilog $wrapper
  link_design sqs_wrapper
} message]
file delete $wrapper
if {$status} {
  give_up "cannot link the wrapper of the abstract ($message)"
}

# The kit's cells are read for the constraints' driving cell and macro
# derates only. Read after the link, they stay out of the design.
foreach file [concat [dict get $platform $list_name] [dict get $platform ADDITIONAL_LIBS]] {
  if {[catch {read_liberty $file} message]} {
    give_up "cannot read $file ($message)"
  }
}

# Every pin of the abstract needs a timing port
set bare {}
foreach pin [get_pins u_sqs/*] {
  if {[$pin liberty_port] eq "NULL"} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  give_up "[llength $bare] pins of [file tail $lef] are not in [file tail $liberty]: [lrange $bare 0 4]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mode register is inside the block, and the view was written with it
# held, so its case analysis is left out. Everything else in the mode's file
# is read as written, with the clock and port files beside it.
set handle [open $sdc]
set text [read $handle]
close $handle
set kept {}
set located 0
foreach line [split $text "\n"] {
  if {[string match *sqs_mode_register_pin* $line]} continue
  if {[regexp {^set sqs_constraints } $line]} {
    set line "set sqs_constraints [list [file normalize $views]]"
    incr located
  }
  lappend kept $line
}
if {$located != 1} {
  give_up "[file tail $sdc] does not set sqs_constraints once"
}
set mode_sdc [file join [file dirname $wrapper] "sqs_${mode}_[pid].sdc"]
set handle [open $mode_sdc w]
puts $handle [join $kept "\n"]
close $handle
set status [catch {read_sdc $mode_sdc} message]
file delete $mode_sdc
if {$status} {
  give_up "cannot read the constraints of $mode on the abstract ($message)"
}

# The view leaves the derates out, and its arcs carry the block's own clock
# tree, which only a propagated clock keeps.
unset_timing_derate
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port slack of the abstract
# ------------------------------------------------------------------------------

# Worst setup slack of the paths from an input or to an output, and the
# clock of its budget, as in the block's figures
proc port_timing {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set side startpoint_clock
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set side endpoint_clock
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {none none}
  }
  set clock [get_property $worst $side]
  return [list [get_property $worst slack] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
}

# In the block the port budgets count from a reference register at the mean
# clock arrival, which the abstract does not contain. Its budgets count from
# the clock edge at the port, so each slack is moved by the reference
# latency of the budget's clock, earlier for inputs and later for outputs.
proc abstract_slack {name clock} {
  global latency
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    return "no such port in the abstract"
  }
  lassign [port_timing $port] slack found
  if {$slack eq "none"} {
    return none
  }
  if {$found ne $clock} {
    return "budget clock $found, in the block $clock"
  }
  if {![dict exists $latency $clock]} {
    return "no reference latency for $clock"
  }
  set sign [expr {[get_property $port direction] eq "input" ? -1 : 1}]
  return [format %.1f [expr {$slack + $sign * [dict get $latency $clock]}]]
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set misses {}
set compared 0
set largest 0.0
set largest_port ""
set rows {}
dict for {group patterns} $groups {
  foreach direction {input output} {
    set worst_block ""
    set worst_abstract ""
    set worst_derated ""
    dict for {name record} $block {
      lassign $record port_direction clock nominal derated
      if {$port_direction ne $direction} continue
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set member 1
        }
      }
      if {!$member} continue

      set abstract [abstract_slack $name $clock]
      incr compared
      if {![string is double -strict $abstract] && $abstract ne "none"} {
        lappend misses "$name: $abstract"
        continue
      }
      if {$nominal eq "none" || $abstract eq "none"} {
        if {$nominal ne $abstract} {
          lappend misses [format "%s: block %s, abstract %s" $name \
            [expr {$nominal eq "none" ? "unconstrained" : "$nominal ps"}] \
            [expr {$abstract eq "none" ? "unconstrained" : "$abstract ps"}]]
        }
        continue
      }
      if {abs($abstract - $nominal) > $tolerance} {
        lappend misses [format "%s: block %.1f ps, abstract %.1f ps, %+.1f ps" $name $nominal $abstract \
          [expr {$abstract - $nominal}]]
      } elseif {abs($abstract - $nominal) > abs($largest)} {
        set largest [expr {$abstract - $nominal}]
        set largest_port $name
      }
      if {$worst_block eq "" || $nominal < $worst_block} {
        set worst_block $nominal
      }
      if {$worst_abstract eq "" || $abstract < $worst_abstract} {
        set worst_abstract $abstract
      }
      if {$derated ne "none" && ($worst_derated eq "" || $derated < $worst_derated)} {
        set worst_derated $derated
      }
    }
    if {$worst_block ne ""} {
      lappend rows [list $group $direction $worst_block $worst_abstract $worst_derated]
    }
  }
}

puts "check_abstract: $mode mode, $corner corner, [file tail $liberty] against\
  [file tail $ports], tolerance $tolerance ps"
puts [format "  %-6s  %-6s  %10s  %10s  %8s  %12s" group side block abstract diff "block derated"]
foreach row $rows {
  lassign $row group direction nominal abstract derated
  puts [format "  %-6s  %-6s  %10.1f  %10.1f  %+8.1f  %12s" $group [expr {$direction eq "input" ? "in" : "out"}] \
    $nominal $abstract [expr {$abstract - $nominal}] $derated]
}
dict for {clock value} $latency {
  puts [format "  reference latency %-8s %8.1f ps" $clock $value]
}
puts [format "  largest difference within the tolerance %+.1f ps (%s)" $largest $largest_port]

if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    puts "FAIL  $mode $corner  $miss"
  }
  if {[llength $misses] > 20} {
    puts "FAIL  $mode $corner  and [expr {[llength $misses] - 20}] more"
  }
  puts "check_abstract: FAIL [llength $misses] of $compared ports at $mode $corner"
  exit 1
}
puts "check_abstract: PASS $compared ports at $mode $corner within $tolerance ps"
