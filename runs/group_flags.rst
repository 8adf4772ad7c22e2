.. ==========================================================================
.. group_flags.rst
.. Arbiter flags by group and the clk_csr crossing hold
.. ==========================================================================

=====================================================
Arbiter flags by group and the clk_csr crossing hold
=====================================================

1 Runs
------

The class correction after a keep-alive winner (specification section 4.2)
made the global route of mend-384a overflow tenfold (runs/mend.rst). Commit
9acd1b3 gathers the arbiter's flags over every queue per group of 16, and
commit 52b923f adds a flow step that meets hold between ``clk`` and
``clk_csr`` on the global route. The following table lists the runs of
this record.

============== ============================================================ =======
Run            What it is                                                   Threads
============== ============================================================ =======
nocorr-384-t4  commit 4ba64ff with the arbiter change of commit e0a74e1     4
               reverted (no class correction after a keep-alive winner),
               synthesis through the first global route, not committed
group-384a-t4  commit 52b923f, synthesis through the first global route     4
group-384a     ``make final`` of commit 52b923f                             8, detailed
                                                                            route 12
group-384b     ``make final`` of commit 27fda82 from an empty build folder, 8, detailed
               then the sign-off run and the own checks                     route 12
============== ============================================================ =======

Commit 251860a changes only the text of the arbiter for Icarus Verilog.
Its synthesized netlist (1_2_yosys.v) and database are byte for byte those
of commit 52b923f. Commit 27fda82 sets the detailed route's thread count
from the memory available and records the route's peak memory; it has the
RTL of commit 251860a.

2 Cause
-------

