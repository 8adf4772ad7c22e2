Clock tree with local clock gates
================================

1 Cause
-------

The tree builder puts every clock gate on a tree of its own, ahead of the
register tree, and builds a further sub-tree below each gate. The gates
were placed near their enable logic while their registers were not: the
registers of one dispatch store gate covered 215 by 174 um, nearly the
whole core, and those of a keep-alive gate up to 104 by 48 um. The builder
then delayed the register tree by a chain of seven buffers (37 to 155 ps
at SS) to meet the gated branches, and 36 more delay buffers went on the
faster gate branches. The placed database of the current flow read as
follows at SS with estimated parasitics, from the unchanged CTS stage::

    clock_root: port buffer in, clk registers 306.3 to 416.4 ps
    u_dispatch.g_store  CLK 159-162  GCLK 197-206  registers 314-359 ps
    u_ka.g_last         CLK 223-275  GCLK 268-329  registers 323-417 ps
    ungated registers   330-385 ps, of which 119 ps is the delay chain

The early gate clock also cost setup on the gate enables. The worst path
after repair was the scan enable into u_dispatch.g_store[1] at -222.4 ps,
whose gate was clocked at 134.7 ps against a mean register arrival of
350.3 ps.

2 Changes tried
---------------

These changes were run on the placement of floorplan-384c and are not part
of the flow, because setup got worse and the spread still misses (section
4). A script sourced before the tree splits the registers of
each gate into clusters of at most 20 within 30 um of the cluster centre,
copies the gate (CLK, ENA and SE on the same nets) for every cluster but
the one nearest to it, and places each copy at its cluster's centre. Every
gate becomes ICGx4_ASAP7_75t_SL, because ICGx1 reaches 60 ps of slew at TT
with about 7 fF of load. The enable nets are repaired once more after the
copies are made. The tree is requested on the clock ports alone
(-clk_nets in CTS_ARGS), so the copies drive their registers directly, and
the gates' own tree is clustered at 8 sinks and 40 um. The root trim finds
the register tree's root by its net rather than by the builder's name for
it, which has no clock suffix when -clk_nets is given.

3 Results
---------

The following table gives the figures at SS with estimated parasitics
(clock_root.tcl's line and the tree stage's timing report). Run 1 had
clusters of 24 within 40 um, the stock gate-tree clustering and no enable
repair. Run 2 added the enable repair and the smaller clusters.

============================== ============ ============ ============
Figure                         Baseline     Run 1        Run 2
============================== ============ ============ ============
Gate copies                    0            282          435
Delay buffers (tree builder)   43           0            0
clk registers, SS              306-416 ps   220-311 ps   221-309 ps
clk_csr balance buffers        10           7            6
Hold buffers                   11,584       9,373        8,873
Worst setup after repair       -222.4 ps    -285.9 ps    -391.3 ps
Worst hold after repair        10.1 ps      11.5 ps      13.8 ps
Stage run time (4 threads)     10.6 min     9.7 min      9.9 min
============================== ============ ============ ============

The following table gives scripts/check_clock_tree.tcl on the tree stage's
database, in every mode, with estimated parasitics.

============================== ==================== ====================
Figure                         Baseline             Run 2
============================== ==================== ====================
clk, SS (func, capture, bist)  306.8-416.9 ps       221.7-309.1 ps
clk, SS (shift)                310.9-421.9 ps       233.1-323.9 ps
clk_csr, SS                    329.8-357.2 ps       240.3-267.8 ps
Spread over both, SS           110.1-111.0 ps       87.4-90.8 ps
clk, FF (func)                 198.8-273.6 ps       155.3-229.8 ps
clk_csr, FF                    177.4-208.0 ps       131.6-162.2 ps
Spread over both, FF           96.2-104.8 ps        98.2-120.3 ps
Worst register pin slew, TT    129.5 ps (clk)       62.4 ps (clk)
                               80.7 ps (clk_csr)    80.7 ps (clk_csr)
Registers without a clock      0                    2
============================== ==================== ====================

The TT slews come from a short slew script of this attempt, which was seen
to fail on run 2 with its limit set to 10 ps. Both runs miss the spread limit at both
corners, and the baseline misses the 350 ps insertion limit at SS as well.
At FF the clk_csr port buffers, which are counted at SS, leave clk_csr
about 24 ps ahead of clk.

4 Open items
------------

* The worst setup paths now end on the copies' SE and ENA pins. The scan
  enable reaches copies all over the die through the original gate's leaf
  of the scan enable tree, and repair_design strings wire buffers along it
  (a single one took 229 ps). Each copy should take SE from the scan enable
  net of its own registers, which carries the same signal, and the ENA
  nets need a tree by position like flow/fanout_tree.tcl's.
* In run 2 two keep-alive registers (u_ka.g_last[5].stamp[24] and [27])
  had no clock, because the tree builder drops one of two gates placed on
  the same point, and u_ka.g_last[5].u_icg.u_cell_1 had fallen on another
  copy's location. Moving each gate to a free site fixes the cause, but
  that change has not been run.
* The spread is still over 80 ps. The gated registers sit one gate delay
  behind the gate tree's taps, and the tree builder's balancer added no
  delay buffer with -clk_nets given.
* The worst TT slews in run 2 are on a leaf of the stock register tree
  (62.4 ps) and on the unbuffered clk_csr net (80.7 ps, as in the
  baseline). Neither one was changed here.
* Nothing was routed, so the routed figures (552.4 and 200.8 ps at SS on
  the frozen RTL) were not compared.

5 Balanced branches
-------------------

