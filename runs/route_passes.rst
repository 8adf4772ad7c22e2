.. ==========================================================================
.. route_passes.rst
.. Detailed route to the end of its same-cost passes
.. ==========================================================================

=================================================
Detailed route to the end of its same-cost passes
=================================================

1 Run
-----

Run pass9-384a is the layout of the current RTL. It is ``make final`` of
commit 1010cf0, whose flow differs from that of group-384c
(runs/metal_gaps.rst section 3) only in the detailed route stage:

- ``DETAILED_ROUTE_END_ITERATION`` is 9 instead of 3, so the route ends
  after its tenth pass instead of its fourth;
- the route always takes 12 threads, where it took 12 with at least
  34 GiB available and 6 otherwise, and flow/route_memory.sh stops the
  stage before it routes where less than 30 GiB is available (section 5).

The keys of the stages through the global route and its repairs did not
change, so ``make final`` reran the detailed route, the filler stage and
the final views on the build folder of group-384c, which ``make final`` of
the committed flow had built from an empty folder. The sign-off run
(``signoff run signoff/sqs.toml -j 8 --record``), ``make -k -j2
signoff-checks check-abstract ir-modes`` and ``make results-by-mode`` read
its final database.

2 Cause
-------

The detailed router works through the violations it leaves. Passes 0 to 2
rip up and route every net; passes 3 to 9 reroute only around the
remaining violations at the same cost of a violation; from pass 10 that
cost doubles, and pass 17 rips up every net again. The technology LEF
gives the router every spacing that the metal gap check measures
(``SPACING 0.018`` on M1 to M3, ``0.024`` on M4 and M5, ``0.032`` on M6
and M7) and ``LEF58_RECTONLY`` on M5, so whatever the router still counts
as a violation when the route ends stays in the GDS as a spacing fault, a
bend or a short. With the route ended after pass 3, group-384c kept
27,066 of them, 6,504 short markers among them, from which its 965 LVS
shorts and its 2,720 metal gaps came.

3 Router passes
---------------

Violations after each pass, as the router counts them (5_2_route.log),
and each pass's time with 12 threads:

==== ============ ============ ============
Pass group-384b   pass9-384a   Time
==== ============ ============ ============
0    140,738      140,738      20 min 24 s
1    69,713       69,713       20 min 32 s
2    71,350       71,350       19 min 1 s
3    27,066       27,066       14 min 41 s
4    n/a          18,716       8 min 53 s
5    n/a          14,580       7 min 6 s
6    n/a          12,695       5 min 29 s
7    n/a          11,089       5 min 22 s
8    n/a          10,013       7 min 44 s
9    n/a          8,540        11 min 41 s
==== ============ ============ ============

The first four passes repeat those of group-384b and group-384c exactly.
The route took 2 h 6 min 47 s in all (2 h 1 min in the router), against
1 h 18 min 38 s in group-384c. The router's report (5_route_drc.rpt) by
type after the last pass:

======================== ============ ============
Type                     group-384b   pass9-384a
======================== ============ ============
End-of-line keep-out     10,000       4,017
Short                    6,504        2,248
End-of-line spacing      3,015        948
Metal spacing            2,783        774
Cut spacing              1,488        445
Cut short                298          95
Recheck                  n/a          13
======================== ============ ============

Antenna repair after the route found no violation, so no rerouting pass
followed.

4 Sign-off
----------

The sign-off run gives **SIGNOFF OPEN**: 22 checks pass, and routing,
DRC, LVS, slack, clocks and electrical rules stand open, as for
group-384b. The figures that the layout of the current RTL must not make
worse are those of cone-384b-route, the last layout before the class
correction after a keep-alive winner (runs/routed_cone.rst); the DRC
markers are counted in the deck's default windows (103 of 513), the same
windows for all three runs:

