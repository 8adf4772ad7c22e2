Back-end trial on the trial netlist
===================================

1 Run
-----

The clock-tree and routing stages were first run on the detailed-placement
database of the trial netlist (commit 9ec22c9, ``QUEUES`` = 384, 141,881
placed cells), to find the faults of the new hook scripts before the revised
RTL reached them. Setup repair was left out of this run (setup margin set to
-900 ps on the command line), so that only hold was repaired, and global
route ran without repair. Its timing figures are therefore not a result.

2 Clock tree
------------

The first attempt hung every macro clock pin on a leaf named after the
``clk`` net. The tree builder names the register tree ``clk_regs`` and
gives the clock gates and lockup latches a tree of their own under ``clk``,
so the staging banks landed on that tree, up to 186 um away::

    cts_post: u_stage.g_bank\[0\].u_bank.u_macro/clk on clknet_leaf_1_clk, 186.1 um away

cts_post.tcl now takes only leaves of the ``_regs`` tree. Every macro pin
then joined a leaf between 5 and 19 um away.

Hold repair inserted 6,440 buffers, almost all on the scan shift paths
(``SI`` pins). Detailed placement afterwards failed on 49 cells near the
east port buffers and the dispatch store (DPL-0036), so the legalizer's
search window after repair was widened.

The tree was measured with scripts/check_clock_tree.tcl on the tree
database, with parasitics estimated from placement. The following table
gives the result.

=========== ============ ============ ========= ==============
Corner      Latest       Earliest     Spread    Limit
=========== ============ ============ ========= ==============
slow        454.0 ps     150.4 ps     303.6 ps  350 ps, 80 ps
fast        382.7 ps     94.5 ps      288.3 ps  350 ps, 80 ps
=========== ============ ============ ========= ==============

Two causes stand out. The ``clk_csr`` tree is small and arrives about 140 ps
before the ``clk`` tree, and the registers behind clock gates arrive last.
flow/clock_balance.tcl now delays the ``clk_csr`` tree at its port until the
mean register arrivals match, and the tree builder balances gated branches
by level (``-balance_levels``). On the revised netlist the first needed 11
buffers for a 216.5 ps gap, which ended 2.4 ps late.

3 Global route
--------------

Global route with the platform's reserves (0.25 on every layer) did not
converge. A run of three congestion iterations gave this report:

======= ============ ============ ========= ==========
Layer   Resource     Demand       Usage     Overflow
======= ============ ============ ========= ==========
M2      1,081,068    845,086      78.2%     31,906
M3      1,444,017    1,131,713    78.4%     1,466
M4      1,114,489    911,211      81.8%     72,642
M5      1,167,799    721,721      61.8%     1,261
M6      834,853      649,126      77.8%     31,717
M7      842,204      212,758      25.3%     901
Total   6,484,430    4,471,615    69.0%     139,893
======= ============ ============ ========= ==========

Of the overflow, 90% is horizontal. It lies over the middle of the die, from
about 60 to 200 um, in every row, and is heaviest over the staging row,
where the macros block M1 to M4 and M6 is the only horizontal layer. The
nets named most often are the per-queue state buses between the units
(``q_credits``, ``q_enable``, ``q_class``, ``q_head_slot``) and the staging
datapath. M7, which is vertical, is a quarter used.

flow/fastroute.tcl now keeps the reserve on M2 and M3 and cuts it on M4 to
M7. The real cure is less horizontal wire: fewer and narrower per-queue
buses between the arbiter and the other units. The full run on the revised
netlist is recorded in first_full_pass.rst.

4 Not checked
-------------

This run reached no detailed route, so router time, DRC and GDS were not
tried on it. The full global route with 30 iterations was stopped after 14
of them, at about 3.5 minutes each.
