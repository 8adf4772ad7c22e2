# ------------------------------------------------------------------------------
# macros.tcl
# Places the twelve macros as the floorplan plans them
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

# The tap step cuts the rows inside each keep-out, but the global placer
# spreads cells over the whole core, so every keep-out also gets a placement
# blockage to hold cells out of it before legalization.
set block  [ord::get_db_block]
set margin [expr {round($::plan(keepout) * [$block getDbUnitsPerMicron])}]
foreach name $::plan(macros) {
  lassign $::plan(macro,$name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

set macro_count [llength [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
}] ""]]
if {$macro_count != [llength $::plan(macros)]} {
  error "macros: the netlist has $macro_count macros and the plan places [llength $::plan(macros)]"
}
