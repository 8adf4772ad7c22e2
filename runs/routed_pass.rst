Routed pass and the first full sign-off run
===========================================

1 Run
-----

The frozen RTL (commit c8c35a9, ``QUEUES`` = 384) was taken on from the
second pass's global route (runs/second_pass.rst, 54,652 overflowing edges)
through detailed routing, filler cells, the final views and the whole
sign-off run. Detailed routing was started from the overflowing global route
after three placement attempts had failed to remove the overflow
(runs/global_route.rst), so that every later check has a layout to judge.
It ran with 12 threads and stops after pass 3, the fourth
(flow/config.mk, section Detailed routing). A first attempt with eight
passes was stopped during pass 0, when the pass time showed that eight
passes would take about four hours.

2 Detailed route
----------------

The following table gives the violation count after each pass. The count
stops falling after the second pass, because the global route leaves more
wire in the middle third of the die than its tracks can carry.

====== =========== ==========
Pass   Violations  Time
====== =========== ==========
0      365,690     29.0 min
1      284,739     28.9 min
2      302,247     32.9 min
3      249,142     78.1 min
====== =========== ==========

The stage took 175.7 minutes in all, with pin access and track assignment.
The following table gives the violations left after pass 3 by kind, over
all layers.

=================== ===========
Kind                Count
=================== ===========
End-of-line keepout 103,290
Short               83,755
Metal spacing       21,906
End-of-line         21,404
Cut spacing         18,491
Recheck, corner     296
=================== ===========

Shorts are spread over the layers, with the most on M2 (24,581), M6
(24,997), M4 (14,346) and M3 (12,302). The route holds 2,178,998 um of wire
(M3 530,406 um, M4 451,523 um, M6 382,472 um, M5 378,255 um, M2 331,713 um,
M7 104,626 um) and 2,538,584 vias, with nothing on M1, M8 or M9. The
antenna check after the route found no violation, and the ASAP7 platform has
no diode cell, so antenna repair had nothing to do.

3 Final views
-------------

Filler cells were placed in every row around the taps, and the final stage
wrote the database, the netlist, the SPEF from OpenRCX and the GDS in 4.7
minutes. The GDS holds the register-file and SRAM macros as empty cells,
because the kit ships no layout for them. The final database has 126,019
logic cells, of which 12,390 (9.83%) are SLVT.

4 Sign-off run
--------------

The whole sign-off run (``signoff run signoff/sqs.toml``, signoff 1.6d) ran
on the final database, netlist, SPEF and GDS in all four modes, at SS, TT
and FF, in 79.8 minutes. It ended::

    SIGNOFF FAIL sqs (not signed off): 20 passed; failed: rtl, routing, ir,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The verdict is FAIL rather than OPEN because the misses were listed in
signoff/pending only after this run. The run wrote its main figures to
runs/signoff.csv (``--record``), against which later runs are held. The
following table gives each check.

============ ======= =================================================================
Check        Result  Figure
============ ======= =================================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    17 of 17
coverage     pass    3 of 3
mutants      pass    28 of 30 and 20 of 20 caught (two survivors, unchanged)
gatesim      pass    24 of 24, synthesized and final netlist, four starts each
size         pass    2 of 2 (against the locked ``cells``, see signoff/pending)
structure    pass    7 of 7, with the unused port bits listed in signoff/sqs.toml
equiv        pass    6 of 6, final netlist against the synthesized one, scan_en = 0
rtl          fail    4 of 6; 4,364 of 14,666 registers and 6 macro inputs not proved
crossings    pass    11 of 11 in func, capture and bist
placement    pass    4 of 4
macros       pass    19 of 19
grid         pass    7 of 7
routing      fail    4 of 44 rule items; 109,434 violations
antenna      n/a     the kit has no antenna rules
power        pass    5 of 5; 67.45 mW on the workload
ir           fail    VDD 9.24%, VSS 9.61%, against 2.4%
drc          fail    3 of 20 rules clean; 17 rules that stock blocks do not break
lvs          fail    6 of 7; 778 shorts
corners      pass    17 of 17
parasitics   pass    3 of 3
slack        fail    60 of 84 items
clocks       fail    31 of 44 items
electrical   fail    0 of 25 items
sdc          pass    40 of 40
constrained  pass    33 of 33
exceptions   pass    3 of 3
============ ======= =================================================================

