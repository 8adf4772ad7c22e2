.. ==========================================================================
.. open_items.rst
.. Open items of sign-off and the attempts made on each
.. ==========================================================================

===============================
Open items and their attempts
===============================

1 Scope
-------

Every item that the routed databases of rowbus-384a (commit addb85e),
release 1.0 (commit 21415df), pbgr-384a-route (the flow of commit
35edf3e on the release RTL), cone-384b-route (the flow of commit
bd2507f on the same RTL), mend-384a-eco (runs/mend.rst), group-384b
(runs/group_flags.rst) and pass9-384a (the layout of the current RTL,
runs/route_passes.rst) do not meet is listed below with the attempts made on it, its best figure and what limits it. An attempt counts here when it changed the design or
the flow for a cause found in a report, and was measured at global route or
later. Figures are at SS unless a corner is named. The records named in the
last column hold the report lines.

2 Setup at 900 MHz
------------------

The pick loop (``u_arb.win_onehot`` to ``u_arb.win_group``) and the
correction flag from the staging valids (``u_stage.drain0_target`` to
``u_arb.g_choice[*].correct_copy``) miss in ``func``, ``capture`` and
``bist``. The dispatch ready input ``dsp_tready`` misses its budget by
99.2 ps on the same run. The following table gives the attempts.

============== ================================================ ========== ========== ========== ============================
Run            Change                                           Placed     Global     Routed     Record
                                                                (ps)       route (ps) (ps)
============== ================================================ ========== ========== ========== ============================
routed-384     frozen RTL                                       -1,198     -676       -1,759.8   routed_pass.rst
trees-384c     arbiter changes for the placed paths, buffer     -191       -204       not routed placed_trees.rst
               trees and setup repair in placement
nextstate-384a pickable vector, admin flags and correction      -36.1      -154       not routed placed_next_state.rst
               flag from next-state values
rowbus-384a    staging buses along the bank pairs, winner       -282.1     -627.5     -887.3     congestion.rst section 7,
               number from the arbiter                                                           routed_rowbus.rst
rootlane-384a  staging valids joined at the root of the         -171.1     -561.6     not routed congestion.rst section 7
               correction flag
release-1.0    keep-alive time flops on the register tree       -229.4     -695.7     -941.2     release.rst
               (ungated-384a, routed)
pbgr-384a      port buffers at their pins, slew repair on the   -221.1     -604.3     -812.9     routed_pbgr.rst
               global route
cone-384a      output registers' input gates at their pins      -221.1     -908.2     not routed port_buffers.rst section 6
cone-384b      the same with the scan output buffers, routed    -221.1     -634.4     -824.7     routed_cone.rst
mend-384a      keep-alive, staging and TAP mends, with the      -346.4     -870.3     -1,203.4   mend.rst
               class correction after a keep-alive winner                             (ECO)
arb-trial      that correction from one flag and a registered   -248.2     not        not routed mend.rst section 3
               admin class (runs/patches/arb_admin_mate.patch)             reached
group-384b     that correction from flags per group of 16,      -211.5     -562.2     -658.2     group_flags.rst
               committed flow from an empty build folder
pass9-384a     group-384b's placement and global route, the     -211.5     -562.2     -659.2     route_passes.rst
               detailed route to its tenth pass
============== ================================================ ========== ========== ========== ============================