The flat reductions of mend-384a (four class flags without the admin
queue and the admin queue's two-credit flag, each an OR over every queue)
were factored by synthesis together with the existing class flags on the
shared decode and class terms, so that the gates of one tree took queues
from all over the arbiter band. Half-perimeter wire length of every net
after global placement (flow stage 3_3), from a script run on the three
databases:

================================== ============ ============ ============
Figure                             mend-384a    x4           group-384a
================================== ============ ============ ============
Total wire length                  1,492,110 um 1,369,380 um 1,096,904 um
Nets over 50 um                    9,435        8,382        5,604
Class flop nets over 50 um         531          335          13
================================== ============ ============ ============

Each group of 16 queues now forms its own class flags with and without
the admin queue and its own admin flags (enabled with a credit, one
credit, two credits) as wires marked keep. A kept wire is a boundary that
ABC does not optimize across, so no gate mixes queues of two groups. The
flags over all queues are ORs of the 24 group results. The logic function
and every register are unchanged. The group results of the class flags
without the admin queue are still ORed into the correction registers of
every group, as before.

3 First global route at four threads
------------------------------------

The new form against the arbiter without the correction, both at four
threads from synthesis through the first global route, with the flow of
commit 4ba64ff (through this stage the flow of commit 52b923f is the same):

==================================== ================= =================
Figure                               nocorr-384-t4     group-384a-t4
==================================== ================= =================
Synthesized cells                    118,476           121,469
Synthesized area                     23,884.1 um2      24,194.1 um2
Worst slack after placement repair   -424.5 ps         -211.5 ps
Worst slack after the clock tree     -428.6 ps         -200.4 ps
First global route: overflow         355 (M4 171,      117 (M2 22,
                                     M6 108)           M4 63, M6 29)
First global route: wire length      2,215,470 um      2,064,848 um
Setup at SS on the first global      -740.6 ps         -562.2 ps
route (flow estimate)
==================================== ================= =================

The figures of nocorr-384-t4 equal those that the same test gave before
(355 edges, 2,215,470 um, -740.6 ps). group-384a at eight threads gave the
same first global route as group-384a-t4, edge for edge. The remaining
overflow sits in one 20 um column at x 100 to 120 um, from y 60 to 160 um
(scripts/congestion_map.py; runs/sqs_congestion_group_384.png).

The unit bench of the arbiter (tests/unit/arb_tb.sv), which checks the
class correction after a keep-alive winner, passes on the new form at 384
and 512 queues and fails on the arbiter of nocorr-384-t4 (``ARB TB FAIL
(13 errors)``, the first at cycle 6182, a class left chosen with nothing
to pick).

4 Hold between clk and clk_csr
------------------------------

The earlier explanation of the crossing misses of mend-384a, that the
flow's repair ran with both corners loaded and the generated ``clk_csr``
took the slow latency, does not hold. On the hold-repaired global route of
mend-384a, ``scan_lockup_0_98/D`` reads -58.73 ps at the fast corner with
both corners loaded and with the fast corner alone, with identical clock
paths. The stock repair stopped on it (``RSZ-0064 Unable to repair all
hold checks within margin``, at -99.3 ps with its margin), and five
bridge registers met hold on the global route's parasitics but missed on
the extracted ones: ``u_csr.wdata_q[27]`` had 25.9 ps on the global route
and -11.9 ps routed, because its ``clk`` leaf arrived 32 ps later
(340.3 ps against 372.4 ps at FF) while the launching ``clk_csr`` leaf
arrived 3 ps earlier.

flow/grt_crossing.tcl runs after the hold repair on the global route,
once per mode with that mode's constraints. It times only the paths
between the two clocks and adds BUFx2_ASAP7_75t_R on each missing path's
own branch after the launching register, until hold at the fast corner
is at least 40 ps (SQS_CROSSING_HOLD_MARGIN), in up to three rounds with
an incremental global route after each. Its reports in group-384a (flow
estimate, worst over the direction):

======= ======= ==================== ==================== ====================
Mode    Buffers Hold ``clk_csr`` to  Setup ``clk_csr`` to Hold and setup
                ``clk``, FF          ``clk``, SS          ``clk`` to ``clk_csr``
======= ======= ==================== ==================== ====================
func    79      38.5 ps              37.5 ps              55.4 ps, 251.0 ps
shift   1       41.2 ps              4,215.4 ps           55.4 ps, 4,462.2 ps
capture 0       41.2 ps              37.5 ps              55.4 ps, 251.0 ps
bist    0       41.2 ps              37.5 ps              55.4 ps, 251.0 ps
======= ======= ==================== ==================== ====================

The 79 buffers of func went on 52 branches, in three rounds, in front of
34 of the bridge's address and data registers, its state register and one
lockup latch (``scan_lockup_0_160``). After the third round
``u_csr.wdata_q[10]`` stood at 38.5 ps, and the shift run, which times the
same paths, added its one buffer there.

5 The remaining overflow
------------------------

The first global route of group-384b, which repeats that of group-384a,
overflows by 110 in the congestion report's cells, 93 of them in the
column at x 100 to 120 um from y 60 to 160 um and 13 in the column east
of it. The column's lower part
lies over staging bank 1 (x 97.1 to 113.8 um, up to y 86.2 um). The route
guides that cross the column, by the unit of the register or port that
drives each net (inserted buffers counted with their source), from a
script run on the first global route's database (5_1_grt_first.odb):

====== ============ ======= ======= ======= ========================================
Layer  In column    Arbiter Bridge  Staging Largest arbiter signals
====== ============ ======= ======= ======= ========================================
M2     42,587 um    78.7%   6.5%    5.7%    logic, ``q_credits``, ``q_class``,
                                            ``q_staged``
M4     30,702 um    73.6%   8.6%    9.1%    logic, ``q_credits``, ``q_head_slot``,
                                            ``win_onehot``
M6     23,334 um    64.4%   6.5%    19.6%   logic, ``q_head_slot``, ``win_onehot``
====== ============ ======= ======= ======= ========================================

Of the 782 um2 of cells placed in the column, 89% are the arbiter's. The
overflow is therefore the arbiter's, but it comes from the reads of the
per-queue state (credits, class, staged count and head slot) and the
winner's one-hot vector, which every earlier layout also carried. The
class correction's group flags do not appear among the signals that fill
the column. The arbiter without the correction overflowed by 355 edges
(nocorr-384-t4), and rowbus-384a, before the correction, by 953 edges in
one column at x 120 to 140 um through the same band (runs/congestion.rst).

6 Layout from an empty build folder
-----------------------------------

group-384b ran ``make final`` at commit 27fda82 from an empty build folder,
on a machine with 47 GB, and no stage was rerun or edited by hand. Every
stage through the detailed route gave the figures of group-384a, and the
route picture (runs/sqs_route_group_384.png) drawn from its GDS is byte for
byte the one drawn from group-384a. The stages, from the logs:

============================= ============================================
Stage                         group-384b
============================= ============================================
Synthesis                     121,469 cells, 24,194.1 um2
Placement repair              worst slack -211.45 ps (3_place_timing.rpt)
First global route            117 overflow, 2,064,848 um
Repair on the global route    3,905 buffers in 1,631 nets; second route
                              2,063,581 um
Hold repair                   1,151 buffers, 659 endpoints
Crossing hold                 79 buffers in func, 1 in shift, none in
                              capture and bist (section 4)
Detailed route, 12 threads    140,738, 69,713, 71,350 and 27,066
                              violations after passes 0 to 3; 1 h 33 min,
                              peak 27.0 GiB (5_2_route_memory.txt)
============================= ============================================

7 Sign-off
----------

``signoff run signoff/sqs.toml -j 8 --record`` on the final database ended::

    SIGNOFF OPEN sqs (not signed off): 22 passed; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The own checks (``make -k -j2 signoff-checks check-abstract ir-modes``)
passed the SLVT share (14.68%), the outline, the chain order, the netlist
simulations of scan shift, scan capture, BIST through the TAP and the TAP,
the abstract port timing (615 ports within 4.4 ps) and the IR drop by mode,
and failed the clock tree at both corners. The clock pair check passed on
the extracted parasitics in every mode at both corners:

======= ================= ================= ================= =================
Corner  Hold clk_csr to   Setup clk_csr to  Hold clk to       Setup clk to
        clk               clk               clk_csr           clk_csr
======= ================= ================= ================= =================
SS      136.1 ps          74.7 ps           140.6 ps          221.1 ps
FF      15.3 ps           340.2 ps          74.8 ps           280.1 ps
======= ================= ================= ================= =================

These are func, capture and bist; shift has the same hold figures. The
worst hold at FF is 15.3 ps at ``u_csr.wdata_q[12]``, against the global
route's estimate of 38.5 ps at ``u_csr.wdata_q[10]``, so the step's 40 ps
margin covered the change from the global route to the extracted
parasitics with 15.3 ps to spare.

The routed figures of the current RTL against those stated before the
class correction (cone-384b-route, runs/routed_cone.rst) and those of the
flat form (mend-384a-eco, runs/mend.rst), at SS unless a corner is named:

=============================== =============== =============== ===============
Figure                          cone-384b-route mend-384a-eco   group-384b
=============================== =============== =============== ===============
Overflow, first global route    1,378           27,683          117
Router violations               27,693          102,286         27,066
Setup WNS                       -824.7 ps       -1,203.4 ps     -658.2 ps
Setup endpoints failing         6,408           7,925           4,901
Hold WNS at SS, FF              -92.8, -184.6   -20.7, -75.8    9.0, -37.0 ps
DRC rules, markers              13, 1,051       15, 3,229       14, 818
LVS shorts                      888             1,143           965
Pins over the slew limit        389             764             340
Drivers over capacitance        0               1               0
Clock insertion, spread         609.8, 303.6    540.1, 220.3    412.9, 123.1 ps
Clock slew at TT                131.8 ps, 22    70.4 ps, 17     118.2 ps, 106
dsp_tready setup                -201.4 ps       -59.4 ps        -46.6 ps
Power                           70.64 mW        70.82 mW        70.49 mW
=============================== =============== =============== ===============

Every figure is no worse than before the correction except the LVS shorts,
965 against 888. The sign-off run counts 6,576 short markers among the
router's 26,990 violations, and the shorts join nets where those markers
remain after the fourth pass. The route stops there by its setting
(``DETAILED_ROUTE_END_ITERATION = 3``), with the violations still falling
(71,350 to 27,066 in the last pass).

8 Not done
----------

- The LVS shorts were not brought below 888 in a signed-off layout. A
  route with more passes was tried as a probe (section 9) and was neither
  timed nor signed off; a lower overflow in the column of section 5 was
  not tried.
- The mutant check caught 29 of 30 mutants. The survivor inverts bit 6 of
  the admin mask in the class flag without the admin queue of one class
  in one group (``class_rest_here``). The bench run keepalive_class now
  adds twelve cases that put the admin queue (urgent) and the lone high
  queue at slot 6 of every group. With that slot's mask inverted for every
  class of one group, in a copy of the RTL, they fail in each of the 24
  groups and pass on the RTL, but ``signoff run --only
  lock,design,bench,coverage,mutants`` after them still reports the same
  survivor, 29 of 30. The cases put slot 6 of the even groups in the
  urgent admin role and of the odd groups in the high role, while the
  mutation inverts the bit for one class of one group. In the mutated
  netlist the bit feeds the ninth of 24 group terms of the lowest bit of
  the three class flags that the weighted classes read, so the survivor
  is most likely group 8 (queue 134) in the high class, which no case
  covers. Cases with both roles in every group, and with the medium and
  low classes, were not finished. The sign-off run of group-384b ran
  before these cases, and no gate-level simulation has run them.
- The route at 6 threads, which the flow of commit 27fda82 chose below
  34 GiB of free memory, was not run, and its peak memory is not known.
- Setup, hold at FF, clock insertion, skew and slew, signal slew, routing,
  DRC and LVS stay open (signoff/pending).

9 Probe: three more detailed route passes
-----------------------------------------

Run group-384b-drt7 repeated the route stage of group-384b on a copy of
its build folder, with ``DETAILED_ROUTE_END_ITERATION = 6`` instead of 3
and no other change, at 12 threads. The setting is not committed, and the
route was neither finished to GDS, timed nor signed off. The router's
violations after each pass:

==== ============ ===============
Pass group-384b   group-384b-drt7
==== ============ ===============
0    140,738      140,738
1    69,713       69,713
2    71,350       71,350
3    27,066       27,066
4    stopped      18,716
5    stopped      14,580
6    stopped      12,695
==== ============ ===============

The three added passes took 17 minutes (1 h 50 min for the route against
1 h 33 min) at the same peak of 27.0 GiB. The router's report
(5_route_drc.rpt) by type after the last pass:

======================== ============ ===============
Type                     group-384b   group-384b-drt7
======================== ============ ===============
End-of-line keep-out     10,000       5,943
Short                    6,504        3,272
End-of-line spacing      3,015        1,399
Metal spacing            2,783        1,150
Cut spacing              1,488        740
Cut short                298          151
======================== ============ ===============

The short markers, from which the LVS shorts come, halve. Whether the LVS
shorts fall below 888 is not measured.