4.1 Timing
^^^^^^^^^^

The following table gives the worst setup and hold slack of each mode, from
the sign-off run's timing with extracted parasitics and 5% OCV. Setup of the
shift mode is met, since its clock is 100 MHz. Paths through the macros are
estimates, because their timing views are typical only.

======= ====== =========== =========================================================== ========= ================================================================================
Mode    Corner Setup WNS   Worst setup path                                            Hold WNS  Worst hold path
======= ====== =========== =========================================================== ========= ================================================================================
func    SS     -1,759.8 ps ``u_arb.ka_group[15]`` to ``u_arb.g_choice[15].plain_copy`` -70.9 ps  lockup latch ``scan_lockup_2_13`` to ``u_stage.g_bank[4].u_bank.bist_fail`` (SI)
func    FF     -955.6 ps   ``u_arb.ka_group[15]`` to ``u_arb.g_choice[3].plain_copy``  -170.7 ps lockup latch ``scan_lockup_0_123`` to ``reset_pipe[0]`` (SI)
capture SS     -1,759.8 ps as func                                                     -70.9 ps  as func
capture FF     -955.6 ps   as func                                                     -170.7 ps as func
bist    SS     -1,759.8 ps as func                                                     -70.9 ps  as func
bist    FF     -955.6 ps   as func                                                     -170.7 ps as func
shift   SS     met         n/a                                                         -50.6 ps  ``u_stage.write_qid[6]`` to ``u_stage.g_entry[0].qid[6]``
shift   FF     met         n/a                                                         -124.8 ps ``u_csr.req_addr[7]`` to ``u_csr.addr_q[7]``
======= ====== =========== =========================================================== ========= ================================================================================

In func at SS, 9,990 of 30,934 endpoints miss setup, by 4,738 ns in all,
and 137 endpoints miss hold. At FF 1,785 endpoints miss hold. The worst
setup path is the arbiter's pick loop, from the keep-alive group register
through the class choice into the last-command copies, now with routed
wire. Four refill outputs (``rf_qid``) miss their port budget by up
to 64.4 ps. The flow's own report after the tree gave -675.9 ps on
estimated parasitics (runs/second_pass.rst), so the detailed route with
its detours and shorts costs about another nanosecond on the loop.

4.2 Clocks and electrical rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The project's clock check (scripts/check_clock_tree.tcl) on the final
database and SPEF gives the following figures, over every register and
macro clock pin of ``clk`` and ``clk_csr``. It fails in every mode at both
corners.

===== ====== ========= ========
Mode  Corner Insertion Spread
===== ====== ========= ========
func  SS     552.4 ps  200.8 ps
shift SS     596.4 ps  244.8 ps
func  FF     442.1 ps  256.9 ps
shift FF     495.7 ps  310.5 ps
===== ====== ========= ========

Capture and bist read as func. The latest sink is a staging entry register
(``u_stage.g_entry[2].data[22]``). The tree read 417.3 ps and 88.8 ps at SS
with estimated M5 wire (runs/second_pass.rst). The routed clock nets take
detours through the congested middle of the die, so the routed tree is
about 135 ps later and its spread more than doubles. The sign-off run's
clock check agrees: the clock slew reaches 163.6 ps at TT on 367 of 14,838
clock pins (at most 60 ps), and three port registers of ``clk``
(``reset_pipe``) stand up to 73.7 ps from the mean arrival (at most 55.6
ps). The electrical check fails at every corner and mode: 14,545 pins over
the slew limit at SS (worst 1.219 ns against 0.32 ns) and 117 drivers over
their capacitance limit (worst 71.4 fF against 46.1 fF). These are the nets
that the router lengthened, and no repair ran after the route.

