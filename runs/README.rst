==========
Run table
==========

Each run that decided something is listed in the following table. Times are
in ps and areas in um2. WNS and TNS are the flow's report at the stage
reached, with estimated parasitics and ideal clocks.

================== ====== ============== ====== ========== ==== ======== ======= ========= ===================
Run                QUEUES Stage reached  WNS    TNS        Hold Overflow DRC     Cell area Record
================== ====== ============== ====== ========== ==== ======== ======= ========= ===================
trial-512          512    global place   -612   -1,964,591 n/a  n/a      n/a     18,379    trial_synthesis.rst
trial-384          384    global place   -443   -1,008,155 n/a  n/a      n/a     14,970    trial_synthesis.rst
centred-384        384    global place   n/a    n/a        n/a  n/a      n/a     14,970    this table
backend-trial      384    global route   n/a    n/a        n/a  139,893  n/a     n/a       backend_trial.rst
frozen-384         384    detailed place -599   -985,672   -9   n/a      n/a     17,748    first_full_pass.rst
place-td-kept      384    global route   -599   -638,451   n/a  153,717  n/a     17,748    global_route.rst
place-wl-060       384    global route   -1,227 -2,038,041 n/a  53,785   n/a     n/a       global_route.rst
place-wl-052       384    global route   -1,283 -2,268,912 n/a  72,978   n/a     n/a       global_route.rst
place-td-unkept    384    global route   -1,198 -2,199,042 n/a  54,445   n/a     17,104    global_route.rst
second-384         384    global route   -676   -5,553,911 -45  54,652   n/a     n/a       second_pass.rst
routed-384         384    sign-off       -1,760 -4,738,000 -171 54,652   249,142 18,081    routed_pass.rst
trees-384a         384    detailed place -384   n/a        n/a  n/a      n/a     n/a       placed_trees.rst
trees-384b         384    detailed place -350   -369,534   n/a  n/a      n/a     16,884    placed_trees.rst
trees-384b-grt     384    global route   -298   -1,377,352 13   19,405   n/a     n/a       placed_trees.rst
trees-384c         384    detailed place -191   -131,407   n/a  n/a      n/a     16,951    placed_trees.rst
trees-384c-grt     384    global route   -204   -391,717   13   20,138   n/a     n/a       placed_trees.rst
nextstate-384a     384    detailed place -36    -3,182     n/a  n/a      n/a     18,849    placed_next_state.rst
nextstate-384a-grt 384    global route   -154   -809,788   14   80,163   n/a     n/a       placed_next_state.rst
nextstate-384b     384    detailed place -199   -166,377   n/a  n/a      n/a     18,954    placed_next_state.rst
nextstate-384c     384    detailed place -149   -73,317    n/a  n/a      n/a     18,644    placed_next_state.rst
nextstate-384d     384    detailed place -190   -111,069   n/a  n/a      n/a     18,838    placed_next_state.rst
nextstate-384e     384    detailed place -137   -116,903   n/a  n/a      n/a     18,884    placed_next_state.rst
floorplan-384a     384    global route   -222   -1,225,086 11   97,325   n/a     n/a       congestion.rst
floorplan-384b     384    global route   -178   -670,617   9    98,116   n/a     n/a       congestion.rst
floorplan-384c     384    global route   -222   -1,114,056 10   115,632  n/a     n/a       congestion.rst
reorder-384a       384    global route   -148   -99,330    12   114,313  n/a     19,342    congestion.rst
centre-384a        384    global route   -194   -177,081   12   155,146  n/a     n/a       congestion.rst
noports-384a       384    global route   -148   -98,829    13   112,064  n/a     n/a       congestion.rst
scanorder-384a     384    clock tree     -53    -14,502    13   n/a      n/a     n/a       scan_reorder.rst
scanorder-384b     384    clock tree     -53    -14,833    14   n/a      n/a     n/a       scan_reorder.rst
decode-384a        384    detailed place -207   n/a        n/a  n/a      n/a     n/a       congestion.rst
gaps-384a          384    place repair   -176   n/a        n/a  n/a      n/a     n/a       congestion.rst
clockgate-384a     384    clock tree     -286   n/a        12   n/a      n/a     n/a       clock_tree.rst
clockgate-384b     384    clock tree     -391   n/a        14   n/a      n/a     n/a       clock_tree.rst
revert-384a        384    global route   -264   -320,328   14   27,765   n/a     n/a       congestion.rst
hybrid-384a        384    global route   -190   -106,202   13   41,279   n/a     n/a       congestion.rst
pairs-384a         384    detailed place -386   -797,474   n/a  n/a      n/a     n/a       congestion.rst
status-384a        384    global route   -284   -419,413   11   103,747  n/a     n/a       congestion.rst
hybrid-384b        384    global route   -357   -624,072   8    327,186  n/a     n/a       congestion.rst
balance-384a       384    clock tree     -264   -320,328   n/a  n/a      n/a     n/a       clock_tree.rst
balance-384b       384    clock tree     -237   -325,400   n/a  n/a      n/a     n/a       clock_tree.rst
balance-384c       384    clock tree     -260   -361,800   n/a  n/a      n/a     n/a       clock_tree.rst
balance-384d       384    clock tree     -244   -334,800   n/a  n/a      n/a     n/a       clock_tree.rst
balance-384e       384    clock tree     -241   -335,200   n/a  n/a      n/a     n/a       clock_tree.rst
balance-384f       384    clock tree     -241   -332,700   n/a  n/a      n/a     n/a       clock_tree.rst
revert-384b        384    global route   -241   -332,700   n/a  27,844   n/a     n/a       clock_tree.rst
pairs-384b         384    global route   -369   -803,104   n/a  19,105   n/a     n/a       congestion.rst
rowbus-384a        384    global route   -321   -176,375   3    953      n/a     n/a       congestion.rst
rowbus-384a-route  384    sign-off       -887   -1,471,000 -241 953      30,404  17,303    routed_rowbus.rst
rowbus-384a-eco    384    ECO, stopped   -887   -1,472,819 -200 953      n/a     n/a       routed_rowbus.rst
rootlane-384a      384    global route   -199   -334,520   4    11,814   n/a     n/a       congestion.rst
rootlane-384b      384    global route   -193   -231,381   -12  11,127   n/a     n/a       congestion.rst
leafspan-384a      384    global route   -679   -737,773   -95  1,056    n/a     n/a       leaf_span.rst
leafspan-384b      384    global route   -926   -888,484   -128 979      n/a     n/a       leaf_span.rst
rowbus-384a-eco2   384    ECO, stopped   -557   n/a        15   953      140,677 n/a       leaf_span.rst
ungated-384a       384    global route   -696   -1,006,597 -120 1,342    n/a     n/a       ungated_times.rst
release-d7da33e    384    sign-off       -887   -1,470,725 -241 953      30,404  17,303    release.rst
portbuf-384a       384    global route   -600   -950,687   -60  1,192    n/a     n/a       port_buffers.rst
grtrep-384a        384    global route   -687   -1,014,833 -184 1,355    n/a     n/a       grt_repair.rst
grtrep-384b        384    global route   -591   -673,927   -69  1,326    n/a     n/a       grt_repair.rst
pbgr-384a          384    global route   -604   -912,167   -119 1,262    n/a     n/a       port_buffers.rst
release-1.0        384    sign-off       -941   -1,837,243 -145 1,342    26,507  17,559    release.rst
pbgr-384a-route    384    sign-off       -813   -1,652,000 -144 1,262    25,327  18,168    routed_pbgr.rst
clkm4-384a         384    global route   -707   -997,362   -66  1,121    n/a     n/a       clock_layers.rst
clkm5-384a         384    global route   -625   -1,076,320 -51  1,545    n/a     n/a       clock_layers.rst
clkm6-384a         384    global route   -698   -1,025,107 -21  1,793    n/a     n/a       clock_layers.rst
cone-384a          384    global route   -908   -967,095   -76  1,374    n/a     n/a       port_buffers.rst
cone-384b          384    global route   -634   -759,782   -150 1,378    n/a     n/a       port_buffers.rst
cone-384b-route    384    sign-off       -825   -1,198,000 -185 1,378    27,693  18,199    routed_cone.rst
store-384a         384    global route   -748   -1,088,934 -161 2,018    n/a     n/a       scan_capture.rst
store-384a-hold    384    global route   -748   -1,088,934 -14  n/a      n/a     n/a       grt_hold.rst
store-384b         384    global route   -748   -1,084,313 -14  n/a      n/a     n/a       grt_hold.rst
store-384b-route   384    detailed route n/a    n/a        n/a  2,018    33,924  n/a       grt_hold.rst
mend-384a          384    detailed route -999   -1,065,877 -59  27,683   102,415 n/a       mend.rst
x4                 384    global route   -605   n/a        -87  2,746    n/a     n/a       mend.rst
arb-trial          384    global route   -269   -275,400   n/a  12,992   n/a     n/a       mend.rst
mend-384a-eco      384    sign-off       -1,203 -1,899,000 -76  27,683   102,286 19,237    mend.rst
nocorr-384-t4      384    global route   -741   n/a        n/a  355      n/a     n/a       group_flags.rst
group-384a-t4      384    global route   -562   n/a        n/a  117      n/a     n/a       group_flags.rst
group-384a         384    detailed route -514   n/a        -24  117      27,066  n/a       group_flags.rst
group-384b         384    sign-off       -658   -1,215,000 -37  117      27,066  18,406    group_flags.rst
group-384b-drt7    384    detailed route n/a    n/a        n/a  117      12,695  n/a       group_flags.rst
group-384c         384    final GDS      n/a    n/a        n/a  117      27,066  n/a       metal_gaps.rst
pass9-384a         384    sign-off       -659   -1,232,000 -37  117      8,540   18,406    route_passes.rst
================== ====== ============== ====== ========== ==== ======== ======= ========= ===================

