Scan order along the clock tree
===============================

1 Cause
-------

After the clock tree of nextstate-384a, hold repair inserted 13,078
buffers, 8.7% of the 149,710 core cells. 11,109 of them feed scan inputs,
9,052 of these feed nothing else. The chains are stitched after global
placement, in placement order and before any tree exists, so 9,885 of the
14,784 links joined elements on different clock nets.

The tree stage was replayed up to timing repair and the SI hold slack read
at FF. Of the 14,794 SI endpoints, 4,916 were below the 15 ps repair margin
and 2,181 below zero, for a shortfall of 100.9 ns. The following table
splits the links by the clock nets of their two flops.

===================== ====== ============ ===========
Link                  Links  Median slack Below 15 ps
===================== ====== ============ ===========
Same clock net        4,898  32.8 ps      33
Different clock nets  9,880  15.5 ps      4,853
From a scan_in port   16     -56.4 ps     16
===================== ====== ============ ===========

Between different nets the skew is not the whole loss. Below the net where
the two clock paths part, the late capture path is derated against the
early launch path, and common-path pessimism removal takes back only the
shared part. In the following link the paths part below clkbuf_3_1_0, and
the capture leaf buffer alone took 83 ps::

    Startpoint: u_arb.head_inverted[428]$_SDFF_PN1_
    Endpoint: u_arb.head_inverted[490]$_SDFF_PN1_
     210.2 ^ clkbuf_5_4_0_clk_regs/Y        (launch, early)
     228.7 ^ clkbuf_leaf_397_clk_regs/Y
     281.7 v u_arb.head_inverted[428]$_SDFF_PN1_/QN
     236.1 ^ clkbuf_5_5_0_clk_regs/Y        (capture, late)
     319.3 ^ clkbuf_leaf_386_clk_regs/Y
     -25.9   clock reconvergence pessimism
     -35.9   slack (VIOLATED)

The share of links between different nets that missed the margin depends
on how far up the tree the two clock paths part, as the following table
shows. The first column is how much later the capturing flop is clocked
(early arrivals at FF).

================ =============================== ===============================
Capture later by Paths part at the leaf's parent Paths part four or more nets up
================ =============================== ===============================
-40 to -30 ps    n/a                             0%
-30 to -20 ps    n/a                             17%
-20 to -10 ps    0%                              63%
-10 to 0 ps      9%                              90%
0 to 10 ps       18%                             97%
10 to 20 ps      62%                             100%
================ =============================== ===============================

2 Changes
---------

flow/scan_reorder.tcl runs in flow/cts_post.tcl once the clocks are
balanced, before timing repair. It traces the chains back from the scan
inputs of the database and keeps each chain's flops, its first and last
flop, its clock domain segments and its lockup latches. Within each segment
the flops are grouped by the clock net at their CLK pins. The groups are
ordered to lower the expected hold shortfall at FF plus the scan wire, with
one picosecond weighed against 8 um. The expected slack of a link is the
launching flop's clock-to-output delay at FF, less the skew of the two
clock paths below the net they share (late capture, early launch, both read
from the timing at FF), less 11 ps for SI hold time and uncertainty. The
11 ps is the mean difference to the replayed SI slacks, which scatter by
8.7 ps about it. The order starts with the latest clock first and is then
improved by moving runs of up to three groups. Inside a group the flops
follow their nearest neighbour, and the flop with the slowest output leaves
the group. SI pins are tied straight to the output of the new predecessor,
and buffers of old links that are left without a load are removed. The
chain file is rewritten in the layout of the stitcher. As segments keep
their flops, no new clock change arises, and no latch was added or moved.

The weight was chosen on the replayed state, as the following table shows
with the SI endpoints below the 15 ps margin and their shortfall.

================ =========== ========== =========
Order            Below 15 ps Shortfall  Scan wire
================ =========== ========== =========
Stitched         4,916       100.9 ns   60.1 mm
4 um per ps      985         6.1 ns     66.4 mm
8 um per ps      905         5.2 ns     69.6 mm
16 um per ps     830         4.6 ns     72.2 mm
================ =========== ========== =========

The flow constraints time a change of scan_en at 900 MHz, which no mode
does. Each mode file holds scan_en by case analysis (0 in func, capture and
bist, 1 in shift), and in all four modes no path from scan_en was found.
constraints/sqs_flow.sdc therefore gives the paths from scan_en a multicycle
of the 10 ns shift period, 9 cycles to clk and 4 to clk_csr, with hold
kept on the launch edge. The SI pins keep a single cycle, because func,
capture and bist time them at the core period through the library's
unconditional SI check::

    func, capture, bist  u_arb.class_inverted[158]$_SDFF_PN1_/SI  required 1458.91  slack 913.44
    shift                u_arb.class_inverted[158]$_SDFF_PN1_/SI  required 10081.31 slack 9535.84

The exception was checked on the tree database of nextstate-384a before
repair, as the following table shows.

=============================== ============== ==============
Quantity                        Without        With
=============================== ============== ==============
scan_en to clk, worst setup     -154.27 ps     8,733.73 ps
scan_en to clk_csr, worst setup -75.04 ps      6,590.96 ps
scan_en to clk, worst hold      166.14 ps      166.14 ps
scan_en to clk_csr, worst hold  238.94 ps      238.94 ps
WNS                             -154.27 ps     -143.86 ps
TNS                             -809,787.75 ps -27,730.20 ps
=============================== ============== ==============

scripts/check_scan_chains.tcl compares the chain file with the scan
connections of a database, through buffers, and `make signoff-checks` runs
it on the final database. The shift simulation counts flops per chain only,
so it passes a chain file whose order is wrong.