4.3 DRC and LVS
^^^^^^^^^^^^^^^

The DRC deck ran on 103 of the die's 513 windows. Seventeen rules that
stock blocks do not break were broken, most of them spacing rules of M4 to
M6 (M4.S.2 3,515 markers, M5.S.2 1,509, M4.AUX.3 978, M4.S.1 744, M6.S.2
505). These are the detailed route's own violations. LVS, which traces the
metal and vias of the GDS to the cell pins, found 778 shorts, among them
VDD to VSS, which are the router's 83,755 short markers where they join
different nets.

4.4 Routing
^^^^^^^^^^^

The routing check lists 109,434 violations of the technology LEF's rules
on the routed wires, in 40 of its 44 rule items, among them 2,113 cut
shorts on V2 and cut spacing to VDD on V3 and V4 (5,194 and 4,364). Every
net is routed. The cause is the overflow that the detailed route started
from (section 2).

4.5 Power and IR drop
^^^^^^^^^^^^^^^^^^^^^

The power check passed on the workload run of the final netlist, at 67.45
mW with the macros at the power that the specification states. The static
IR drop at that power, fed from the bumps of signoff/sqs.bumps.toml, is
9.24% on VDD (58.2 mV) and 9.61% on VSS (60.5 mV), both worst at the
keep-alive interval macro on the east edge, against 2.4%. Power and IR drop
are estimates, because the macros' power is the figure that the
specification states and not a model's.

5 Post-route ECO
----------------

The ECO stage (flow/eco.tcl) was tried on the detail-routed database in a
work folder of its own, with 4 threads, beside the sign-off run. Before
repair, with OpenRCX parasitics and the flow's constraints, the func mode
at SS read as follows::

    worst slack max -1759.77
    tns max -9901175.00
    worst slack min -160.38
    tns min -47680.99

Hold repair found 4,482 endpoints to repair with the flow's 15 ps margin.
After 3,580 iterations in 88 minutes it had added 1.3% area and reduced the
hold TNS to -2,560 ps, but the worst endpoint stayed at -112.6 ps from its
tenth iteration on: the scan input of ``u_stage.g_bank[4].u_bank.bist_fail``,
behind a lockup latch clocked by ``clk_csr``. The run was stopped there, so
no setup sizing, incremental route or database came out of it. The
sign-off run above is of the route without the ECO, and config.mk keeps
the stage switched off. The stage was tested on a small design of the
platform before, where it repaired hold and rerouted only the changed nets
with no detailed-route violation. Its traps in this OpenROAD build are
written in the script: OpenRCX damages the wires it extracts, so the
routed database is extracted in a separate process, and setup repair is
limited to sizing and pin swaps, because buffering on a routed design
stopped on a route guide that misses a pin (RSZ-0074).

6 Own checks
------------

``make signoff-checks`` ran on the final database and SPEF. The following
table gives the result of each script.

============================== ======= ==============================================
Script                         Result  Figure
============================== ======= ==============================================
scripts/check_slvt.tcl         pass    9.83% SLVT (12,390 of 126,019 cells)
scripts/check_outline.tcl      pass    core 264.492 by 176.310 um, 51.99% at floorplan
scripts/check_clock_tree.tcl   fail    section 4.2, both corners, every mode
scripts/scan_shift.sh          pass    16 chains returned their pattern, 972 shift cycles, 219 s
============================== ======= ==============================================

The scan shift simulation ran on the final netlist, with the TAP set to
scan mode through ``tms`` and ``tdi``. The hand-off views (``make
handoff``) were not built in this pass.

7 Not run or not checked
------------------------

The post-route ECO was stopped before it wrote a database (section 5).
``make signoff`` as one command was not run from a clean checkout. Its
stages were run one by one on the databases kept from the second pass, with
the route stamp and the filler stage carried over by hand after the
detailed routing section of config.mk was split off, so the keys match the
committed files.