A second attempt keeps the builder's tree and balances it afterwards. It ran
on the placement of run revert-384a (section 6 of runs/congestion.rst), one
tree stage a run at four threads, with scripts/check_clock_tree.tcl on each
tree database. The baseline (balance-384a) reads as follows at SS in func,
by clock gate family::

    dispatch store (g_store)      7 gates, 153 registers   266-348 ps
    stage entries (g_entry)       8 gates, 145 registers   278-323 ps
    keep-alive last (g_last)     64 gates,  28 registers   308-368 ps
    keep-alive admin (g_admin)   64 gates,  10 registers   308-345 ps
    ungated                      10,041 registers          303-356 ps

The causes, largest first, were these. Every gate was ICGx1_ASAP7_75t_R,
which took 35 to 67 ps into its branch with up to 99 ps of slew. The
builder's 33 delay buffers put five in series ahead of the register tree
(about 96 ps) and chains of four to six on the keep-alive gates, some on
branch points that ran 30 um west and then 80 um east. All 143 gates hang
on one gate tree, so the dispatch store gates, whose registers cover most of
the die, set the latest arrival. The builder clusters only nets of more than
200 sinks, so gated leaves drove registers in the bank channels up to
120 um away. Behind a gate only the falling edge reaches the registers in
shift, 12 to 23 ps later than in func, and the RVT clk_csr balance chain
ran 25 to 45 ps early at FF.

The flow now does the following. flow/cts_pre.tcl swaps the gates to
ICGx4_ASAP7_75t_SL before the tree is built. flow/clock_root.tcl keeps the
port buffer and removes every delay buffer of the builder.
flow/clock_balance.tcl splits every leaf over 45 ps of slew at SS into
groups of at most 16 registers with a buffer at their middle (and a repeater
half way beyond 70 um), feeds the gates whose registers end more than 10 ps
after the ungated ones from the port buffer by a buffered line, delays each
branch from the top down towards the latest register arrival (rising edge,
and falling edge behind a gate) with SLVT buffers, taking cells out where a
branch overshoots, and builds the clk_csr chain from SLVT buffers.

The following table gives the runs. Insertion and spread are the check
script's figures (capture and bist equal func), slew is the worst register
clock pin at TT from a short script of this attempt that was seen to fail on
the baseline, and hold buffers and setup come from the tree stage's log and
report at SS.

============ ================================ ================ ============== =============== ============== =============== ====== ====================
Run          Change                           clk, SS          clk_csr, SS    Spread SS       clk, FF        Spread FF       Hold   Setup WNS / TNS
                                                                              func / shift                   func / shift    bufs   (ps / ns)
============ ================================ ================ ============== =============== ============== =============== ====== ====================
balance-384a committed scripts                265.9-368.0      313.2-320.4    102.1 / 110.2   170.4-248.8    83.3 / 95.4     2,478  -264.1 / -320.3
balance-384b x4 gates, single-load delay         285.7-373.7      351.3-358.6    88.0 / 111.1    192.9-263.5    70.6 / 88.5     2,222  -237.2 / -325.4
             buffers out, branch delays
balance-384c every register of a slow leaf       321.2-354.8      336.8-344.1    33.6 / 46.1     209.8-246.1    36.3 / 53.3     2,205  -259.8 / -361.8
             grouped
balance-384d every builder delay buffer out,     327.0-376.7      351.3-358.5    49.7 / 44.8     217.4-249.8    32.3 / 37.7     2,063  -243.7 / -334.8
             falling edge, groups of 16
balance-384e late gates fed from the port        289.5-330.9      307.6-314.8    41.5 / 44.1     187.2-225.9    38.7 / 49.4     1,865  -240.5 / -335.2
             buffer, overshoot removal
balance-384f leaf slew limit 45 ps at SS         290.5-328.3      307.6-314.8    37.8 / 40.7     187.1-226.6    39.5 / 53.1     1,916  -241.0 / -332.7
============ ================================ ================ ============== =============== ============== =============== ====== ====================

The worst register clock slew at TT fell from 170.1 ps (163 pins over
60 ps) to 49.5 ps (none over) in balance-384f, and its worst SS insertion is
342.5 ps, in shift. balance-384e and balance-384f pass the check script at
both corners in every mode with estimated parasitics. balance-384b was run
while the leaf groups were being edited and is not a clean step.

The following were seen and are open. Setup TNS is 3.9% worse than the
baseline in every run after it, for a cause not found. The fed store gates
are clocked at about 105 ps while their registers stand near 300 ps, which
costs their enable paths (-68.5 ps on g_store in balance-384e, -217.6 ps on
g_entry). The balance adds 1,198 delay cells, 281 group and repeater
buffers, 4 feed buffers and 16 clk_csr buffers, many of them in the bank
channels. Slew inside the tree still reaches 149 ps at TT at one tree cell
input, since only register and macro clock pins were held to 60 ps. The
trees were not routed in detail.

The tree of balance-384f was routed globally with the committed flow (run
revert-384b). The following table compares it with revert-384a, whose tree
is the baseline's. The balance costs no routing, so it is now part of the
flow.

============================== ==================== ====================
Figure                         revert-384a          revert-384b
============================== ==================== ====================
Overflow (M2 / M4 / M6)        27,765               27,844
                               (3,042 / 14,022 /    (3,277 / 13,750 /
                               10,446)              10,579)
Wire                           2,549,368 um         2,549,339 um
Hold buffers                   2,478                1,916
Setup WNS / TNS at global      -533.7 ps /          -519.0 ps /
route                          -842.9 ns            -825.0 ns
Worst hold at global route     -75.6 ps             -65.2 ps
============================== ==================== ====================

