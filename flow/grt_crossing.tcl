# ------------------------------------------------------------------------------
# grt_crossing.tcl
# Hold between clk and clk_csr, one mode per run
# ------------------------------------------------------------------------------

# The paths between clk and clk_csr carry the 30 ps phase tolerance in their
# hold uncertainty. The stock hold repair left them short: after the global
# route of run mend-384a it stopped at -99.3 ps on a lockup latch fed from
# the bridge (RSZ-0064), and five bridge registers came out of the detailed
# route a few ps short as well. This step times only those paths, in the
# mode that SQS_MODE names, and delays each one that misses hold at the fast
# corner by SQS_CROSSING_HOLD_MARGIN with buffers on its own branch, right
# after the launching register, so that the other paths into the same
# capture register keep their setup slack. The margin covers the change
# from the global route's parasitics to the extracted ones.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(SQS_CONSTRAINTS)/sqs_$::env(SQS_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set mode   $::env(SQS_MODE)
set margin $::env(SQS_CROSSING_HOLD_MARGIN)
set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_1_grt_crossing_$mode.rpt
set channel [open $report w]

# A BUFx2_ASAP7_75t_R with a short output wire adds about 14 ps at the fast
# corner. The count per branch is capped, so a path that needs more is left
# to the next round and to the report.
set buffer_delay 14.0
set buffer_limit 12

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
grt::set_allow_congestion [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)}]

# First cell input after the launching register's output
proc branch_pin {path} {
  set seen_output 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      return ""
    }
    set direction [get_property $pin direction]
    if {$seen_output && $direction eq "input"} {
      return $pin
    }
    if {$direction eq "output"} {
      set seen_output 1
    }
  }
  return ""
}

# Slack, endpoint and branch pin of each path that misses the margin. The
# path objects of one search are freed by the next, so each search is read
# out before the next one starts.
proc hold_misses {slack_max} {
  set misses {}
  foreach {from to} {clk_csr clk clk clk_csr} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay min -corner fast -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $slack_max] {
      set pin [branch_pin $path]
      lappend misses [list [get_property $path slack] \
                        [get_full_name [get_property $path endpoint]] \
                        [expr {$pin eq "" ? "" : [get_full_name $pin]}]]
    }
  }
  return $misses
}

# ------------------------------------------------------------------------------
# Rounds of delay
# ------------------------------------------------------------------------------

set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  set need [dict create]
  set worst [dict create]
  foreach miss [hold_misses $margin] {
    lassign $miss slack endpoint name
    if {$name eq ""} {
      puts $channel [format "round %d  %-48s %8.1f ps  no branch pin" $round $endpoint $slack]
      continue
    }
    set count [expr {min($buffer_limit, int(ceil(($margin - $slack) / $buffer_delay)))}]
    if {![dict exists $need $name] || [dict get $need $name] < $count} {
      dict set need $name $count
      dict set worst $name [list $slack $endpoint]
    }
  }
  if {![dict size $need]} {
    break
  }

  # The insertion legalizes each buffer on the placer's grid, which the
  # placer builds only in its own first run (a division by zero otherwise).
  global_route -start_incremental
  if {$round == 1} {
    detailed_placement
  }
  set index 0
  dict for {name count} $need {
    set pin  [get_pins $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} {
      error "grt_crossing: no instance for $name"
    }
    set location [$inst getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    for {set i 1} {$i <= $count} {incr i} {
      set tag crossing_${mode}_${round}_${index}_$i
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name $tag -net_name ${tag}_net -location [list $x $y]
      incr inserted
    }
    lassign [dict get $worst $name] slack endpoint
    puts $channel [format "round %d  %-48s %8.1f ps  %2d buffers before %s" $round $endpoint $slack $count $name]
    incr index
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------

puts $channel [format "%-40s %6d" "buffers inserted in $mode" $inserted]
foreach {from to} {clk_csr clk clk clk_csr} {
  foreach {check delay corner} {setup max slow hold min fast} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                        -path_delay $delay -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      puts $channel [format "%-5s %-7s to %-7s no timed path" $check $from $to]
      continue
    }
    puts $channel [format "%-5s %-7s to %-7s %9.1f ps at %s" $check $from $to \
                     [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $channel

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
