# ------------------------------------------------------------------------------
# cts_pre.tcl
# Macro clock pins off the tree before synthesis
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

# Clock wires are estimated on M5, where the tree is routed, rather than at the
# platform's average clock resistance.
set_wire_rc -clock -layer M5
