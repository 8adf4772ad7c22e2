.. ==========================================================================
.. routed_cone.rst
.. Detailed route and sign-off of run cone-384b
.. ==========================================================================

======================================
Routed cone-384b and its sign-off run
======================================

1 Run
-----

Run cone-384b is the RTL of release 1.0 with the flow of commit bd2507f,
which adds two changes to pbgr-384a: the output registers take the gates
that feed only their D pins to the pins, and each scan output gets a port
buffer at its pin (runs/port_buffers.rst section 6). Its placement ran at
4 threads, its clock tree and global route at 8, and its detailed route at
12 threads in 70 minutes (28.5 GB), with four passes::

    [INFO DRT-0199]   Number of violations = 139781.
    [INFO DRT-0199]   Number of violations = 69165.
    [INFO DRT-0199]   Number of violations = 68268.
    [INFO DRT-0199]   Number of violations = 27715.

``make signoff`` then ran its steps after the final stage in a checkout of
commit bd2507f on this database, with ``SIGNOFF_JOBS=2`` and the sign-off
run at 6 jobs with ``--record``, which renewed runs/signoff.csv. The
sign-off run ended::

    SIGNOFF OPEN sqs (not signed off): 21 passed; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The RTL of main has changed since (commit 1d209e6, runs/scan_capture.rst),
so this database is not the sign-off database of the current RTL.

2 Figures
---------

The following table compares the run with pbgr-384a-route. Figures are at
SS unless a corner is named.

================================ ================= =================
Figure                           pbgr-384a         cone-384b
================================ ================= =================
Placed cells                     128,559           128,829
Overflow at global route         1,262             1,378
Router violations                25,327            27,693
Setup WNS (ps)                   -812.9            -824.7
Setup TNS (ns), endpoints        -1,652, 7,737     -1,198, 6,408
Setup WNS at TT, FF (ps)         -438.0, -226.4    -388.2, -163.0
Hold WNS at SS, FF (ps)          -108.4, -144.0    -92.8, -184.6
Hold endpoints at FF             815               610
Clock insertion, spread (ps)     552.5, 255.0      609.8, 303.6
Clock slew at TT (ps)            145.5 on 53 pins  131.8 on 22 pins
Port register skew (ps)          84.2 on 161       60.4 on 1
Pins over the slew limit         338               389
Drivers over capacitance         2                 0
Scan outputs without a buffer    16                0
DRC rules, markers               13, 957           13, 1,051
LVS shorts                       905               888
dsp_tready setup (ps)            -331.8            -201.4
Worst input hold at FF (ps)      -76.4             -14.9
scan_out hold at FF (ps)         -16.7             -0.7
Power (mW)                       70.54             70.64
IR drop, workload (VDD)          2.13%             2.13%
================================ ================= =================

The two flow changes did what they were for. ``dsp_tready`` gains
130.4 ps, the scan outputs meet the port buffer item, and the capacitance
misses are gone. The port registers now lie
within 55.6 ps of the mean arrival except one dispatch store register in
``capture`` (``u_dispatch.g_store[6].data[33]``, 60.4 ps early), and with
them the input hold misses shrank from -76.4 to -14.9 ps
(``cpl_tdata[84]``), which supports the reading in runs/grt_hold.rst that
the input misses followed the port register clocks.

The rest moved with the placement. The worst setup path is now the pick
loop itself (``u_arb.class_inverted[626]`` to ``u_arb.win_group[5]``),
the worst hold path at FF a write buffer entry into a staging bank's data
input (``u_stage.g_entry[7].data[99]`` to
``u_stage.g_bank[1].u_bank.u_macro/wd_in[99]``, -184.6 ps), and the worst
at SS a scan link in the arbiter (-92.8 ps). The bridge paths from
``clk_csr``, the worst in pbgr-384a-route, are no longer the worst. The
clock tree is later again (609.8 ps at ``u_arb.staged_inverted[1104]``),
and the detailed route ends with 2,366 more violations, with the DRC
markers again around x 70 to 84 um and y 158 to 171 um.

3 Own checks
------------

The following table gives the steps of ``make signoff`` after the final
stage.

======================= ======= ===================================================
Step                    Result  Figure
======================= ======= ===================================================
SLVT share              PASS    15.91% (20,497 of 128,829 cells)
Outline                 PASS    outline, aspect and utilization as recorded
Clock tree, SS          FAIL    609.8 ps insertion, 303.6 ps spread
Clock tree, FF          FAIL    478.0 ps insertion, 279.2 ps spread
Scan shift              PASS    16 chains of 928 flops, 976 shift cycles, 164 s
Chain order             PASS    16 chains, 6 lockup latches, every link as listed
Scan capture            PASS    2 patterns of 14,848 flops, 1,099 s
BIST through the TAP    PASS    clean run, and an injected cell read back, 263 s
TAP                     PASS    every check
BIST backgrounds        PASS    no word or bit pair short in 8 passes
Queue counts            PASS    384, 448 and 512 queues
Four-state check        PASS
Hand-off views          PASS    every view written
Abstract port timing    PASS    615 ports within 10 ps in every mode at both
                                corners, largest difference 2.9 ps (tms)
IR drop by mode         PASS    func and capture 1.35% and 1.15% (VDD, VSS) on an
                                assumed 0.1 toggle rate; shift 0.50% and 0.46%,
                                bist 1.24% and 1.11% from netlist simulations
======================= ======= ===================================================

The scan capture check passes on this database although its RTL still
reads past the dispatch store, because its two loads did not make the
RTL read past the store. The same RTL failed in pbgr-384a and
in a run of 8 patterns on that netlist (runs/scan_capture.rst), so the
pass here is not taken as a fix.

4 Not done
----------

No post-route ECO ran, since the route still has 27,693 violations. The
hold repair on the global route (runs/grt_hold.rst) came after this run.

.. figure:: sqs_route_cone_384.png

   Routed cone-384b, signal wires on M2 to M7