3 Results
---------

scanorder-384a used a weight of 4 um per ps and scanorder-384b, the one
now in the flow, 8 um per ps. Both ran the tree stage alone at 4 threads on
the placed database of nextstate-384a, with the new flow constraints. The
tree is unchanged. Figures are from the stage log, from 4_cts_timing.rpt
and from the database. The following table compares them with
nextstate-384a, whose stage ran at 8 threads.

=================================== =============== =============== ===============
Quantity                            nextstate-384a  scanorder-384a  scanorder-384b
=================================== =============== =============== ===============
Clock net changes along the chains  9,885           1,672           1,670
Scan wire between cell centres      60.1 mm         66.4 mm         69.6 mm
Setup endpoints before repair       10,943          1,252           1,302
Hold endpoints before repair        5,623           1,690           1,613
Hold buffers                        13,078          3,540           3,431
Feeding scan inputs only            9,052           1,083           978
Feeding scan inputs and logic       2,057           169             171
Feeding logic only                  1,969           2,288           2,282
WNS                                 -154.27 ps      -53.47 ps       -53.47 ps
TNS                                 -809,787.75 ps  -14,501.74 ps   -14,832.88 ps
Worst hold                          13.68 ps        13.10 ps        13.60 ps
Instances                           157,346         not counted     147,731
Design area                         29,832 um2      29,140 um2      29,131 um2
Setup repair                        56 s            223 s           274 s
Hold repair                         199 s           44 s            40 s
Stage                               10:28           11:42           12:41
=================================== =============== =============== ===============

The log of scanorder-384b gives these lines::

    scan_reorder: all chains, clock changes 9885 to 1670, short links 4473 to 532, shortfall 87303 to 2763 ps, wire 60080 to 69614 um
    scan_reorder: 13825 scan inputs rewired, 28 buffers left without a load removed
    [INFO RSZ-0094] Found 1302 endpoints with setup violations.
    [INFO RSZ-0046] Found 1613 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3431 hold buffers.

A repeat of scanorder-384b gave the same database, byte for byte, in 14:22
on a busier machine. A first run stopped in flow/scan_reorder.tcl, because
the stage sources it from within a procedure and its procedures did not see
its tables, which are now declared global. The model counts 532 short links
where the timing finds 905, because of its scatter. Without the scan_en paths, setup repair
worked on the arbiter's paths for 274 s instead of stopping at the clock
gates after 56 s. The worst path is now u_ka.ka_qid[4] into
u_arb.admin_last at -53.5 ps.

The flow as committed then ran from the floorplan on, with the new
floorplan of runs/congestion.rst and the reordering, as run reorder-384a.
Its tree stage reordered the chains from 10,023 to 1,762 clock net
changes and inserted 2,716 hold buffers, against 11,584 for
floorplan-384c, the same netlist and floorplan without the reordering. Its
worst setup after the tree is -148.0 ps (TNS -99.3 ns) on the arbiter's
pick loop, against -222.4 ps (TNS -1,114.1 ns) for floorplan-384c. The
target of under 2,000 hold buffers is not met: the buffers left are on
logic paths (input ports to registers, registers to macro inputs, clk_csr
to clk crossings in the register interface and gated-clock registers in
the replayed baseline), which this change does not touch.

4 Scan checks
-------------

The checks ran on scanorder-384b's tree database and chain file, as the
following table shows.

======================================== =========== ===========================================================
Check and chain file                     Result      Output
======================================== =========== ===========================================================
check_scan_chains.tcl, rewritten file    pass        16 chains of 924 and 925 flops, 6 lockup latches
check_scan_chains.tcl, two flops swapped fail        3 misses in chain 5
check_scan_chains.tcl, stitched file     fail        13,825 misses
check_scan_chains.tcl, nextstate-384a    pass        its own database and stitched file
scan_shift.sh, rewritten file            pass        973 shift cycles, 213 s
scan_shift.sh, one flop moved to chain 6 fail        chains 5 and 6 return after 925 cycles
check_floorplan.tcl, chain judgments     pass        16 chains of 924 to 925 flops, ends up to 15 um from their pins
======================================== =========== ===========================================================

Hold at FF was also read in each mode with its own constraints and
parasitics estimated from placement, as the following table shows. No
endpoint is below zero in any mode.

=========== ================ ================
Mode        nextstate-384a   scanorder-384b
=========== ================ ================
func        13.68 ps         13.60 ps
shift       15.00 ps         14.93 ps
capture     13.68 ps         13.60 ps
bist        13.68 ps         13.60 ps
=========== ================ ================

5 Open points
-------------

The goal of fewer than 2,000 hold buffers is not met. 2,282 buffers feed
logic only, more than before, probably because hold buffers that fed a scan
input and logic together no longer delay the logic, and because setup repair
now resizes more cells. At the replayed state of nextstate-384a the logic
endpoints were 20.8 ns short of the margin, by these families: input ports
to registers 47%, registers to macro inputs 22%, register interface
crossings from clk_csr to clk 16% (the clk_csr tree is balanced at SS and
arrives about 130 ps early at FF), gated-clock registers 12%, and the D pins
of lockup latches 2%.

The flow constraints are an input of the floorplan, so the stage was run
with FLOORPLAN_KEY set on the command line to the key of the placed run, and
placement has not seen the exception. Global route, detailed route and
sign-off were not run, and the 9.5 mm of extra scan wire is not checked in
routing. Hold at FF in each mode was read with estimated parasitics only.