The best routed figure is -658.2 ps (group-384b, the current RTL). Before
the class correction it was -812.9 ps (pbgr-384a-route), on the correction
flag from ``u_stage.write_qid[6]``; release 1.0 reads -941.2 ps on the
same two loops. ``dsp_tready``, which missed by 490.4 ps in release 1.0,
reads -269.9 ps at the global route of pbgr-384a and -103.6 ps in
cone-384a, where it ends at a store entry's clock gate instead of the
output register, and -201.4 ps routed in cone-384b-route. The RTL of
commit 1d209e6, which differs in one read decode of the dispatch store,
read -747.8 ps at global route against -634.4 ps for cone-384b (run
store-384a), with the worst path in the pick loop both times. Both loops cross the
arbiter band two or three times, and the band's congestion lengthens them
at global route and again in the route. The same placement read -627.5,
-678.6 and -925.6 ps at global route with three clock trees (runs
leafspan-384a and leafspan-384b, leaf_span.rst), so a figure before the
route predicts the routed one only to a few hundred picoseconds. A change
of the pick loop's cycle behaviour (a registered class choice or a
correction flag one cycle later) is an architecture change that needs its
own review, and none was made. The class correction after a keep-alive
winner (commit e0a74e1) added about 200 ps to the correction paths at
placement and tenfold overflow, and the routed layout of that RTL
(mend-384a-eco) missed by 1,203.4 ps on the pick loop into the correction
registers.

3 Hold
------

The worst hold misses of rowbus-384a are scan links into keep-alive time
flops, whose clock leaves are late and slow. The following table gives the
attempts.

=================== ============================================= ====================================== =====================
Run                 Change                                        Figure                                 Record
=================== ============================================= ====================================== =====================
routed-384 ECO      hold repair on the routed pass                -112.6 ps left after 88 minutes        routed_pass.rst
scanorder-384b      chains reordered after the tree               hold buffers 13,078 to 3,431           scan_reorder.rst
rowbus-384a         (routed, no ECO)                              -238.0 ps SS, -241.2 ps FF             routed_rowbus.rst
rowbus-384a-eco     hold and setup repair on the routed database  -199.5 ps, router stopped (DRT-1231)   routed_rowbus.rst
leafspan-384a, -b   keep-alive leaves split by span               -95.1 and -128.4 ps at global route    leaf_span.rst
rowbus-384a-eco2    slew, hold and setup repair, router retried   +15.0 ps estimated before the reroute; leaf_span.rst
                                                                  reroute not finished
ungated-384a        keep-alive time flops on the register tree    1,847 hold buffers; -119.9 ps at       ungated_times.rst
                                                                  global route, none on keep-alive flops
release-1.0         (ungated-384a routed, no ECO)                 -109.1 ps SS, -144.6 ps FF on clk_csr  release.rst
                                                                  to clk paths of the AXI4-Lite bridge
pbgr-384a-route     (port buffers at their pins, routed, no ECO)  -108.4 ps SS, -144.0 ps FF, the same    routed_pbgr.rst
                                                                  bridge paths (u_csr.req_wdata)
clkm6-384a          clock trunks on M6 and M7                     -20.6 ps at global route against       clock_layers.rst
                                                                  -65.8 ps, overflow 1,121 to 1,793
cone-384b-route     (output register cones at their pins, routed) -92.8 ps SS, -184.6 ps FF, on write    routed_cone.rst
                                                                  buffer entries into staging bank data
                                                                  inputs; input hold -14.9 ps at FF
store-384a-hold     hold repair on the global route, with the     -161.1 to -14.1 ps at FF at global     grt_hold.rst
                    port reference read after its parasitics      route, 30 endpoints left, 1,856
                                                                  buffers; routed, not timed
mend-384a-eco       the same repair, routed, with the crossing    -20.7 ps SS, -75.8 ps FF, 45           mend.rst
                    hold ECO of flow/eco_mend.tcl                 endpoints, write buffer slots into
                                                                  the staging drain; clk_csr to clk
                                                                  met at FF by 9.7 ps
group-384b          the same repair, routed, with the crossing    9.0 ps SS, -37.0 ps FF, 176 endpoints, group_flags.rst
                    hold step of flow/grt_crossing.tcl            write buffer data into staging bank 1;
                                                                  clk_csr to clk met at FF by 15.3 ps
=================== ============================================= ====================================== =====================

