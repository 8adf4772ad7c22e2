.. ==========================================================================
.. mend.rst
.. Layout of the keep-alive, staging and TAP mends
.. ==========================================================================

===============================================
Layout of the keep-alive, staging and TAP mends
===============================================

1 Runs
------

The RTL of commit 05f40af mends the keep-alive scanner and requests, the
staging ready, the class correction after a keep-alive winner, the TAP
update edge, the prescaler restart, the BIST status across a core reset and
the storage of test mode 3, and the constraints of commit 6f17ec0 time a
30 ps phase tolerance between ``clk`` and ``clk_csr``. Commit 9c19bdc then
resets the keep-alive unit's copy of ``KA_PRESCALE`` to the register's own
reset value. The following table lists the runs of this record.

============= ========================================================= =========
Run           What it is                                                Threads
============= ========================================================= =========
mend-384a     ``make final`` of commit 9b91859 (RTL of 05f40af)         8, detailed
                                                                        route 12
x4            mend-384a with rtl/sqs_arb.sv of commit e0a74e1           6
              reverted, synthesis through global route, not committed
arb-trial     the class correction rebuilt from one flag, synthesis     4
              through the first global route
              (runs/patches/arb_admin_mate.patch, not applied)
mend-384a-eco the routed database of mend-384a with ``make eco-mend``   8
              (flow/eco_mend.tcl), filler cells and the final views
============= ========================================================= =========

mend-384a-eco is the layout of the RTL of commits 89107b0 to 4ba64ff. It
is what ``make signoff-run`` and the own checks of section 6 read there.

2 Run mend-384a
---------------

The flow is unchanged from store-384b (runs/grt_hold.rst). The figures of
each stage follow, at SS with the flow's constraints.

=============================== ===================================================
Stage                           mend-384a
=============================== ===================================================
Synthesis                       121,323 cells, 24,144 um2 (store-384a: 118,508)
Floorplan                       52.33% utilization, floorplan check 23 of 23 pass
Placement repair                worst slack -346.4 ps
Clock tree and repair           -391.5 ps on ``u_arb.g_choice[5].correct_copy``,
                                4,416 endpoints; 2,154 hold buffers
First global route              27,683 overflowing edges (M2 2,262, M4 13,606,
                                M6 11,624), 2,547,312 um
Repair on the global route      6,329 buffers in 2,659 nets; 28,036 overflowing
                                edges after the second route
Hold repair on the global route 494 hold buffers, fast-corner hold -139.7 to
                                -58.7 ps; setup -999.4 ps, TNS -1,065,877 ns
Detailed route (four passes)    233,163, 151,740, 159,006 and 102,415
                                violations, 2 h 46 min, 30.9 GB
=============================== ===================================================

The detailed route started from a global route with more than ten times the
overflow of store-384a (2,018). It was run to its end only to give the
current RTL a routed database, and its 102,415 violations are the main open
item of section 7.

The two worst paths after the tree end in the class correction registers of
every arbiter group::

    Startpoint: u_cpl.crd_qid[4]$_DFF_P_
    Endpoint: u_arb.g_choice[5].correct_copy$_DFF_P_
    -391.5   slack (VIOLATED)
    Startpoint: u_arb.admin_lines_before[9]$_SDFF_PN0_
    Endpoint: u_arb.g_choice[10].fixed_copy[3]$_DFF_P_
    -389.5   slack (VIOLATED)

3 Cause of the overflow
-----------------------

scripts/congestion_map.py on the first global route puts the overflow over
staging banks 0 to 2 and in the arbiter band above them, between x 60 and
160 um, with the column at x 120 to 140 um worst (995 to 1,073 overflow
per 20 um bin below y 80 um). The picture sqs_congestion_mend_384.png shows
the report's overflow over the macros.

Commit e0a74e1 (the class correction after a keep-alive winner) added four
class flags without the admin queue, each an OR over every queue, the
admin queue's two-credit flag, an OR over every queue as well, and a select
by ``ka_fire`` in front of every group's ``correct_copy`` and
``fixed_copy``. Run x4 repeats mend-384a with only that change of
rtl/sqs_arb.sv reverted, on the same flow:

=========================== ============= ============= =============
Figure                      mend-384a     arb-trial     x4
=========================== ============= ============= =============
Synthesized cells           121,323       121,387       118,930
Placement repair WNS        -346.4 ps     -248.2 ps     -155.2 ps
Tree stage WNS              -391.5 ps     -268.9 ps     -186.3 ps
First global route WNS      -870.3 ps     n/a           -605.2 ps
First global route overflow 27,683        12,992        2,746
M4 / M6 overflow            13,606/11,624 5,334/6,654   889/1,607
Wire length                 2,547,312 um  2,524,657 um  2,396,269 um
=========================== ============= ============= =============

The correction logic therefore causes the overflow, with its 2,393 cells,
and the 200 ps it adds to the correction paths, which the timing-driven
placement pulls together over the banks. The correction is required
(specification section 4.2), so x4 is a diagnosis only and its change was
not committed.

Trial arb-trial keeps the correction and its cycle behaviour but replaces
the four class trees by one flag, another pickable queue of the admin
queue's class, with the admin queue's class registered from the request
decode, and both keep-alive choices made ahead so that the flag only
selects between them. The arbiter unit bench at 384 and 512 queues, the
top-level bench and ``make formal`` with a new proof that the flags equal
the class flags without the admin queue (64 and 128 queues) passed on it.
It halved the overflow, to 12,992, but left three quarters of it over the
same banks, and saved no area: gathering the admin class from every queue
costs what the removed trees saved. Its worst paths at placement and after
the tree end at ``correct_copy`` through ``last_request``, from the staging
and credit decodes. The trial stopped after the first global route, and
its change stands as runs/patches/arb_admin_mate.patch (for commit
de357cf), not applied.

4 ECO of the current RTL
------------------------

Commit 9c19bdc changes only the reset value of ``u_ka.prescale_seen`` from
0 to 899, so the routed database of mend-384a was changed by an ECO rather
than laid out again, since a new layout of the same arbiter would overflow
as mend-384a did. flow/eco_mend.tcl (``make eco-mend``):

- turns the NOR2x1 in front of each of the five bits that reset to 1 into a
  NAND2x1 of the same footprint, fed by one new inverter of the reset net,
  so that D = prescale | reset, and renames those flops to the names that
  synthesis of the current RTL gives them (``$_SDFF_PN1_``);
- delays the six ``clk_csr`` to ``clk`` paths of section 5 on their own
  branch, after the ``clk_csr`` register, by 1 to 7 BUFx2_ASAP7_75t_R;
- legalizes only the 19 new cells, routes the 36 changed nets globally
  and runs the detailed router for two passes on the whole database.

The ECO report::

    prescale_seen bit  0  _153088_   NAND2x1_ASAP7_75t_R, B from eco_prescale_reset_n
    ...
    crossing 0  scan_lockup_0_98/D                  -77.4 ps  7 buffers before hold92972/A
    instances inserted             19
    nets to reroute                36

The detailed router stopped twice on pins without an access point, on
nets that the ECO did not touch (``u_ka.g_admin[15].qid[0]/SE``, then
``u_stage.g_entry[0].data[26]/SE``, ``u_arb.credits_inverted[423]/SI`` and
``u_ka.g_admin[36].valid/D``). Its third attempt, with the 20 nets of those
cells rerouted as well, ended with 102,642 and then 102,286 violations (29
minutes). The synthesized netlist was made again from the current RTL
(122,166 cells, against 121,323 for the netlist that was laid out).

The inverter was first named like its output net, and the final stage's
SPEF reader then took the net's nodes for the cell's pins (STA-1652). It
was renamed to ``eco_prescale_reset_inv`` in the routed database, and the
final stage run again. The chain file that the flow hands off still named
the five renamed flops as before, which scripts/check_scan_chains.tcl
found (7 misses), and they were renamed there too. The committed script
does both from the start.

5 Clock phase tolerance
-----------------------

scripts/check_clock_pair.tcl times the paths between ``clk`` and
``clk_csr`` in every mode with one corner loaded, on the final database
and its SPEF. On mend-384a every direction met setup at both corners
(worst 60.4 ps at SS, ``clk_csr`` to ``clk`` at ``scan_lockup_1_43``), and
hold from ``clk_csr`` to ``clk`` missed at FF in every mode:

=================================== ========= =================================
Endpoint                            Hold, FF  Start register
=================================== ========= =================================
``scan_lockup_0_98/D``              -77.4 ps  ``u_csr.req_addr[2]``
``u_csr.wdata_q[27]/D``             -11.9 ps  ``u_csr.req_wdata[27]``
``u_csr.addr_q[11]/D``              -9.7 ps   ``u_csr.req_addr[11]``
``u_csr.addr_q[5]/D``               -2.0 ps   ``u_csr.req_addr[5]``
``u_csr.wdata_q[16]/D``             0.4 ps    ``u_csr.req_wdata[16]``
``u_csr.addr_q[9]/D``               2.7 ps    ``u_csr.req_addr[9]``
=================================== ========= =================================

Each path already held the flow's hold buffers. The flow repairs hold with
both corners loaded, where the generated ``clk_csr`` takes the slow
corner's latency, and saw these paths met. At SS the same endpoints meet
hold by 1.2 ps or more, and the ``clk`` paths into the bridge flops have
25.8 to 94.1 ps of setup slack, so the delay went on the crossing branch
only.

After the ECO, scripts/check_clock_pair.tcl passes at both corners in every
mode: hold from ``clk_csr`` to ``clk`` is 9.7 ps at FF
(``scan_lockup_0_98``) and 105.1 ps at SS, setup 60.4 ps at SS, and the
other direction is unchanged (setup 157.3 ps, hold 82.6 ps).

6 Sign-off
----------

The whole sign-off run (``signoff run signoff/sqs.toml --record``) ran
on mend-384a-eco twice. The first, on the sources of commit 240e41c, before the
two mends below, ended::

    SIGNOFF FAIL sqs (not signed off): 19 passed; failed: gatesim, crossings;
    open: routing, drc, lvs, slack, clocks, electrical

- gatesim failed the keepalive run on both netlists from every start: a
  bridge ready read high two ``clk_csr`` edges into a bridge reset. The
  bench's init_block drove the resets at the ``clk`` rising edge that the
  bridge samples, so RTL flops saw the reset at that edge and netlist flops,
  whose reset goes through gates, one edge later. The bench now drives them
  at a falling edge (commit e0b990d); the RTL was not changed.
- crossings found the returned BIST done unlisted: it launches from
  ``u_tap.u_done_sync.q``, the name that synthesis gives the
  synchronizer's last stage, and the entry named
  ``u_tap.u_done_sync.stage`` (commit 89107b0).

The second run, on the sources of commit 6b70a3b, which carry both mends,
ended in 95 minutes::

    SIGNOFF OPEN sqs (not signed off): 21 passed; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Gatesim passed 24 of 24 items and crossings 12 of 12, and every figure
but the bench's simulation time (26.3 s against 33.9 s) equalled the first
run's. Its runs/signoff.csv is the first run's record,
which the second left unchanged. The lock check reads not applicable only
because the run was made in a checkout outside the project's usual place;
``make test`` in the main checkout passes it.

The figures of the sign-off run:

=============================== ==============================================
Figure                          mend-384a-eco
=============================== ==============================================
Synthesized cells               122,156 (108,284 without buffers and ties)
Placed cells, cell area         139,195, 19,236.8 um2 (61.9% with macros)
Setup, func                     -1,203.4 ps SS, -782.1 ps TT, -573.0 ps FF
Hold                            -20.7 ps SS, -75.8 ps FF (45 endpoints)
Clock slew at TT                70.4 ps on 17 of 14,916 pins
Slew, capacitance at SS         764 pins, 1 driver
Router violations               85,154 (30,248 shorts)
DRC                             15 rules, 3,229 markers
LVS                             1,143 shorts
Power                           70.82 mW at SS
Static IR drop                  2.12% (13.3 mV)
=============================== ==============================================

The own checks of ``make signoff`` on the same database: the SLVT share
(13.45%), the outline, the clock phase tolerance (section 5), the chain
order (after the chain file's rename), the IR drop by mode, and the netlist
simulations of scan shift, scan capture (2 patterns), BIST through the TAP
and the TAP pass. The clock tree check fails (insertion 531.9 to 540.1 ps
and spread 212.1 to 220.3 ps at SS). The hand-off views pass their check
(615 ports within 7.0 ps of the block in every mode at both corners).

7 Not done
----------

The current RTL has not been laid out from the start: its layout is an
ECO of the route of commit 9b91859, and a new layout of the same arbiter
would overflow as mend-384a did. A form of the class correction that keeps
the global route near the 2,746 edges of x4 has not been found, and
arb-trial's form, which halves the overflow, has not been routed. No
timing ECO was run on the routed database beyond the six crossing paths,
so setup, hold, slew and capacitance stand as the route left them.