The runs revert-384a, hybrid-384a, status-384a and hybrid-384b take the
arbiter of commit abe27e8 and the netlists built on it through the tree and
global route, and their WNS, TNS and hold are the tree stage's report; the
arbiter of revert-384a is the current one. The run pairs-384a was stopped
after detailed placement, and its WNS and TNS are that stage's report. The
balance runs rebuild the tree of revert-384a with the clock balancing of
runs/clock_tree.rst section 5, and their WNS and TNS are the tree stage's
report at SS. The floorplan runs, reorder-384a, centre-384a and noports-384a take the
RTL of commit 15aeb5a through the tree,
repair and global route with the floorplan changes of runs/congestion.rst. Their WNS, TNS and
hold are the flow's report after the tree (flow constraints, estimated
parasitics, propagated clocks), and the cell area of reorder-384a leaves out
the macros and the tap cells. The run decode-384a places the arbiter with
its strobe decode by queue group, and its WNS is the placement stage's own
report; it was stopped in the tree stage. The run gaps-384a failed in
detailed placement, and its WNS is the repair's last report. The clockgate runs build the
tree of floorplan-384c with the clock gates copied next to their register
clusters, and their WNS and hold are the tree stage's report. The
scanorder runs rebuild the tree of nextstate-384a with the chains reordered
after it, and their figures are the tree stage's report.

