# ------------------------------------------------------------------------------
# check_outline.tcl
# Recorded outline, core aspect and floorplan utilization
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit. SQS_ODB names the database whose outline is
# held to the record (the final one by default) and SQS_FLOORPLAN_ODB the
# floorplan database whose utilization is measured. Every miss is printed and
# the script exits non-zero, as it does when a file is missing or unreadable.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results "$root/build/flow/results/asap7/sqs/base"
set odb     [expr {[info exists ::env(SQS_ODB)] ? $::env(SQS_ODB) : "$results/6_final.odb"}]
set fp_odb  [expr {[info exists ::env(SQS_FLOORPLAN_ODB)] ? $::env(SQS_FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]

set target_utilization 52.0
set target_aspect      1.5

set failed 0
set judged 0
proc judge {name ok detail} {
  global failed judged
  incr judged
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

proc give_up {message} {
  puts "check_outline: FAIL $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Recorded outline
# ------------------------------------------------------------------------------

# The frozen record is runs/outline.txt. Until RTL freeze the outline that the
# flow computed from the synthesized netlist stands in for it. Both hold a die
# line and a core line of four numbers in um, either as "die x0 y0 x1 y1" or
# in the make form "export DIE_AREA = x0 y0 x1 y1". SQS_OUTLINE names another
# record, as a test input.
set record ""
set candidates [list "$root/runs/outline.txt" "$root/build/flow/outline.mk"]
if {[info exists ::env(SQS_OUTLINE)]} {
  set candidates [list $::env(SQS_OUTLINE)]
}
foreach candidate $candidates {
  if {[file exists $candidate]} {
    set record $candidate
    break
  }
}
if {$record eq ""} {
  give_up "no outline record ([join $candidates { or }])"
}

set number {([0-9]+(?:\.[0-9]*)?)}
set handle [open $record]
foreach line [split [read $handle] "\n"] {
  if {[regexp -nocase "^\\s*(?:export\\s+)?(die|core)(?:_area)?\\s*\[=:\]?\\s*$number\\s+$number\\s+$number\\s+$number\\s*$" \
         $line -> kind x0 y0 x1 y1]} {
    set recorded([string tolower $kind]) [list $x0 $y0 $x1 $y1]
  }
}
close $handle
foreach kind {die core} {
  if {![info exists recorded($kind)]} {
    give_up "no $kind line in [file tail $record]"
  }
}

# ------------------------------------------------------------------------------
# Outline of each database
# ------------------------------------------------------------------------------

proc open_block {path} {
  if {![file exists $path]} {
    give_up "missing database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    give_up "cannot read $path ($message)"
  }
  return [[$db getChip] getBlock]
}

proc box_um {box dbu} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }]
}

set final_block [open_block $odb]
set fp_block    [open_block $fp_odb]

puts "check_outline: record [file tail $record], database [file tail $odb], floorplan [file tail $fp_odb]"
foreach {label block} [list [file tail $odb] $final_block [file tail $fp_odb] $fp_block] {
  set dbu [$block getDbUnitsPerMicron]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set measured [box_um $box $dbu]
    set want [lmap value $recorded($kind) {format %.3f $value}]
    set same 1
    foreach a $measured b $want {
      if {round($a * $dbu) != round($b * $dbu)} {
        set same 0
      }
    }
    judge "$kind $label" $same "($measured) um, recorded ($want)"
  }
}

# ------------------------------------------------------------------------------
# Core aspect
# ------------------------------------------------------------------------------

# The core is a whole number of rows high and a whole number of sites wide, so
# 3:2 holds within one site of width or one row of height.
set dbu  [$final_block getDbUnitsPerMicron]
set rows [$final_block getRows]
if {![llength $rows]} {
  give_up "no placement rows in [file tail $odb]"
}
set site       [[lindex $rows 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core       [$final_block getCoreArea]
set core_w     [expr {double([$core dx]) / $dbu}]
set core_h     [expr {double([$core dy]) / $dbu}]
set width_off  [expr {abs($core_w - $target_aspect * $core_h)}]
set height_off [expr {abs($core_h - $core_w / $target_aspect)}]
judge aspect [expr {$width_off <= $site_width + 1e-6 || $height_off <= $row_height + 1e-6}] \
  [format "core %.3f x %.3f um, width off 3:2 by %.3f um (site %.3f), height by %.3f um (row %.3f)" \
    $core_w $core_h $width_off $site_width $height_off $row_height]

# ------------------------------------------------------------------------------
# Utilization at floorplan
# ------------------------------------------------------------------------------

# As the outline was sized: design cells and whole macros over the core, with
# the taps and end caps that the floorplan added left out.
set fp_dbu [$fp_block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $fp_dbu / $fp_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set fp_core     [$fp_block getCoreArea]
set core_area   [expr {double([$fp_core dx]) * [$fp_core dy] / $fp_dbu / $fp_dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "%.2f%% at floorplan (cells %.1f um2, macros %.1f um2, core %.1f um2), %.0f%% +- 1" \
    $utilization $cell_area $macro_area $core_area $target_utilization]

if {$failed} {
  puts "check_outline: FAIL $failed of $judged checks missed"
  exit 1
}
puts "check_outline: PASS outline, aspect and utilization"
