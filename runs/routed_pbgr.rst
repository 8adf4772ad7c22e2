.. ==========================================================================
.. routed_pbgr.rst
.. Detailed route and sign-off of run pbgr-384a
.. ==========================================================================

======================================
Routed pbgr-384a and its sign-off run
======================================

1 Run
-----

Run pbgr-384a is the RTL of release 1.0 with the flow of commit 22be7e6,
which moves the port buffers to their pins and repairs slew and
capacitance on the global route (runs/port_buffers.rst,
runs/grt_repair.rst). Its stages through global route ran at 4 threads.
Their copy of flow/port_flops.tcl differed from the committed one in a
comment only, so the stage keys of the database were renamed to those of
commit 35edf3e before ``make final`` ran the remaining stages with the
committed scripts. The detailed route took 96 minutes at 12 threads
(29.1 GB), with four passes:

    [INFO DRT-0199]   Number of violations = 137254.
    [INFO DRT-0199]   Number of violations = 67428.
    [INFO DRT-0199]   Number of violations = 67040.
    [INFO DRT-0199]   Number of violations = 25405.

``make signoff`` then ran its steps after the final stage in a checkout of
commit 35edf3e on this database, with ``SIGNOFF_JOBS=2`` and the sign-off
run at 6 jobs with ``--record`` on the command line, so that the same run
renewed runs/signoff.csv. The sign-off run ended::

    SIGNOFF OPEN sqs (not signed off): 21 passed; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The record check reads N/A in a run that writes the record.

2 Figures
---------

The following table compares the routed database with release 1.0.
Figures are at SS unless a corner is named.

================================ ================= =================
Figure                           release-1.0       pbgr-384a
================================ ================= =================
Placed cells                     123,678           128,559
Overflow at global route         1,342             1,262
Router violations                26,507            25,327
Setup WNS (ps)                   -941.2            -812.9
Setup TNS (ns), endpoints        -1,837, 8,292     -1,652, 7,737
Setup WNS at TT, FF (ps)         -525.8, -309.6    -438.0, -226.4
Hold WNS at SS, FF (ps)          -109.1, -144.6    -108.4, -144.0
Hold endpoints at FF             933               815
Clock insertion, spread (ps)     534.8, 236.0      552.5, 255.0
Clock slew at TT (ps)            75.9 on 28 pins   145.5 on 53 pins
Port register skew (ps)          85.0              84.2
Pins over the slew limit         5,718             338
Drivers over capacitance         26                2
DRC rules, markers               13, 1,033         13, 957
LVS shorts                       860               905
dsp_tready setup (ps)            -490.4            -331.8
Worst input hold at FF (ps)      -43.7             -76.4
Power (mW)                       70.45             70.54
IR drop, workload (VDD)          2.13%             2.13%
================================ ================= =================

The slew repair on the global route took the routed slew misses from
5,718 to 338 pins and the capacitance misses from 26 to 2. The worst
remaining slew is 1.062 ns at ``_174313_/C``. The setup misses are the
correction flag of the pick loop, now from ``u_stage.write_qid[6]`` to
``u_arb.g_choice[3].correct_copy``, and the hold misses the AXI4-Lite
bridge's clk_csr to clk paths (``u_csr.req_wdata[14]`` to
``u_csr.wdata_q[14]``), as in release 1.0. The clock tree is worse: the
latest sink is again an arbiter flop (``u_arb.staged_inverted[1042]``),
552.5 ps after the clock pin, and 161 of 402 port registers lie more than
55.6 ps from the mean arrival, against 5 in release 1.0. The slew misses
of the tree sit on the dispatch store's gated leaves
(``u_dispatch.g_store[0].data[76]``). runs/clock_layers.rst traces the
insertion delay to trunk detours at global route.

The abstract port timing check, which failed release 1.0 on 25 ports at
SS, passes on every port, since no pin net is long any more. The input
ports miss hold by more than in release 1.0: at FF ``stg_tdata[2]`` by
76.4 ps, ``cpl_tdata[67]`` by 75.6 ps and ``rst_n`` by 72.3 ps
(runs/results_by_mode.rst). The hold buffers behind these inputs were
sized on the tree stage's estimate, and on the routed tree 161 port
registers lie more than 55.6 ps from the mean arrival. The short pin nets
no longer add wire delay to the hold budget (runs/port_buffers.rst
section 3). Which of the two dominates was not analysed.

