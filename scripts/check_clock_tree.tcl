# ------------------------------------------------------------------------------
# check_clock_tree.tcl
# Clock insertion delay and spread in every mode
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit, once per corner. SQS_CORNER is slow or fast,
# SQS_ODB names the database (the final one by default) and SQS_SPEF its
# parasitics. Without SQS_SPEF the SPEF beside the database is read, and
# where there is none the parasitics are estimated from placement, which the
# output says. SQS_SDC_DIR names another constraints folder, as a test
# input. Every miss is printed and the script exits non-zero, as it does when
# a file, a library or a report cannot be read.

set root     [file normalize [file join [file dirname [info script]] ..]]
set results  "$root/build/flow/results/asap7/sqs/base"
set odb      [expr {[info exists ::env(SQS_ODB)] ? $::env(SQS_ODB) : "$results/6_final.odb"}]
set sdc_dir  [expr {[info exists ::env(SQS_SDC_DIR)] ? $::env(SQS_SDC_DIR) : "$root/constraints"}]
set modes    {func shift capture bist}
set clocks   {clk clk_csr}

set max_insertion 350.0
set max_spread    80.0

proc give_up {message} {
  puts "check_clock_tree: FAIL $message"
  exit 1
}

if {![info exists ::env(SQS_CORNER)] || $::env(SQS_CORNER) ni {slow fast}} {
  give_up "SQS_CORNER must be slow or fast"
}
set corner $::env(SQS_CORNER)

# ------------------------------------------------------------------------------
# One run per mode
# ------------------------------------------------------------------------------

# Constraints of one mode cannot be cleared before the next is read, so each
# mode is timed in its own run of this script, with SQS_MODE set.
if {![info exists ::env(SQS_MODE)]} {
  if {![file exists $odb]} {
    give_up "missing database $odb"
  }
  set missed {}
  foreach mode $modes {
    set ::env(SQS_MODE) $mode
    set status [catch {exec openroad -no_init -no_splash -threads 3 -exit [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {![regexp {^\[(WARNING|INFO)} $line] && [string trim $line] ni {"" "child process exited abnormally"}} {
        puts $line
      }
    }
    if {$status} {
      lappend missed $mode
    }
  }
  unset ::env(SQS_MODE)
  if {[llength $missed]} {
    puts "check_clock_tree: FAIL $corner corner in [join $missed {, }]"
    exit 1
  }
  puts "check_clock_tree: PASS $corner corner in every mode"
  exit 0
}
set mode $::env(SQS_MODE)
if {$mode ni $modes} {
  give_up "SQS_MODE $mode is not one of $modes"
}

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------

# The Liberty lists are the flow's own, so the corner matches what the flow
# timed. A single corner is loaded per run.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set list_name [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {[catch {exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk \
              WORK_HOME=$root/build/flow print-$list_name print-ADDITIONAL_LIBS} printed]} {
  give_up "cannot list the $corner Liberty files ($printed)"
}
set libraries {}
foreach line [split $printed "\n"] {
  if {[regexp {^(\w+): (.*)$} $line -> name files]} {
    dict set libraries $name $files
  }
}
if {![dict exists $libraries $list_name] || [llength [dict get $libraries ADDITIONAL_LIBS]] != 4} {
  give_up "the flow gave no $list_name or not four macro libraries"
}
foreach file [concat [dict get $libraries $list_name] [dict get $libraries ADDITIONAL_LIBS]] {
  if {[catch {read_liberty $file} message]} {
    give_up "cannot read $file ($message)"
  }
}

if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb ($message)"
}

set spef [expr {[info exists ::env(SQS_SPEF)] ? $::env(SQS_SPEF) : "[file rootname $odb].spef"}]
if {[file exists $spef]} {
  if {[catch {read_spef $spef} message]} {
    give_up "cannot read $spef ($message)"
  }
  set parasitics "SPEF [file tail $spef]"
} elseif {[info exists ::env(SQS_SPEF)]} {
  give_up "missing SPEF $spef"
} else {
  # The flow builds and times the tree with clock wires on M5, so the
  # estimate uses the same layer instead of the platform's clock average.
  source $flow_home/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement with M5 clock wires, no SPEF"
}
puts "check_clock_tree: [file tail $odb], $corner corner, $mode mode, parasitics $parasitics"

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Every register and latch clock pin, and every macro pin on a clock net.
# Clock gates are part of the tree, not sinks of it.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {![dict size $sinks]} {
  give_up "no register or macro clock pins in [file tail $odb]"
}

# ------------------------------------------------------------------------------
# Clock-path slew limit
# ------------------------------------------------------------------------------

