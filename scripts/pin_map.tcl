# ------------------------------------------------------------------------------
# pin_map.tcl
# Pin and bump map of the final database
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit. SQS_ODB names the database, SQS_BUMPS the
# bump feed points (signoff/sqs.bumps.toml) and SQS_PIN_MAP the output.
# Coordinates are in um from the die's lower left corner.

proc give_up {message} {
  puts "pin_map: FAIL $message"
  exit 1
}

foreach name {SQS_ODB SQS_BUMPS SQS_PIN_MAP} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set odb $::env(SQS_ODB)
if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb ($message)"
}
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

# A pin belongs to the die edge nearest its centre. West and east pins are
# ordered from south to north, north and south pins from west to east.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    give_up "[$bterm getName] has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [dict create \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend pins $edge [list $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [expr {$x / $unit}] [expr {$y / $unit}]]
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# The feed points of each bump lie under its pad, so each point is assigned
# to the grid cell that holds it, with the pitch and pad size from the
# file's own header.
set handle [open $::env(SQS_BUMPS)]
set text [read $handle]
close $handle
if {![regexp {(\d+) VDD and (\d+) VSS bumps of ([0-9.]+) um on a ([0-9.]+) um grid} $text -> \
        expected(VDD) expected(VSS) pad pitch]} {
  give_up "no bump count, pad and pitch in the header of $::env(SQS_BUMPS)"
}

# Feed points that land on their own net's M9 straps in this database. The
# file is written from the floorplan, so a later grid change shows here.
foreach name {VDD VSS} {
  set straps($name) {}
  set net_object [$block findNet $name]
  if {$net_object eq "NULL"} {
    give_up "no net $name in [file tail $odb]"
  }
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                                    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
      }
    }
  }
}

proc on_strap {name x y} {
  foreach strap $::straps($name) {
    lassign $strap xmin ymin xmax ymax
    if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
      return 1
    }
  }
  return 0
}

# Bump centres, from the file's own comment lines
set centres {}
foreach line [split $text "\n"] {
  if {[regexp {^# bump (\w+) ([-0-9.]+) ([-0-9.]+)$} $line -> net cx cy]} {
    lappend centres [list $net $cx $cy]
  }
}

# Each feed point belongs to the nearest bump of its own net
set bumps {}
set net ""
foreach line [split $text "\n"] {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
  if {[regexp {^\]} $line]} {
    set net ""
    continue
  }
  if {$net eq "" || ![regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer px py]} continue
  set best ""
  set best_distance Inf
  foreach centre $centres {
    lassign $centre centre_net cx cy
    set distance [expr {max(abs($px - $cx), abs($py - $cy))}]
    if {$centre_net eq $net && $distance < $best_distance} {
      set best $centre
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $pad / 2.0} {
    give_up "$net feed point $px $py lies under no $net pad"
  }
  lassign $best centre_net cx cy
  dict lappend bumps [list $net $cx $cy] [list $layer $cx $cy [on_strap $net $px $py]]
}

foreach name {VDD VSS} {
  set count [llength [lmap key [dict keys $bumps] {expr {[lindex $key 0] eq $name ? 1 : [continue]}}]]
  if {$count != $expected($name)} {
    give_up "$count $name bumps found in the feed points, the header gives $expected($name)"
  }
}

# ------------------------------------------------------------------------------
# Map file
# ------------------------------------------------------------------------------

set file [open $::env(SQS_PIN_MAP) w]
puts $file "# Generated by scripts/pin_map.tcl from [file normalize $odb] and\
  $::env(SQS_BUMPS); do not edit."
puts $file [format "# Die %.3f by %.3f um, core from %.3f %.3f to %.3f %.3f um." \
  [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}] \
  [expr {[$core xMin] / $unit}] [expr {[$core yMin] / $unit}] \
  [expr {[$core xMax] / $unit}] [expr {[$core yMax] / $unit}]]
puts $file ""
puts $file [format "%-6s  %5s  %-16s  %-9s  %-5s  %9s  %9s" "# edge" order pin direction layer x y]
set total 0
foreach edge {west north east south} {
  if {![dict exists $pins $edge]} continue
  set order 0
  foreach entry [lsort -real -index 0 [dict get $pins $edge]] {
    lassign $entry along name direction layer x y
    puts $file [format "%-6s  %5d  %-16s  %-9s  %-5s  %9.3f  %9.3f" $edge [incr order] $name \
      $direction $layer $x $y]
    incr total
  }
}
puts $file ""
puts $file [format "# Bumps of %s um on a %s um grid, centred on the pads. Landed counts the feed" $pad $pitch]
puts $file "# points on an M9 strap of the bump's own net in this database."
puts $file [format "%-6s  %-6s  %-5s  %9s  %9s  %6s  %6s" "# bump" net layer x y points landed]
set index 0
set landed_total 0
set points_total 0
foreach key [lsort -index 0 [lsort -real -index 2 [lsort -real -index 1 [dict keys $bumps]]]] {
  set points [dict get $bumps $key]
  lassign [lindex $points 0] layer cx cy
  set landed [tcl::mathop::+ {*}[lmap point $points {lindex $point 3}]]
  incr landed_total $landed
  incr points_total [llength $points]
  puts $file [format "%-6s  %-6s  %-5s  %9.3f  %9.3f  %6d  %6d" B[incr index] [lindex $key 0] \
    $layer $cx $cy [llength $points] $landed]
}
close $file

puts "pin_map: $total pins on [dict size $pins] edges and $index bumps written to $::env(SQS_PIN_MAP),\
  $landed_total of $points_total feed points on their own M9 straps"