============================== =============== ============== ===============
Figure                         cone-384b-route group-384b     pass9-384a
============================== =============== ============== ===============
Setup at SS, func              -824.7 ps       -658.2 ps      -659.2 ps
Router violations              27,693          27,066         8,540
Violations, sign-off's count   n/a             26,990         8,554
DRC markers (rules)            1,051 (13)      818 (14)       179 (9)
LVS shorts                     888             965            415
Pins over the slew limit, SS   389             340            346
Drivers over their capacitance 0               0              0
============================== =============== ============== ===============

Every figure of cone-384b-route is met or bettered. Against group-384b,
setup at SS is 1.0 ps worse and six more pins break the slew limit (346
against 340; worst 0.606 ns against 0.32 ns at ``_146001_/A2``, 120 at TT
and 92 at FF); the other figures are better. The DRC markers in the
default windows are M4.S.2 86, M4.S.1 28, V4.S.1-2-3 25, M5.S.2 16,
M4.AUX.3 10, V5.S.1-2-3 7, V6.S.1-2-3 4, M6.S.2 2 and V3.S.2 1; 132 of
them lie at x 96 to 129 um (the arbiter band), the rest at x 192 to
228 um. The
LVS shorts, VDD to VSS among them, lie where the router's 2,248 remaining
short markers join different nets.

Other figures of the sign-off run and own checks (runs/results_by_mode.rst
for each mode):

- Setup misses by 277.8 ps at TT (1,009 endpoints) and 97.8 ps at FF
  (42 endpoints), into the class correction registers; shift meets.
  At SS 4,908 of 31,004 endpoints miss, by 1,232 ns in all.
