# ------------------------------------------------------------------------------
# eco_mend.tcl
# Prescaler copy reset and crossing hold, routed ECO
# ------------------------------------------------------------------------------

# Applied to the detailed route of run mend-384a (the RTL of commit 05f40af).
# It gives that netlist the reset value of the keep-alive unit's KA_PRESCALE
# copy, and delays the clk_csr to clk paths that miss hold at the fast corner
# once the 30 ps phase tolerance is timed with one corner loaded.

source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_2_drt.odb 5_1_grt.sdc
set block  [ord::get_db_block]
set db     [ord::get_db]
set report $::env(REPORTS_DIR)/5_3_eco_mend.rpt
file delete $report
set channel [open $report w]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

grt::set_allow_congestion [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)}]
global_route -start_incremental

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_mend: net [$net getName] has no driver"
}

# ------------------------------------------------------------------------------
# KA_PRESCALE copy reset
# ------------------------------------------------------------------------------

# Each prescale_seen bit was synthesized as D = NOR(prescale_n, reset), with
# prescale_n the QN of the register bit. A bit that resets to 1 needs
# D = prescale | reset = NAND(prescale_n, reset_n): the NOR becomes a NAND of
# the same footprint, fed by one inverter of the reset net.
set prescale_reset 899
set reset_net      ""
set reset_n_net    ""

for {set bit 0} {$bit < 16} {incr bit} {
  if {!(($prescale_reset >> $bit) & 1)} continue
  set flop [$block findInst [format {u_ka.prescale_seen\[%d\]$_SDFF_PN0_} $bit]]
  if {$flop eq "NULL"} {
    error "eco_mend: no reset-0 flop for prescale_seen bit $bit"
  }
  set gate   [net_driver [[$flop findITerm D] getNet]]
  set master [[$gate getMaster] getName]
  if {![regexp {^NOR2x1_ASAP7_75t_(\w+)$} $master -> flavor]} {
    error "eco_mend: prescale_seen bit $bit is driven by $master, not a NOR2x1"
  }
  set source [net_driver [[$gate findITerm A] getNet]]
  if {![string match [format {u_csr.prescale\\\[%d\\\]$_SDFFE_PN*} $bit] [$source getName]]} {
    error "eco_mend: prescale_seen bit $bit gate input A comes from [$source getName]"
  }
  set b_net [[$gate findITerm B] getNet]
  if {$reset_net eq ""} {
    set reset_net $b_net
    set location  [$gate getLocation]
    set inverter  [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_prescale_reset_inv]
    set reset_n_net [odb::dbNet_create $block eco_prescale_reset_n]
    [$inverter findITerm A] connect $reset_net
    [$inverter findITerm Y] connect $reset_n_net
    $inverter setLocation {*}$location
    $inverter setPlacementStatus PLACED
  } elseif {$b_net ne $reset_net} {
    error "eco_mend: prescale_seen bit $bit gate input B is [$b_net getName], not [$reset_net getName]"
  }
  $gate swapMaster [$db findMaster NAND2x1_ASAP7_75t_$flavor]
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect $reset_n_net
  $flop rename [format {u_ka.prescale_seen\[%d\]$_SDFF_PN1_} $bit]
  puts $channel [format "prescale_seen bit %2d  %-10s NAND2x1_ASAP7_75t_%s, B from eco_prescale_reset_n" \
                   $bit [$gate getName] $flavor]
}
if {$reset_net eq ""} {
  error "eco_mend: no prescale_seen bit changed"
}

# The chain file that the flow hands off names the flops too
set channel [open $::env(SQS_CHAIN_FILE)]
set chains  [read $channel]
close $channel
for {set bit 0} {$bit < 16} {incr bit} {
  if {(($prescale_reset >> $bit) & 1)} {
    set old [format {u_ka.prescale_seen[%d]$_SDFF_PN0_} $bit]
    set new [format {u_ka.prescale_seen[%d]$_SDFF_PN1_} $bit]
    if {[string first $old $chains] < 0 && [string first $new $chains] < 0} {
      error "eco_mend: prescale_seen bit $bit is not in $::env(SQS_CHAIN_FILE)"
    }
    set chains [string map [list $old $new] $chains]
  }
}
set channel [open $::env(SQS_CHAIN_FILE) w]
puts -nonewline $channel $chains
close $channel

# ------------------------------------------------------------------------------
# Crossing hold
# ------------------------------------------------------------------------------

# Hold misses from clk_csr to clk at the fast corner, measured on the final
# database of mend-384a by scripts/check_clock_pair.tcl (func, one corner
# loaded). The flow timed them with both corners loaded, where the generated
# clk_csr takes the slow latency, and saw them met. The delay goes on the
# crossing's own branch, right after the clk_csr register, so that the clk
# paths into the same flop keep their setup slack. A BUFx2_ASAP7_75t_R adds
# about 14 ps at the fast corner, and each count leaves at least 15 ps.
#   start register                  endpoint                              slack   buffers
set crossings {
  {u_csr.req_addr\[2\]$_SDFFE_PN0P_}   {scan_lockup_0_98/D}                  -77.4   7
  {u_csr.req_wdata\[27\]$_SDFFE_PN0P_} {u_csr.wdata_q\[27\]$_SDFFE_PN0P_/D}  -11.9   3
  {u_csr.req_addr\[11\]$_SDFFE_PN0P_}  {u_csr.addr_q\[11\]$_SDFFE_PN0P_/D}   -9.7    3
  {u_csr.req_addr\[5\]$_SDFFE_PN0P_}   {u_csr.addr_q\[5\]$_SDFFE_PN0P_/D}    -2.0    2
  {u_csr.req_wdata\[16\]$_SDFFE_PN0P_} {u_csr.wdata_q\[16\]$_SDFFE_PN0P_/D}  0.4     2
  {u_csr.req_addr\[9\]$_SDFFE_PN0P_}   {u_csr.addr_q\[9\]$_SDFFE_PN0P_/D}    2.7     1
}

set index 0
foreach {start end slack count} $crossings {
  set path [lindex [find_timing_paths -from [get_pins $start/QN] -to [get_pins $end] -path_delay min] 0]
  if {$path eq ""} {
    error "eco_mend: no path from $start to $end"
  }
  set load      [get_property [lindex [get_property $path points] 1] pin]
  set load_name [get_full_name $load]
  set load_inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $load]]]]
  if {$load_inst eq "NULL"} {
    error "eco_mend: no cell for $load_name"
  }
  set location [$load_inst getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  for {set i 1} {$i <= $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $load] -load_pins $load \
      -buffer_name eco_crossing_${index}_$i -net_name eco_crossing_${index}_${i}_net -location [list $x $y]
  }
  puts $channel [format "crossing %d  %-32s %8.1f ps  %d buffers before %s" $index $end $slack $count $load_name]
  incr index
}

# ------------------------------------------------------------------------------
# Legalization and global route
# ------------------------------------------------------------------------------

# Only the new cells move. The NAND gates keep their NOR's footprint.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $channel [format "%-24s %8d" "instances inserted" [expr {[llength [$block getInsts]] - [dict size $before]}]]
puts $channel [format "%-24s %8d" "nets to reroute" $unrouted]
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_mend_placed.odb
