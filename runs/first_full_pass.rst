First full pass
===============

1 Run
-----

The frozen RTL (commit c8c35a9, ``QUEUES`` = 384) was taken through the flow of
flow/config.mk with 8 threads: synthesis, floorplan, scan swap, placement,
scan stitching, clock trees with repair, and global route. The session ended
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
WNS after tree and repair       see section 3
Global route overflow           see section 4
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

The macro clock pins were hung on the nearest leaves of the register tree,
between 5 and 19 um away on the trial netlist. The clk_csr tree was delayed
by 11 buffers at its port. Setup repair was first run on a tenth of the
violating endpoints. After an hour its worst slack had stopped at -435.7 ps
while the total kept falling slowly, so it was stopped and repair was
limited to the worst path.

4 Global route
--------------

See the figures added below when the stage ended.

5 Not done
----------

Detailed routing, filler, final views, GDS, the whole sign-off run, the
clock-tree check on extracted parasitics and the scan shift simulation of
the final netlist were not reached.
