# ------------------------------------------------------------------------------
# pins.tcl
# Places the block pins by interface and edge
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

# Pins on the west and east edges are on M4, the others on M5. Each list is
# spread evenly over its segments in the order given, one track apart at
# least, so buses keep their bit order along the edge.
proc place_edge_pins {names segments} {
  set block [ord::get_db_block]
  set length 0.0
  foreach segment $segments {
    set length [expr {$length + [lindex $segment 2] - [lindex $segment 1]}]
  }
  set step [expr {$length / [llength $names]}]
  if {$step < 0.096} {
    error "pins: [llength $names] pins do not fit on [format %.1f $length] um"
  }
  set offset [expr {$step / 2}]
  set segment_index 0
  foreach name $names {
    lassign [lindex $segments $segment_index] edge low high
    while {$low + $offset > $high} {
      set offset [expr {$offset - ($high - $low)}]
      incr segment_index
      lassign [lindex $segments $segment_index] edge low high
    }
    # M4 and M5 tracks both start at 0.012 um on a 0.048 um pitch
    set along [expr {$low + $offset}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    set offset [expr {$offset + $step}]
    switch $edge {
      west  { set layer M4; set location [list 0.15 $along]; set size {0.3 0.024} }
      east  { set layer M4; set location [list [expr {$::plan(die_ux) - 0.15}] $along]; set size {0.3 0.024} }
      north { set layer M5; set location [list $along [expr {$::plan(die_uy) - 0.15}]]; set size {0.024 0.3} }
      south { set layer M5; set location [list $along 0.15]; set size {0.024 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# ------------------------------------------------------------------------------
# West, east and north interfaces
# ------------------------------------------------------------------------------

place_edge_pins [port_names stg_* rf_*] $::plan(pins,west)
place_edge_pins [port_names dsp_* ka_*] $::plan(pins,east)
place_edge_pins [port_names cpl_*]      $::plan(pins,north)

# ------------------------------------------------------------------------------
# South centre: register interface, clocks, resets and TAP
# ------------------------------------------------------------------------------

# Clocks and resets take the middle of the centre gap, with the write half of
# the register interface to their west and the read half to their east.
set write_ports [port_names csr_aw* csr_w* csr_b*]
set read_ports  [port_names csr_ar* csr_r*]
set centre_ports [port_names clk clk_csr rst_n rst_csr_n tck trst_n tms tdi tdo]
place_edge_pins [concat $write_ports $centre_ports $read_ports] $::plan(pins,centre)

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each chain has its input and output side by side. The chains are shared
# out in order over the scan gaps, one gap for all of them with three pairs.
set chains [llength [port_names scan_in*]]
set segments [llength $::plan(pins,scan)]
set first 0
for {set index 0} {$index < $segments} {incr index} {
  set last [expr {($index + 1) * $chains / $segments}]
  set names {}
  if {$index == 0} {
    lappend names scan_en
  }
  for {set chain $first} {$chain < $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_edge_pins $names [list [lindex $::plan(pins,scan) $index]]
  set first $last
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced { }]"
}