The electrical check also fails its port buffer item: the 16 scan outputs
are driven by their scan-mode gates (``scan_out_gate_N``) with no buffer
between gate and pin. Release 1.0 failed the same item, and its pending
row did not name it. A hold miss from the shift-mode output budget is new
here: ``scan_out[6]`` misses by 16.7 ps at FF and 1.2 ps at TT in shift
and capture.

3 Own checks
------------

The following table gives the steps of ``make signoff`` after the final
stage.

======================= ======= ===================================================
Step                    Result  Figure
======================= ======= ===================================================
SLVT share              PASS    16.10% (20,701 of 128,559 cells)
Outline                 PASS    outline, aspect and utilization as recorded
Clock tree, SS          FAIL    552.5 ps insertion, 255.0 ps spread (245.9 ps in
                                shift), at u_arb.staged_inverted[1042]
Clock tree, FF          FAIL    425.9 ps insertion, 240.1 ps spread (233.0 ps in
                                shift)
Scan shift              PASS    16 chains of 928 flops, 976 shift cycles, 310 s
Chain order             PASS    16 chains, 6 lockup latches, every link as listed
Scan capture            FAIL    153 flops and one output unknown in the RTL
                                after the first capture (section 4)
BIST through the TAP    PASS    clean run, and an injected cell read back, 917 s
TAP                     PASS    every check
BIST backgrounds        PASS    no word or bit pair short in 8 passes
Queue counts            PASS    384, 448 and 512 queues
Four-state check        PASS
Hand-off views          PASS    every view written
Abstract port timing    PASS    615 ports within 10 ps in every mode at both
                                corners, largest difference 3.2 ps (tms)
IR drop by mode         PASS    func and capture 1.20% and 1.24% (VDD, VSS) on an
                                assumed 0.1 toggle rate; shift 0.50% and 0.46%,
                                bist 1.05% and 1.06% from netlist simulations
======================= ======= ===================================================

4 Scan capture
--------------

The capture simulation loads two random patterns into the chains of the
netlist and into the RTL's registers, pulses the capture clock and
compares every flop. On this database it reported::

    CAPTURE FAIL: 0 mismatches, 153 unknown, 1 output errors
      chain 13 position 533: u_dispatch.dsp_tdata[78]$_DFFE_PP_
      ...
    CAPTURE OUTPUT pattern 1 output bit 150 netlist 0 RTL x

Every load was correct, and the netlist captured known values. The
unknown bits are the RTL's, and all of them are the dispatch head
register (``dsp_tdata`` and ``dsp_tuser``), which the RTL loads from
``store_data[store_read]`` when the store is not empty. The store has
seven entries and a 3-bit read pointer, so a random load of 7 into
``store_read``, which reset and normal operation never reach, reads
beyond the array. The RTL then gives an unknown value, and the netlist the
value of its decode. The pattern depends on the chain order, which
changed with the placement, so release 1.0 passed the same check. A run
of one pattern with a copy of the bench that prints the RTL's dispatch
state after the load read::

    DEBUG pattern 0 rtl store_read 7 store_count 3 dsp_tvalid 1 dsp_tready 1

so the head register loads from the eighth entry of a seven-entry array.
The check stays as it is and is listed as open.

5 Dispatch ready input
----------------------

``dsp_tready`` missed its budget by 490.4 ps in release 1.0. The path
runs from the pin through the load enable's buffer tree to the output
register's data mux, and from there through a wire of 193 ps to the
register at its pin::

    _195712_/Y (OA211x2_ASAP7_75t_R)    55.9 fF  345.1  141.0  1397.8
    _195713_/B (AOI21x1_ASAP7_75t_R)                    192.8  1590.6
    _195713_/Y (AOI21x1_ASAP7_75t_R)    13.4 fF  368.0  274.0  1864.6
    u_dispatch.dsp_tdata[25]$_DFFE_PP_/D                       1890.2

flow/port_flops.tcl moves the output register to its pin after global
placement, and its mux stays where the placer put it. On the global route
of pbgr-384a the same path read -269.9 ps, with four repair buffers
between the mux and the register. The flow after commit 35edf3e moves the
gates that feed only an output register's D pin, two levels deep, with
the register (runs/port_buffers.rst section 6).

6 Not done
----------

No post-route ECO ran, since the route still has 25,327 violations. The
clock tree, the port register skew and the detailed route are not
improved by this run.

.. figure:: sqs_route_pbgr_384.png

   Routed pbgr-384a, signal wires on M2 to M7