# A set_max_transition -clock_path in any constraint file asks for the slew
# at every pin of the tree to be read as well.
set slew_limit ""
foreach file [glob -nocomplain $sdc_dir/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {\s([0-9]+(?:\.[0-9]+)?)(?:\s|$)} $line -> value]} {
        give_up "cannot read the limit in [file tail $file]: $line"
      }
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $handle
}

# Tree pins are found by walking each clock net from its port through the
# buffers, inverters and clock gates.
proc tree_pins {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Arrival at every sink
# ------------------------------------------------------------------------------

set failed 0
proc judge {name ok detail} {
  global failed
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

set sdc "$sdc_dir/sqs_$mode.sdc"
if {![file exists $sdc]} {
  give_up "missing constraints $sdc"
}
if {[catch {read_sdc $sdc} message]} {
  give_up "cannot read $sdc ($message)"
}
set_propagated_clock [all_clocks]

# Arrival at the late corner of the mode's derates, in ps, less the ideal
# time of the edge. The rising edge is read, but behind a clock gate whose
# test enable is held at 1 (shift) the timer propagates only the falling edge,
# so there the falling edge is read instead and the pins are counted.
proc finite {value} {
  return [expr {[string is double -strict $value] && $value > -1e30 && $value < 1e30}]
}

set arrivals {}
set unclocked {}
set no_arrival {}
set by_fall 0
dict for {name pin} $sinks {
  set found [get_property $pin clocks]
  if {![llength $found]} {
    lappend unclocked $name
    continue
  }
  set clock ""
  foreach candidate $found {
    if {[get_name $candidate] in $clocks} {
      set clock $candidate
      break
    }
  }
  if {$clock eq ""} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![finite $arrival]} {
    set arrival [get_property $pin arrival_max_fall]
    if {![finite $arrival]} {
      lappend no_arrival $name
      continue
    }
    set arrival [expr {$arrival - 1e12 * [$clock time fall]}]
    incr by_fall
  }
  lappend arrivals [list $name [get_name $clock] $arrival]
}
if {![llength $arrivals]} {
  give_up "no clk or clk_csr sink has an arrival in $mode"
}

set sorted   [lsort -real -index 2 $arrivals]
set earliest [lindex $sorted 0]
set latest   [lindex $sorted end]
set spread   [expr {[lindex $latest 2] - [lindex $earliest 2]}]
set label    "$corner $mode"
puts [format "%-14s  sinks %6d   max %7.1f ps   min %7.1f ps   spread %6.1f ps" \
  $label [llength $arrivals] [lindex $latest 2] [lindex $earliest 2] $spread]
foreach clock $clocks {
  set own [lmap entry $arrivals {expr {[lindex $entry 1] eq $clock ? [lindex $entry 2] : [continue]}}]
  if {[llength $own]} {
    puts [format "  %-12s  sinks %6d   max %7.1f ps   min %7.1f ps" $clock [llength $own] \
      [tcl::mathfunc::max {*}$own] [tcl::mathfunc::min {*}$own]]
  }
}
puts "  latest   [lmap entry [lrange $sorted end-2 end] {format {%s %.1f} [lindex $entry 0] [lindex $entry 2]}]"
puts "  earliest [lmap entry [lrange $sorted 0 2] {format {%s %.1f} [lindex $entry 0] [lindex $entry 2]}]"

judge "insertion $label" [expr {[lindex $latest 2] <= $max_insertion}] \
  [format "%.1f ps at %s, limit %.0f ps" [lindex $latest 2] [lindex $latest 0] $max_insertion]
judge "spread $label" [expr {$spread <= $max_spread}] \
  [format "%.1f ps over clk and clk_csr, limit %.0f ps" $spread $max_spread]
judge "clocked $label" [expr {![llength $unclocked] && ![llength $no_arrival]}] \
  [string trim "[llength $unclocked] sinks without a clock, [llength $no_arrival] without an arrival [lrange [concat $unclocked $no_arrival] 0 2]"]
if {$by_fall} {
  puts "  note: $by_fall sinks read at the falling edge, which alone reaches them in $mode"
}

# Slew at every tree pin, where a mode asks for it
if {$slew_limit ne ""} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach clock $clocks {
    foreach name [tree_pins $clock] {
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
  }
  judge "slew $label" [expr {$over == 0}] \
    [format "%d tree pins over %s ps, worst %.1f ps at %s" $over $slew_limit $worst $worst_pin]
}

if {$slew_limit eq ""} {
  puts "check_clock_tree: no set_max_transition -clock_path in $sdc_dir, so tree slew is not read"
}
if {$failed} {
  puts "check_clock_tree: FAIL $failed misses at $corner $mode ($parasitics)"
  exit 1
}
puts "check_clock_tree: PASS $corner $mode ($parasitics)"
