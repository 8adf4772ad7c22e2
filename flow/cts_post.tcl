# ------------------------------------------------------------------------------
# cts_post.tcl
# Macro clock pins, port budgets and repair after the tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------

# Each pin joins the nearest leaf buffer of its clock's register tree, so the
# macro is clocked with the registers around it. The tree builder names that
# tree after the root net with _regs appended, and gives the clock gates and
# lockup latches a tree of their own.
foreach entry $::sqs_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best      NULL
  set best_dist 0
  foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${root_name}_regs" [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set dist [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "NULL" || $dist < $best_dist} {
      set best      $leaf
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    error "cts_post: no leaf buffer of $root_name for $inst_name/$pin_name"
  }

  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "cts_post: %s/%s on %s, %.1f um away" $inst_name $pin_name \
    [$leaf_net getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# the constraints measure once the tree exists.
set ::clock_tree_built 1
source $::env(SQS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan order along the built tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup first, then hold, so that hold buffers go on the repaired paths
repair_timing_helper -setup -max_passes $::env(SQS_SETUP_REPAIR_PASSES)
repair_timing_helper -hold

# Hold buffers on the shift paths crowd the dispatch store and the east port
# buffers, where the default search window of the legalizer found no room.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_tns                                        >  $report
report_wns                                        >> $report
report_worst_slack -max                           >> $report
report_worst_slack -min                           >> $report
report_clock_skew                                 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1                                       >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area