The nextstate runs place the arbiter of commit 15aeb5a, with and without
the later changes of the other units. Their WNS and TNS are
scripts/check_placed_timing.tcl in func at SS, and nextstate-384a, whose RTL
is the current one, gives the same figures in capture and bist. Hold, overflow and DRC are not available before clock tree synthesis and
routing. The place-* runs compare placement modes on the frozen netlist,
each routed globally with four congestion iterations. Their WNS and TNS are
the func mode at SS with estimated parasitics. The run second-384 is the committed flow after
those changes, and its WNS, TNS and hold are the flow's report after the
tree and repair. The run routed-384 took that database through four passes
of detailed routing, the final views and the whole sign-off run. Its WNS and TNS
are the sign-off run's func mode at SS and its hold the worst over the
modes at FF, with extracted parasitics. Its overflow is that of the global route it started
from, its DRC count the detailed router's violations after the last pass,
and its cell area the sign-off run's, without macros. The runs trees-384a, trees-384b and trees-384c place the RTL
of commits 0cb1efc and abe27e8, which changed the arbiter after the freeze for
placed timing, with the buffer trees and setup repair of the placement
stage. Their WNS and TNS are the func mode at SS with estimated parasitics,
and their cell area leaves out the macros and the tap cells. The runs
trees-384b-grt and trees-384c-grt are the same databases after the tree, setup and hold repair
and global route. Its WNS, TNS and hold are the flow's report after the
tree with the flow constraints (scan enable free, estimated parasitics,
propagated clocks), so they also time the shift paths at 900 MHz. The run backend-trial took the trial netlist through the clock
trees and a global route of three congestion iterations, with setup repair
left out, to try the new stage scripts. The run frozen-384 is the frozen
RTL. Its cell area includes the repair of placement and leaves out the
macros (27,175 um2 with them). The run centred-384 moved the staging row east so that the gap
carrying the clock and reset pins stands at the middle of the south edge,
which the floorplan check had failed in trial-384. It skipped the flow's
timing metrics to save about twenty minutes, so it gives no WNS or TNS. Its
floorplan check on the globally placed database passed every item except
the macro keep-outs (860 cells straddle them before legalization). The check
now runs after detailed placement, where all 23 items pass. The layout picture sqs_gpl_384.png shows that
run after global placement: macros in blue, standard cells in green. Cells still stand
over the staging banks at this stage, because global placement is not
legalized.