The best routed figure is -37.0 ps at FF (group-384b), which meets at SS.
Before the repair on the global route it was -144.0 ps at FF
(pbgr-384a-route; -144.6 ps in release 1.0),
where the clk leaves of the bridge's address registers arrive up to
212.7 ps after the clk_csr tree. The worst misses are no longer on the
keep-alive scan links of rowbus-384a. No routed database with a
completed hold repair exists. The hold buffer count after the tree, under
2,000 as a goal, is 2,180 in rowbus-384a, 2,228 to 2,363 in the leafspan
runs, 1,847 in ungated-384a and release 1.0, and 2,187 in pbgr-384a, whose
port buffers at their pins no longer lend their long wires to the input
hold budgets (runs/port_buffers.rst).

4 Clock insertion, skew and slew
--------------------------------

The following table gives the attempts on the ``clk`` tree.

============== ============================================== ================================== =================
Run            Change                                         Figure                             Record
============== ============================================== ================================== =================
routed-384     stock tree with the macro pins on the          552.4 ps insertion, 200.8 ps       routed_pass.rst
               register tree                                  spread; slew 163.6 ps on 367 pins
clockgate-384b clock gates copied next to their register      221.7-309.1 ps and 87.4 to 90.8 ps clock_tree.rst
               clusters                                       spread estimated; setup -391.3 ps
balance-384f   branch delays, gate feeds from the root,       342.5 ps and 53.1 ps estimated;    clock_tree.rst
               slow leaves split                              leaf slew 49.5 ps estimated
rowbus-384a    (routed, same tree script)                     628.7 ps and 318.9 ps; slew        routed_rowbus.rst
                                                              768.2 ps at TT on 120 pins
leafspan-384b  wide leaves split                              no gated leaf wider than 49.9 um;  leaf_span.rst
                                                              hold -128.4 ps at global route
ungated-384a   keep-alive time flops without clock gates      288.5-329.5 ps estimated at the    ungated_times.rst
                                                              tree, 806 delay cells
release-1.0    (ungated-384a routed)                          534.8 ps and 236.0 ps; slew 75.9   release.rst
                                                              ps at TT on 28 pins
pbgr-384a      (routed, same tree script)                     552.5 ps and 255.0 ps; slew 145.5  routed_pbgr.rst
                                                              ps at TT on 53 pins
clkm6-384a     clock trunks on M6 and M7 at global route      372.4 ps and 84.2 ps at global     clock_layers.rst
                                                              route against 460.8 and 151.0 ps;
                                                              overflow 1,121 to 1,793
cone-384b      (routed, same tree script)                     609.8 ps and 303.6 ps; slew 131.8  routed_cone.rst
                                                              ps at TT on 22 pins; port register
                                                              skew 60.4 ps on 1 of 418
group-384b     (routed, same tree script)                     412.9 ps and 123.1 ps; slew 118.2  group_flags.rst
                                                              ps at TT on 106 pins; port
                                                              register skew met
============== ============================================== ================================== =================

The best routed figure is 412.9 ps and 123.1 ps (group-384b), on the
overflow of 117 edges; before it, 552.4 ps and 200.8 ps (routed-384). On the RTL
of rowbus-384a it was 628.7 ps and 318.9 ps, with the keep-alive time flops
behind their clock gates as the latest sinks. The current RTL loads these
flops through an enable, so they hang on the register tree, and release
1.0 reads 534.8 ps and 236.0 ps, with the port register skew at 85.0 ps
against 55.6 ps. Its latest sinks are arbiter flops behind clock trunks
that detour at global route. pbgr-384a-route reads 552.5 ps and 255.0 ps
with the same tree script, and its port register skew of 84.2 ps now
spreads over 161 of 402 port registers. The global route already puts the
latest sink at 460.8 ps, on two detoured trunk nets (runs/clock_layers.rst).
Trunks restricted to M6 and M7 took it to 372.4 ps at that stage, but
raised the overflow by 60% on M6, which the detailed route cannot absorb,
so the flow keeps M4 to M7.

5 Slew and capacitance
----------------------

