# ------------------------------------------------------------------------------
# plan.tcl
# Macro and pin geometry of the floorplan
# ------------------------------------------------------------------------------

# Sourced by the macro and pin scripts. Everything is derived from the core
# box of the loaded block, in microns, and kept in ::plan.

set plan_block [ord::get_db_block]
set plan_dbu   [$plan_block getDbUnitsPerMicron]
set plan_core  [$plan_block getCoreArea]
set plan_die   [$plan_block getDieArea]

array unset ::plan
set ::plan(core_lx) [expr {double([$plan_core xMin]) / $plan_dbu}]
set ::plan(core_ly) [expr {double([$plan_core yMin]) / $plan_dbu}]
set ::plan(core_ux) [expr {double([$plan_core xMax]) / $plan_dbu}]
set ::plan(core_uy) [expr {double([$plan_core yMax]) / $plan_dbu}]
set ::plan(die_ux)  [expr {double([$plan_die xMax]) / $plan_dbu}]
set ::plan(die_uy)  [expr {double([$plan_die yMax]) / $plan_dbu}]

# ------------------------------------------------------------------------------
# Grids and spacing
# ------------------------------------------------------------------------------

# Macro corners sit on the site grid in x and on a 2.16 um grid in y, which
# holds both the row height and the M4 track pitch, so every macro pin is on
# an M4 track.
set ::plan(site)       0.054
set ::plan(macro_y)    2.16
set ::plan(keepout)    $::env(MACRO_ROWS_HALO_X)

# A pin channel leaves 5.4 um of rows between two keep-outs for the banks'
# input registers, BIST muxes and hold buffers. The side gaps take the scan
# pins of eight chains each, and the centre gap the 123 register interface,
# clock, reset and TAP pins.
set ::plan(channel)    9.72
set ::plan(side_gap)   10.8
set ::plan(centre_gap) 17.28

proc plan_snap_x {x} {
  set steps [expr {floor(($x - $::plan(core_lx)) / $::plan(site) + 1e-6)}]
  return [expr {$::plan(core_lx) + $steps * $::plan(site)}]
}

proc plan_snap_y {y {up 0}} {
  set steps [expr {($y - $::plan(core_ly)) / $::plan(macro_y)}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::plan(core_ly) + $steps * $::plan(macro_y)}]
}

proc plan_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "plan: macro $name is not in the netlist"
  }
  return $inst
}

proc plan_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Staging row
# ------------------------------------------------------------------------------

# Banks stand flush with the south edge, bank 0 at the west, in pairs whose
# west bank is mirrored so that both face the channel between them. The
# widest gap is at the centre, under the register interface, the TAP and the
# clock pins, and the row is centred on that gap unless the east column needs
# the room.
set ::plan(banks) {}
foreach inst [$plan_block getInsts] {
  if {[regexp {^u_stage\.g_bank\\\[(\d+)\\\]\.u_bank\.u_macro$} [$inst getName] -> index]} {
    lappend ::plan(banks) [list $index [$inst getName]]
  }
}
set ::plan(banks) [lmap entry [lsort -integer -index 0 $::plan(banks)] {lindex $entry 1}]
set plan_pairs [expr {[llength $::plan(banks)] / 2}]
if {$plan_pairs < 1 || [llength $::plan(banks)] % 2} {
  error "plan: [llength $::plan(banks)] staging banks do not form pairs"
}
lassign [plan_size [plan_macro [lindex $::plan(banks) 0]]] bank_w bank_h

proc plan_gap {pair pairs} {
  return [expr {$pair == $pairs / 2 - 1 ? $::plan(centre_gap) : $::plan(side_gap)}]
}

set row_width 0.0
set centre_offset 0.0
for {set pair 0} {$pair < $plan_pairs} {incr pair} {
  set row_width [expr {$row_width + 2 * $bank_w + $::plan(channel)}]
  if {$pair < $plan_pairs - 1} {
    set gap [plan_gap $pair $plan_pairs]
    if {$pair == $plan_pairs / 2 - 1} {
      set centre_offset [expr {$row_width + $gap / 2}]
    }
    set row_width [expr {$row_width + $gap}]
  }
}