- Hold misses by 9.6 ps at TT (4 endpoints) and 37.3 ps at FF (180
  endpoints), on write buffer data into staging bank 1
  (``u_stage.g_entry[2].data[5]`` to the macro's ``wd_in[5]``).
- Clock slew 118.2 ps at TT on 106 of 14,912 clock pins
  (``u_stage.g_entry[6].data[127]``), as in group-384b.
- scripts/check_clock_tree.tcl: insertion 416.5 to 430.9 ps and spread
  126.7 to 129.7 ps at SS by mode, 300.0 to 326.7 ps and 119.3 to
  141.1 ps at FF (group-384b: 412.9 to 430.9, 123.1 to 129.7, 299.9 to
  326.7 and 119.2 to 141.1 ps); FAIL.
- scripts/check_clock_pair.tcl passes at both corners in every mode
  (worst hold 15.4 ps at FF, ``clk_csr`` to ``clk``; worst setup 74.7 ps
  at SS).
- Power 70.49 mW at SS; static IR drop 2.12% on VDD and 1.86% on VSS at
  the workload, and at most 1.08% by mode (make ir-modes).
- Every bench run passes on the synthesized and the final netlist (24 of
  24 items); equivalence, RTL match, crossings, corners, SDC, constraints
  and exceptions pass; the abstract views are within 4.4 ps of the block
  at 615 ports in every mode at both corners; the scan chains, and the
  netlist simulations of scan shift, scan capture, BIST through the TAP
  and the TAP, pass.
- Port budgets: ``dsp_tready`` misses setup by 47.5 ps at SS (46.6 ps in
  group-384b), and ``cpl_tdata[68]`` misses hold by 1.1 ps at FF in every
  mode, where group-384b met it by 2.0 ps.

5 Memory of the detailed route
------------------------------

The route's peak memory, from ``/usr/bin/time -v`` around the stage
(5_2_route_memory.txt), at the one thread count that the flow takes:

========== ======= ====== =========================
Run        Threads Passes Peak resident memory
========== ======= ====== =========================
group-384b 12      4      28,336,772 KiB (27.0 GiB)
group-384c 12      4      28,235,756 KiB (26.9 GiB)
pass9-384a 12      10     28,431,180 KiB (27.1 GiB)
========== ======= ====== =========================

The router's own figures show where the memory goes: 4.9 GB after pin
access, guides and track assignment, 24.3 GB after pass 0 and a peak of
27.8 GB in pass 1, then falling to 22.3 GB by pass 9. Most of it stays
between passes, when no worker runs. The stage needs 30 GiB
available (``ROUTE_MEMORY_GIB`` in flow/flow.mk, the peak of pass9-384a
and about 10% more); with less, flow/route_memory.sh stops it before it
routes and names the memory needed and the memory available. A route
with fewer threads was not run, so whether it would need less is not
known. CI runs the stop on three memory reports (``make
check-route-memory-case``): 22.3 GiB available stops it, 30 GiB passes,
and a report without a ``MemAvailable`` line stops it. On this machine,
with the route's stamp moved aside, ``make route ROUTE_MEMORY_GIB=100``
stopped the stage before it touched the routed database::

    route_memory: the detailed route needs 100 GiB of available memory (104857600 KiB); this machine has 45.2 GiB (47432264 KiB)
    make: *** [flow/flow.mk:162: .../stamps/route.324f7b14bcfbbf91] Error 1

6 Faults outside the sign-off windows
-------------------------------------

scripts/check_metal_gaps.py (``make check-metal-gaps``) on the final GDS
(build/metal_gaps/metal_gaps.txt) finds 757 gaps below the layer's
smallest spacing over the whole die, against 2,720 in group-384c, so it
still FAILS:

===== ======= ========== ========== ========================
Layer Spacing group-384c pass9-384a Smallest gap, pass9-384a
===== ======= ========== ========== ========================
M1    18 nm   50         8          17.0 nm
M2    18 nm   725        236        8.0 nm
M3    18 nm   1,400      395        2.0 nm
M4    24 nm   385        81         2.0 nm
M5    24 nm   110        26         2.0 nm
M6    32 nm   44         10         2.0 nm
M7    32 nm   6          1          10.0 nm
===== ======= ========== ========== ========================

The report gives the first ten places of each layer, from the west edge
on; where the others lie was not counted.

scripts/fault_places.py, a diagnostic outside make signoff and CI, looks
at each place where group-384c broke M1.S.1, M3.S.1, M5.AUX.3 and M6.S.1
outside the sign-off windows (runs/metal_gaps.rst section 1), in a window
of 0.6 um around it. On the GDS of group-384c it finds every one of those
faults; on that of pass9-384a none of them remains. The window of the M3
place at (107.253, 166.452) um holds a new M3 gap of 8.0 nm at (107.433,
166.725) um; the other seven windows of M1, M3 and M6 hold no gap below
the spacing, and the M5 window no bend.

``signoff run signoff/sqs.toml --only drc --seed 2 -j 6`` reads another
103 windows, among them that of the M1 place at (75.731, 108.738) um. It
gives 400 markers in
9 rules, against 1,243 in 15 for group-384c: M4.S.2 204, M5.S.2 48,
V4.S.1-2-3 45, M4.AUX.3 32, M4.S.1 24, M6.S.2 20, V5.S.1-2-3 14,
V6.S.1-2-3 10 and V3.S.2 3, none of them on M1 to M3, no M5 bend
(M5.AUX.3) and no M6.S.1; 344 of them lie at x 97 to 129 um, the arbiter
band.

7 Left open
-----------

- The route still ends with 8,540 violations, which leave 757 metal gaps
  below the smallest spacing, 179 DRC markers in the default windows and
  415 LVS shorts. Most lie in the arbiter band, where the first global
  route overflows by 117 edges. The router's passes 10 to 16, at twice the
  cost of a violation, were not tried.
- Setup at SS, hold at TT and FF, the clock tree's insertion, spread and
  slew, and signal slew stay open (signoff/pending); setup at SS is
  1.0 ps and signal slew six pins worse than in group-384b.
- The metal gap check does not judge the short-edge rules S.2 to S.5 of
  M1 to M3 or bends; the sign-off deck's windows show 10 M4 bends
  (M4.AUX.3) in the default draw and 32 with seed 2.
- A route with fewer than 12 threads was not run.
