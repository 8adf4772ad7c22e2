# ==============================================================================
# layout_picture.tcl
# Writes instance boxes of a database for the layout picture
# ==============================================================================

# Run by openroad with SQS_PICTURE_ODB and SQS_PICTURE_BOXES set. Each line of
# the output is: kind lx ly ux uy, in um, with kind die, macro, cell or pin.

read_db $::env(SQS_PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SQS_PICTURE_BOXES) w]

proc box_line {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

box_line $out die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox] $dbu
  } elseif {[$master getType] eq "CORE"} {
    box_line $out cell [$inst getBBox] $dbu
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out pin [$bpin getBBox] $dbu
  }
}
close $out