routed-384 had 14,545 pins over the slew limit and 117 drivers over their
capacitance, and rowbus-384a has 6,486 and 38, on nets lengthened by the
route. The following table gives the attempts.

================ ============================================ ====================================== ==================
Run              Change                                       Figure                                 Record
================ ============================================ ====================================== ==================
rowbus-384a-eco2 slew, hold and setup repair on the routed    1,399 slew and 39 capacitance misses   leaf_span.rst
                 database, router retried                     fixed in the flow's view; reroute not
                                                              finished
grtrep-384a      repair on the global route, second global    2,145 to 800 pins at global route      grt_repair.rst
                 route
grtrep-384b      the same with a 30% margin for the route's   2,145 to 152 pins (at most 591 ps),    grt_repair.rst
                 lengthening                                  no capacitance miss, at global route
pbgr-384a-route  the committed repair, routed in detail       338 pins (at most 1.062 ns) and 2      routed_pbgr.rst
                                                              drivers, against 5,718 and 26
cone-384b-route  the same repair, scan outputs buffered       389 pins (at most 0.741 ns), no        routed_cone.rst
                                                              capacitance or port buffer miss
================ ============================================ ====================================== ==================

The best routed figure is 338 pins and 2 drivers (pbgr-384a-route, the
committed repair on the global route), against 5,718 and 26 in release
1.0 without it. The same database leaves 141 pins and one driver at
global route. cone-384b-route has 389 pins and no capacitance miss, and
its scan output buffers pass the port buffer item, which release 1.0 and
pbgr-384a-route failed.
The routed slew of a net was 1.10 to 1.46 times its global-route estimate
in rowbus-384a, so the 152 pins left at global route bound what the route
can reach with this flow.

6 Overflow, detailed route, DRC and LVS
---------------------------------------

The following table gives the global-route overflow and the routed results.

=============== ============================================ ========== ====================================== ======================
Run             Change                                       Overflow   Routed                                 Record
=============== ============================================ ========== ====================================== ======================
routed-384      frozen RTL, three placement attempts         54,652     249,142 violations, 17 DRC rules,      routed_pass.rst,
                                                                        778 shorts                             global_route.rst
floorplan-384c  floorplan and pin changes                    115,632    not routed                             congestion.rst
revert-384b     arbiter of commit abe27e8, balanced tree     27,844     258,603 after pass 0, stopped          congestion.rst,
                                                                                                               routed_rowbus.rst
rowbus-384a     staging buses along the bank pairs           953        30,404 violations, 14 DRC rules        congestion.rst,
                                                                        (1,128 markers), 839 shorts            routed_rowbus.rst
rootlane-384a   correction flag joined at the root           11,814     not routed                             congestion.rst
release-1.0     keep-alive time flops on the register tree   1,342      26,507 violations, 13 DRC rules        release.rst
                                                                        (1,033 markers), 860 shorts
pbgr-384a-route port buffers at their pins, slew repair on   1,262      25,327 violations, 13 DRC rules        routed_pbgr.rst
                the global route                                        (957 markers), 905 shorts
cone-384b-route output register cones at their pins, scan    1,378      27,693 violations, 13 DRC rules        routed_cone.rst
                output buffers                                          (1,051 markers), 888 shorts
store-384b      read of a defined store entry, hold repair   2,018      33,924 violations after four passes,   grt_hold.rst
                on the global route                                     not timed
mend-384a       keep-alive, staging and TAP mends, class     27,683     102,415 violations after four passes   mend.rst
                correction after a keep-alive winner
x4              mend-384a without that class correction      2,746      not routed (trial)                     mend.rst
mend-384a-eco   mend-384a with the routed ECO of the         27,683     102,286 violations                     mend.rst
                prescaler copy and the crossing hold
group-384b      the class correction from flags per group    117        27,066 violations, 14 DRC rules        group_flags.rst
                of 16, committed flow from an empty build               (818 markers), 965 shorts
                folder
