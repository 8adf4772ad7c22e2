# ------------------------------------------------------------------------------
# check_slvt.tcl
# SLVT share of the logic cells
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit. SQS_ODB names the database, by default the
# final one. The script exits non-zero when the share is over the limit or
# when the database cannot be read.

set root  [file normalize [file join [file dirname [info script]] ..]]
set odb   [expr {[info exists ::env(SQS_ODB)] ? $::env(SQS_ODB) :
                 "$root/build/flow/results/asap7/sqs/base/6_final.odb"}]
set limit 35.0

if {[catch {read_db $odb} message]} {
  puts "check_slvt: FAIL cannot read $odb ($message)"
  exit 1
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

# Fill, taps, end caps, decaps and any other cell without a signal pin are
# physical only and stay out of both counts.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set logic    0
set slvt     0
set physical 0
set macros   0
array set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[$master getType] in $physical_types || $signal_pins == 0} {
    incr physical
    continue
  }
  incr logic
  set vt [lindex [split [$master getName] _] end]
  incr by_vt($vt)
  if {$vt eq "SL"} {
    incr slvt
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$logic == 0} {
  puts "check_slvt: FAIL no logic cells in $odb"
  exit 1
}
set share [expr {100.0 * $slvt / $logic}]
set spread [join [lmap vt [lsort [array names by_vt]] {format "%s %d" $vt $by_vt($vt)}] ", "]
puts [format "check_slvt: %s" [file tail $odb]]
puts [format "  logic cells      %7d  (%s)" $logic $spread]
puts [format "  SLVT cells       %7d" $slvt]
puts [format "  physical only    %7d  (left out)" $physical]
puts [format "  macros           %7d  (left out)" $macros]
if {$share > $limit} {
  puts [format "check_slvt: FAIL SLVT share %.2f%% is over %.0f%% (%d of %d)" $share $limit $slvt $logic]
  exit 1
}
puts [format "check_slvt: PASS SLVT share %.2f%% within %.0f%% (%d of %d)" $share $limit $slvt $logic]