set east_width 0.0
foreach name {u_dispatch.u_map.u_macro u_dispatch.u_tail_bank.u_macro u_ka.u_interval.u_macro} {
  set east_width [expr {max($east_width, [lindex [plan_size [plan_macro $name]] 0])}]
}
set east_room [expr {$east_width + 2 * $::plan(keepout) + 2 * $::plan(channel)}]
set centred [expr {($::plan(core_lx) + $::plan(core_ux)) / 2 - $centre_offset}]
set x [expr {max($::plan(core_lx), min($centred, $::plan(core_ux) - $east_room - $row_width))}]
set ::plan(row_lx) [plan_snap_x $x]
set x $::plan(row_lx)
set ::plan(gaps) {}
for {set pair 0} {$pair < $plan_pairs} {incr pair} {
  set west [lindex $::plan(banks) [expr {2 * $pair}]]
  set east [lindex $::plan(banks) [expr {2 * $pair + 1}]]
  set west_x [plan_snap_x $x]
  set east_x [plan_snap_x [expr {$x + $bank_w + $::plan(channel)}]]
  set ::plan(macro,$west) [list $west_x $::plan(core_ly) MY]
  set ::plan(macro,$east) [list $east_x $::plan(core_ly) R0]
  set x [expr {$east_x + $bank_w}]
  if {$pair < $plan_pairs - 1} {
    set gap [plan_gap $pair $plan_pairs]
    lappend ::plan(gaps) [list $x [expr {$x + $gap}]]
    set x [expr {$x + $gap}]
  }
}
set ::plan(row_ux) $x
set ::plan(row_uy) [expr {$::plan(core_ly) + $bank_h}]

# ------------------------------------------------------------------------------
# East column
# ------------------------------------------------------------------------------

# The controller map, the tail bank and the keep-alive intervals stand flush
# with the east edge, pins west toward the dispatch pipeline, stacked from
# the south so that the upper east edge is left for the dispatch ports.
set y $::plan(core_ly)
foreach name {u_dispatch.u_map.u_macro u_dispatch.u_tail_bank.u_macro u_ka.u_interval.u_macro} {
  lassign [plan_size [plan_macro $name]] width height
  set ::plan(macro,$name) [list [plan_snap_x [expr {$::plan(core_ux) - $width}]] $y R0]
  set y [plan_snap_y [expr {$y + $height + 2 * $::plan(keepout)}] 1]
}
set ::plan(east_uy) [expr {$y - 2 * $::plan(keepout)}]

set ::plan(east_lx) $::plan(core_ux)
foreach name {u_dispatch.u_map.u_macro u_dispatch.u_tail_bank.u_macro u_ka.u_interval.u_macro} {
  set ::plan(east_lx) [expr {min($::plan(east_lx), [lindex $::plan(macro,$name) 0])}]
}
# The dispatch pipeline needs at least two channel widths between the row
# and the east column.
if {$::plan(row_ux) + 2 * $::plan(keepout) + 2 * $::plan(channel) > $::plan(east_lx)} {
  error "plan: the core is too narrow for the staging row and the east column"
}

# ------------------------------------------------------------------------------
# Head bank
# ------------------------------------------------------------------------------

# The head bank stands in the north-east corner, pins west toward the
# completion input. At the centre of the north edge its keep-out blocked M2
# and M4 across the middle of the arbiter band, where global route overflowed
# most (runs/congestion.rst).
set name u_cpl.u_head_bank.u_macro
lassign [plan_size [plan_macro $name]] width height
set ::plan(macro,$name) [list \
  [plan_snap_x [expr {$::plan(core_ux) - $width}]] \
  [plan_snap_y [expr {$::plan(core_uy) - $height}]] R0]
set ::plan(head_lx) [lindex $::plan(macro,$name) 0]
set ::plan(head_ux) [expr {$::plan(head_lx) + $width}]
set ::plan(head_ly) [lindex $::plan(macro,$name) 1]
if {$::plan(head_ly) - 2 * $::plan(keepout) < $::plan(east_uy)} {
  error "plan: the head bank meets the east column"
}

set ::plan(macros) [concat $::plan(banks) \
  u_dispatch.u_map.u_macro u_dispatch.u_tail_bank.u_macro u_ka.u_interval.u_macro \
  u_cpl.u_head_bank.u_macro]

# ------------------------------------------------------------------------------
# Pin segments
# ------------------------------------------------------------------------------

# Each segment is {edge low high} along the edge, clear of macros and their
# keep-outs. Pins never stand where a macro meets the die edge.
set keep $::plan(keepout)
set ::plan(pins,west)  [list [list west [expr {$::plan(row_uy) + $keep}] $::plan(core_uy)]]
set ::plan(pins,east)  [list [list east [expr {$::plan(east_uy) + $keep}] [expr {$::plan(head_ly) - $keep}]]]
set ::plan(pins,north) [list [list north $::plan(core_lx) [expr {$::plan(head_lx) - $keep}]]]

set centre [expr {$plan_pairs / 2 - 1}]
set ::plan(pins,centre) {}
set ::plan(pins,scan) {}
set index 0
foreach gap $::plan(gaps) {
  set segment [list south [expr {[lindex $gap 0] + $keep}] [expr {[lindex $gap 1] - $keep}]]
  if {$index == $centre} {
    lappend ::plan(pins,centre) $segment
  } else {
    lappend ::plan(pins,scan) $segment
  }
  incr index
}
if {![llength $::plan(pins,scan)]} {
  set ::plan(pins,scan) $::plan(pins,centre)
}