pass9-384a      group-384b's global route, the detailed      117        8,540 violations, 9 DRC rules (179     route_passes.rst
                route to its tenth pass                                 markers), 415 shorts, 757 metal gaps
=============== ============================================ ========== ====================================== ======================

The lowest overflow is that of group-384b and pass9-384a, and the fewest
router violations, DRC markers and shorts are pass9-384a's. The overflow of pbgr-384a-route
sits in one column at x 120 to 140 um, from the staging row's centre gap up through the arbiter band,
mostly on M6 and M4, while M7 carries 11% of its capacity. The remaining violations are end-of-line
and cut spacing on M2 to M4 in the arbiter band, where global route asked
for 90 to 99% of the M2 tracks. Lower cell density in the band was not
tried. The class correction after a keep-alive
winner (commit e0a74e1) raised the overflow tenfold in its flat form
(mend-384a). Formed per group of 16 queues, it overflows by 117 edges in
group-384b and pass9-384a, the lowest of any run, in one
column at x 100 to 120 um filled by the arbiter's reads of the per-queue
state (runs/group_flags.rst section 5). Its LVS shorts, 965, are more
than cone-384b-route's 888. Its repeat group-384c, the same layout, has 2,720 gaps
below the smallest metal spacing over the whole die, outside the deck's
windows and at short edges that the deck drops (runs/metal_gaps.rst).
Those faults and shorts are the router's violations left when the route
ended after its fourth pass. pass9-384a, the layout of the current RTL,
ends it after the tenth, the last pass at the same cost of a violation:
8,540 violations, 179 DRC markers, 415 LVS shorts and 757 metal gaps
remain, mostly in the arbiter band (runs/route_passes.rst). Passes at a
raised cost were not tried.

7 Abstract port timing
----------------------

The hand-off views of rowbus-384a differed from the block's own port slack
by more than 10 ps on 27 of 615 ports at SS and 12 at FF, up to 14.3 ps on
staging data inputs, and release 1.0 on 25 ports at SS and 19 at FF, up
to 15.4 ps. The failing ports had long pin nets, because their port
buffers stood up to 112.6 um from their pins. The following table gives
the attempts.

================ ============================================ ====================================== ======================
Run              Change                                       Figure                                 Record
================ ============================================ ====================================== ======================
routed-384       reference latencies of the view corrected    pass                                   handoff.rst
release-1.0      (flow without the port buffer move, routed)  25 of 615 ports at SS beyond 10 ps,    release.rst
                                                              up to 15.4 ps
portbuf-384a     port buffers moved to their pins             pin nets over 10 fF from 60 to 4 at    port_buffers.rst
                                                              global route
pbgr-384a-route  the committed flow, routed in detail         pass, 615 ports in every mode at both  routed_pbgr.rst
                                                              corners within 3.2 ps
================ ============================================ ====================================== ======================

The item is met on pbgr-384a-route, the first routed database with the
port buffers at their pins.

8 Scan capture
--------------

The capture simulation of pbgr-384a-route failed on the dispatch head
register, which the RTL loads from past the end of the seven-entry store
when a scan load puts 7 into its read pointer. The following table gives
the attempts.

================ ============================================ ====================================== ======================
Run              Change                                       Figure                                 Record
================ ============================================ ====================================== ======================
pbgr-384a-route  (release RTL, routed)                        153 flops unknown in the RTL           routed_pbgr.rst
store-384a       the store reads its last entry for a pointer 26 patterns pass on the placed         scan_capture.rst
                 past it (commit 1d209e6)                     netlist, three of them with the load
                                                              that failed before
mend-384a-eco    (the same fix, routed)                       2 patterns pass on the final netlist,  mend.rst
                                                              29,712 flops compared
================ ============================================ ====================================== ======================

cone-384b-route, on the release RTL, passed its two patterns because
they did not load that pointer value. mend-384a-eco, the first routed
database with the fix, passes its two patterns, which are not known to
load that value either, so the routed proof of the fix rests on the 26
patterns of the placed store-384a.
