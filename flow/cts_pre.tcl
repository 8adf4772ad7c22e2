# ------------------------------------------------------------------------------
# cts_pre.tcl
# Macro clock pins and clock gates before the tree
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which arrives well before
# the registers'. Their clock pins are taken off the clock net here and hung on
# the nearest leaf of the register tree in cts_post.tcl.

set block [ord::get_db_block]
set ::sqs_macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "*clk" [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sqs_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

if {[llength $::sqs_macro_clock_pins] == 0} {
  error "cts_pre: no macro clock pin found"
}
puts "cts_pre: [llength $::sqs_macro_clock_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Clock gate strength
# ------------------------------------------------------------------------------

# Synthesis leaves every gate at ICGx1_ASAP7_75t_R, which took 35 to 67 ps at
# the slow corner into its branch's root buffer, with up to 99 ps of slew, and
# the spread of that delay went straight into the register arrivals. The gates
# are swapped to the SLVT x4 cell before the tree is built, so the builder
# balances against the delay that will stand.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts_pre: $swapped clock gates swapped to [$gate_master getName]"

# Clock wires are estimated on M5, where the tree is routed, rather than at the
# platform's average clock resistance.
set_wire_rc -clock -layer M5
