First full pass
===============

1 Run
-----

The frozen RTL (commit c8c35a9, ``QUEUES`` = 384) was taken through the flow of
flow/config.mk with 8 threads: synthesis, floorplan, scan swap, placement,
scan stitching, clock trees with repair and global route. The session ended
before detailed routing, so this run has no routed database, GDS or sign-off
run. The following table gives the figures of each stage reached.

=============================== ============================================
Stage and quantity              Result
=============================== ============================================
Synthesized cells               108,586 (122,231 before the unit changes)
Scan flops                      14,770, in 16 chains of 923 and 924
Lockup latches                  10
Placed logic cells              133,933 (7,561 physical-only cells apart)
Utilization after placement     58%
SLVT share, placed              7.48% (10,012 cells)
WNS, TNS at detailed placement  -599 ps, -985,672 ps (ideal clocks)
clk_csr tree before balancing   216.5 ps earlier than clk (mean)
clk_csr tree after 11 buffers   2.4 ps later than clk (mean)
WNS after tree and setup repair -408.5 ps (section 3)
Hold buffers after the tree     12,556, worst hold -29.1 ps (section 4)
Clock insertion, spread at SS   552.3 ps, 186.7 ps, estimated (section 4)
=============================== ============================================

2 Placement
-----------

The worst path at detailed placement runs inside the arbiter's pick loop::

    Startpoint: u_arb.ka_group[22]$_SDFF_PN0_
    Endpoint: u_arb.g_choice[8].correct_copy$_DFF_P_
    1639.8   data arrival time
    -598.7   slack (VIOLATED)

It passes 27 cells, about half of them buffers that placement added for
fanout and distance. In a wire-free synthesis of the arbiter alone the loop
arrives at 1084 ps, 34 ps past its required time, so the loop needs a change
of structure, not repair. Two attempts on the RTL
(copies of the class choice per group, a search that folds the start group
into the group search) made the wire-free loop 12 to 74 ps slower, and
were not kept.

The following table gives the cell count of the units before and after
the changes that went into the frozen RTL, each unit synthesized alone at
384 queues with the flow's mapping.

=============== =========== ===========
Unit            Before      Frozen
=============== =========== ===========
sqs_arb         71,941      69,068
sqs_stage       15,794      12,517
sqs_dispatch    9,262       6,949
sqs_ka          9,524       8,840
sqs_csr         9,108       7,311
sqs_cpl         5,065       4,758
=============== =========== ===========

The arbiter is about 180 cells a queue against the plan's 80 to 100. Its
area-oriented mapping gave 191, so the excess is in the structure (per-queue
credits with four load sources, the staged count and the class masks), not
in the delay mapping.

3 Clock trees
-------------

The macro clock pins were hung on the nearest leaves of the register tree.
The clk_csr tree was delayed by 11 buffers at its port, from 216.5 ps early
to 2.4 ps late in mean register arrival.

Setup repair after the tree was tried three ways on this netlist. The
following table gives what each reached, from -644.1 ps before repair.

=============================== ============ ====================================
Repair                          Worst slack  Outcome
=============================== ============ ====================================
Tenth of the endpoints          -435.7 ps    stopped by hand after about an hour
Worst path alone                -408.5 ps    after about 25 minutes, 510 passes
Worst path, last-gasp phase     -408.5 ps    no gain in 20 more minutes, stopped
=============================== ============ ====================================

The flow now repairs the worst path alone and skips the last-gasp phase. To
reach global route within the session, the database carried forward was
built with setup repair switched off by hand (a setup margin of -900 ps on
the command line) and hold repaired as the flow does. Its setup figures are
therefore not a result of the committed flow.

4 Hold repair and the tree
--------------------------

Hold repair after the tree is the longest step on this netlist. It ended
with 12,556 buffers (3.3% of the area) and a worst hold slack of -29.1 ps,
at the scan input of ``reset_pipe[2]`` (RSZ-0064, not every hold check
repaired). Almost all the endpoints are scan inputs (``SI``). On the trial
netlist, with no clk_csr delay and no level balancing, the same step ended
with 6,440 buffers and positive slack.

scripts/check_clock_tree.tcl measured the tree database with parasitics
estimated from placement. The following table gives the func mode; the
other modes agree within a few ps, except shift, where the gated registers
are read on their falling edge.

========= ======= ========== ========== ========= ==================
Corner    Sinks   Latest     Earliest   Spread    Limit
========= ======= ========== ========== ========= ==================
slow      14,792  552.3 ps   365.6 ps   186.7 ps  350 ps and 80 ps
fast      14,792  441.7 ps   235.7 ps   206.0 ps  350 ps and 80 ps
========= ======= ========== ========== ========= ==================

Against the trial tree (454.0 and 150.4 ps at the slow corner), the spread
fell by 117 ps but every arrival rose by about 100 to 200 ps. Level balancing
delays the ungated registers to the depth of the gated branches, and the
latest sinks are still the registers behind the keep-alive unit's 64 admin
clock gates (``u_ka.g_admin[7]``). The clk_csr registers now lie inside the
clk spread (402.9 to 443.4 ps). A tree that meets 350 ps needs fewer gate
levels in front of the keep-alive tables, or gates placed at the leaves, and
the hold buffers on the shift paths follow from the same spread.

The scan shift simulation (scripts/scan_shift.sh) passed on the netlist of
the tree database, hold buffers included::

    scan_shift: PASS 16 chains of 924 flops at most, 972 shift cycles in 202 s

Global route then ran with the reserves of flow/fastroute.tcl. Its ten
congestion iterations, at about three to seven minutes each, did not remove
the overflow. The router then dropped the non-default rules of the clock
root nets (GRT-0273) and began another round, which was still running when
this record was written, so no overflow figure of the frozen netlist exists.

5 Not done
----------

Detailed routing, filler, final views, GDS, the whole sign-off run, the
ECO stage, the clock-tree check on extracted parasitics and the scan shift
simulation of the final netlist were not reached. The chain order hand-off file exists for the
placed database (build/flow/sqs_scan_chains.txt, written by the stitcher).
