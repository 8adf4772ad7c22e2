# ------------------------------------------------------------------------------
# handoff_abstract.tcl
# Abstract LEF and final netlist for the hand-off
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit. SQS_ODB names the database, SQS_LEF and
# SQS_NETLIST the outputs.

proc give_up {message} {
  puts "handoff_abstract: FAIL $message"
  exit 1
}

foreach name {SQS_ODB SQS_LEF SQS_NETLIST} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set odb $::env(SQS_ODB)
if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb ($message)"
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Fill, taps and other cells without a signal pin are left out, as in the
# flow's own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
if {[catch {write_verilog -remove_cells $physical $::env(SQS_NETLIST)} message]} {
  give_up "cannot write the netlist ($message)"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {[catch {write_abstract_lef -bloat_occupied_layers $::env(SQS_LEF)} message]} {
  give_up "cannot write the abstract ($message)"
}

puts "handoff_abstract: [$block getName] written to [file tail $::env(SQS_LEF)] and\
  [file tail $::env(SQS_NETLIST)], [llength $physical] physical-only masters left out"
