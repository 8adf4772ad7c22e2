Second pass of the frozen netlist
================================

1 Run
-----

The frozen RTL (commit c8c35a9, ``QUEUES`` = 384) was taken through the
committed flow at 8 threads, from the unchanged synthesis through floorplan,
placement, clock trees with repair, and global route. The flow differs from
the first pass (runs/first_full_pass.rst) in four ways:

* placement keeps the timing-driven net weights but not the buffering that
  timing-driven placement does on the way (runs/global_route.rst),
* a buffer at the ``clk`` port drives the tree roots (flow/clock_root.tcl),
* the clock nets have no non-default rule,
* setup repair after the tree stops after 600 passes.

No detailed routing was run, so there is still no routed database, GDS or
sign-off run. The following table compares the two passes.

================================ ======================= =======================
Quantity                         First pass              Second pass
================================ ======================= =======================
Placed logic cells               133,933                 113,224
Utilization after placement      58%                     57%
WNS at detailed placement (func) -599 ps                 -1,198 ps
Global route overflow, placed    153,717                 54,445
Global route overflow, tree      not reached             54,652
Setup repair after the tree      -644 to -408.5 ps       -1,718 to -675.9 ps
Hold buffers after the tree      12,556                  115
Worst hold after repair          -29.1 ps                -45.2 ps
clk insertion, spread at SS      425 ps, 70 ps (clk)     417.3 ps, 88.8 ps
================================ ======================= =======================

The first pass's tree read 552.3 ps with the platform's average clock wire
resistance, and 425 ps over the clk registers with the M5 wires that the
flow builds and times the tree with. The second column gives the second
figure, so that both are read the same way.

2 Placement
-----------

Without the kept buffering, the worst placed path is no longer the class
choice but a staging strobe into the arbiter's last-command flags::

    Startpoint: u_stage.drain0_target[1]$_SDFF_PN0_
    Endpoint: u_arb.g_choice[1].correct_copy$_DFF_P_
    2247.0   data arrival time
    -1198.1   slack (VIOLATED)

The strobe reaches every queue's decode, and the buffering after placement
(3_4_place_resized) built that fanout as serial chains of ``load_slew`` and
``wire`` buffers, 41 buffers on this one path. A fanout tree for the
arbiter's strobe and select nets is the next thing to try here.

3 Clock trees
-------------

On the first pass's placement the port buffer had taken 53 ps off every
sink (latest 424.7 to 371.2 ps, spread 69.7 ps, in a trial of the stage
scripts). In this run the tree builder
then delayed the register tree by a chain of buffers to meet the clock gate
branches, and no link of that chain could be taken out, because the spread
was already over 80 ps::

    clock_root: port buffer in, clk registers 328.5 to 417.2 ps
    clock_root: 0 delay buffers trimmed, clk registers 328.5 to 417.2 ps
    clock_balance: 12 buffers at the clk_csr port

scripts/check_clock_tree.tcl read the tree database with estimated
parasitics (M5 clock wires). The following table gives the func mode;
capture and bist agree, and shift reads the gated registers on their
falling edge.

========= ======= ========== ========== ========= ================================
Corner    Sinks   Latest     Earliest   Spread    Latest sink
========= ======= ========== ========== ========= ================================
slow      14,788  417.3 ps   328.5 ps   88.8 ps   ``u_ka.g_last[31].stamp[27]``
fast      14,788  291.1 ps   186.7 ps   104.5 ps  ``u_dispatch.dsp_tdata[21]``
========= ======= ========== ========== ========= ================================

The latest sinks are still the keep-alive unit's gated last transmit times.
At the fast corner the clk_csr registers (186.7 to 190.9 ps) arrive before
every clk register, because the clk_csr port delay is balanced at the slow
corner only. In shift mode the slow figures are 435.4 and 106.9 ps.

A first attempt moved every clock gate onto the register tree at the
buffer whose arrival led the registers by the gate's branch delay, with new
tap buffers for clusters of gates. The gates far from the die centre could
not be reached early enough (the wanted arrivals lay 85 to 200 ps before
any reachable buffer), and the spread rose to 132 ps, so it was not kept.

4 Repair after the tree
-----------------------

Setup repair on the worst path went from -1,717.6 ps to -675.9 ps in 600
passes (1,585 s), leaving 19,628 endpoints below zero and a TNS of
-5,553,911 ps. An unbounded run of the same stage was still gaining about
0.14 ps a pass after 1,560 passes (-561.0 ps), and was stopped.

Hold repair found 6,101 endpoints below the 15 ps margin and inserted only
115 buffers in 429 s. It then spent about 9,000 iterations on one endpoint,
the scan input of ``reset_pipe[0]``, and stopped with it at -45.2 ps and a
hold TNS of -3,418 ps::

    final |  0 |  115 |  0 |  +3.0% | -45.205 | -3417.934 | reset_pipe[0]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The first pass's hold repair had also stalled on a ``reset_pipe`` scan
input, but only after 12,556 buffers. The hold misses left here are a
result of this run and not of the tree alone.

5 Global route
--------------

The stock global route stage routed the tree database with ten congestion
iterations in 1,406 s and still overflowed:

=========== ========== ========== ======== ==========
Layer       Resource   Demand     Usage    Overflow
=========== ========== ========== ======== ==========
M2          1,004,729  640,050    63.7%    7,520
M3          1,379,437  911,281    66.1%    81
M4          1,159,110  722,353    62.3%    29,508
M5          1,236,945  635,604    51.4%    206
M6          1,023,574  626,522    61.2%    17,268
M7          1,035,696  150,097    14.5%    69
Total       6,839,491  3,685,907  53.9%    54,652
=========== ========== ========== ======== ==========

The total wirelength was 2,506,205 um over 126,922 nets. The stage then
stopped, because the stock script ends with an incremental route after
power recovery that is called without ``-allow_congestion``::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The flow now runs its own stage script (flow/global_route.tcl) with the
same steps up to that point, so that the stage writes its database and
guides while the route still overflows. Its run gave the same route
(54,652 edges, 2,506,205 um), found no antenna violation and no diode cell
to repair with, and wrote 5_1_grt.odb. With parasitics from the global
route, and the flow's constraints (scan enable and test mode left free),
timing read::

    wns max -1368.10
    worst slack max -1368.10
    worst slack min -158.04

These are worse than after the tree (-675.9 and -45.2 ps), because the
routes detour around the congested middle of the die. The worst paths were
not listed in this run.

6 Not run
---------

scripts/scan_shift.sh passed on the tree database's netlist::

    scan_shift: PASS 16 chains of 924 flops at most, 972 shift cycles in 214 s

scripts/check_slvt.tcl gave 9.21% SLVT (10,428 of 113,224 placed logic
cells). Detailed routing, the final views, the sign-off run and the
hand-off views were not run.