The leafspan runs rebuild the tree of rowbus-384a on its placed database
with the keep-alive leaves split by span, and go on to global route. Their
WNS, TNS and hold are the flow's report at global route, with the flow
constraints, estimated parasitics and propagated clocks. The run
rowbus-384a-eco2 is the second post-route ECO trial on a copy of the routed
database of rowbus-384a. Its WNS and hold are the flow's estimate after
repair and before the reroute, and its DRC count is the router's
violations after the first pass of the reroute, which was stopped in its
second.

The run ungated-384a is the RTL with the keep-alive time flops on the
register tree, from synthesis through global route at 4 threads. Its WNS,
TNS and hold are the flow's report at global route.

The run release-d7da33e is ``make signoff`` on commit d7da33e with the
routed database of rowbus-384a, whose figures it repeats. The run
release-1.0 is ``make signoff`` on commit 21415df from an empty build
folder, the RTL of ungated-384a routed in detail. Its WNS and TNS are the
sign-off run's func mode at SS and its hold the worst over the modes at
FF, with extracted parasitics.

The run portbuf-384a is the RTL of ungated-384a with the port buffers moved
to their pins, from global placement through global route at 4 threads.
The grtrep runs repair slew and capacitance on the first global route of
ungated-384a and route the die again, without and with a 30% margin. The
run pbgr-384a is the committed flow of both changes on the same RTL, from
global placement through global route at 4 threads. The WNS, TNS and hold
of these runs are the flow's report at the end of the global route stage.

The run pbgr-384a-route is pbgr-384a routed in detail by the committed
stages and timed by the sign-off run of ``make signoff``, whose WNS and TNS
are func mode at SS and whose hold is the worst over the modes at FF. The
clkm runs route the tree database of pbgr-384a globally once, with the
clock nets on M4, M5 or M6 to M7, and report that route without the
repair pass. The run cone-384a adds the move of the output registers'
input gates to pbgr-384a, from global placement through global route at
4 threads. The run cone-384b adds the scan output buffers, and its clock
tree and global route ran at 8 threads. The run store-384a is the RTL of
commit 1d209e6, whose dispatch store reads a defined entry for every
pointer value, through global route with the same flow at 4 threads.
The run cone-384b-route is cone-384b routed in detail and timed by the
sign-off run of ``make signoff``, as pbgr-384a-route. The run
store-384a-hold applies the hold repair of flow/grt_hold.tcl to the global
route of store-384a. The incremental route of that step reports no
overflow. The run store-384b is the committed global route stage of
commit 8f9de89 on the tree database of store-384a, and store-384b-route
its detailed route, which was not timed or signed off.

The run mend-384a is ``make final`` of commit 9b91859, whose WNS, TNS and
hold are the flow's report after the hold repair on the global route, and
whose DRC count is the router's violations after its fourth pass. The run
x4 is the same flow with the class correction of commit e0a74e1 removed,
and arb-trial the same flow with that correction rebuilt from one flag
(runs/patches/arb_admin_mate.patch); both stopped after the first global
route, and their overflow is that route's. The WNS and hold of x4 are the
first global route's report, and the WNS and TNS of arb-trial the tree
stage's. The run mend-384a-eco is the routed database of mend-384a with the
ECO of flow/eco_mend.tcl, the layout of the RTL of commits 89107b0 to 4ba64ff. Its WNS and TNS
are the sign-off run's func mode at SS and its hold the worst over the
modes at FF, with extracted parasitics, its overflow that of the global
route of mend-384a, and its DRC count the router's violations after the
ECO's reroute.

The run nocorr-384-t4 is commit 4ba64ff with the arbiter change of commit
e0a74e1 reverted, and group-384a-t4 is commit 52b923f, both from synthesis
through the first global route at four threads. Their WNS is the flow's
estimate on that route. The run group-384a is ``make final`` of commit
52b923f, whose WNS and hold are the flow's report after the hold repair on
the global route, whose overflow is that of the first global route and
whose DRC count is the router's violations after its fourth pass. Its
sign-off run did not finish, and its database was not kept. The run
group-384b is ``make final`` of commit 27fda82 from an empty build folder.
Its WNS and TNS are the sign-off run's func
mode at SS and its hold the worst over the modes at FF, with extracted
parasitics, its overflow that of its first global route, its DRC count the
router's violations after the fourth pass, and its cell area the sign-off
run's, without macros. The run group-384b-drt7 repeats its route stage with
three more passes; its DRC count is the router's violations after the
seventh pass. The run group-384c repeats group-384b from an empty build folder
through the final GDS, stage for stage. The run pass9-384a, the layout of
the current RTL, is ``make final`` of commit 1010cf0 on the build folder of
group-384c, with the detailed route ending after its tenth pass. Its
columns are measured as those of group-384b, except that its DRC count is
the router's violations after the tenth pass.
