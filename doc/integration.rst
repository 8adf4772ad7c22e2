.. ==========================================================================
.. integration.rst
.. Integration notes for the sqs block
.. ==========================================================================

==========================================
SQS block integration
==========================================

1 Design
========

The block ``sqs`` is one flat level in ASAP7, built with ``QUEUES`` = 384,
which gives six staging banks and ten SRAM macros. It takes command
descriptors from the fetch engine on the west edge, sends commands and
keep-alive requests to the capsule builder on the east edge and takes
completion entries from the receive path on the north edge. The AXI4-Lite
slave, the TAP, the scan ports, the clocks and the resets are on the south
edge. The function, ports and registers are given in the specification and
the interface document. This document gives what chip integration needs
beyond them.

The block is not signed off. The routed database of release 1.0 (commit
21415df) fails sign-off, with the figures of section 11. Some tables below
still come from earlier routed databases (runs rowbus-384a and routed-384)
or from runs with estimated parasitics, as each table says. The hand-off
views of section 10 were written from release 1.0 and must be written
again from a final database that passes.

The outline and the use of the metal layers are given in the following
table. The outline was fixed at RTL freeze (RTL freeze, section 2).

=================== =================================================================
Item                Value
=================== =================================================================
Die                 268.812 by 180.630 um (48,556.0 um2)
Core                264.492 by 176.310 um, 2.16 um inside the die on every side
Signal layers       M1 to M7 (the routed pass used M2 to M7)
Power grid          M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 mesh
Bump layer          M9, which with M8 carries no signal
Pin layers          M4 on the west and east edges, M5 on the north and south edges
=================== =================================================================

2 Pins
======

2.1 Edges and segments
----------------------

Each interface has its own edge, and its pins are spread evenly along one
segment of that edge. Each pin is a 0.3 by 0.024 um shape at the die edge,
centred on a track of the 0.048 um M4 and M5 grid, and pins stand at least
0.096 um apart. No pin stands where a macro meets the die edge, and every
segment keeps clear of the 2.16 um macro keep-outs. The segments are given
in the following table. The pin counts are those of the pin map of the
routed pass (Hand-off views of the routed pass, section 5).

====== ===== ============================================== ================================ ====
Edge   Layer Segment                                        Interface                        Pins
====== ===== ============================================== ================================ ====
west   M4    From the top of the staging row to the         Fetch engine (``stg_``, ``rf_``) 151
             north-west corner
east   M4    From the top of the east macro column to the   Capsule builder (``dsp_``,       182
             bottom of the head bank                        ``ka_``)
north  M5    From the north-west corner to the head bank    Receive path (``cpl_``)          130
south  M5    Wide gap between staging banks 1 and 2         AXI4-Lite, clocks, resets, TAP   123
south  M5    Gap between staging banks 3 and 4              Scan                             33
====== ===== ============================================== ================================ ====

The east macro column holds, from the south, the controller map, the tail
bank and the keep-alive interval macro. The committed flow places the head
bank in the north-east corner, so the east segment ends below it and the
north segment ends at its west side. The routed pass had the head bank at
the centre of the north edge, with north pins on both sides of it and east
pins up to the corner. No recorded run has placed the current floorplan
yet, so the coordinates in the pin map of section 10 will change with the
next final database.

2.2 Order along each edge
-------------------------

Pins on the west and east edges run from south to north, and pins on the
north and south edges from west to east. Every bus runs from bit 0 upward.
The order of each segment is given in the following table.

========== ==================================================================================
Segment    Order, first pin first
========== ==================================================================================
west       ``stg_tdata`` 0 to 127, ``stg_tready``, ``stg_tuser`` 0 to 9, ``stg_tvalid``,
           ``rf_qid`` 0 to 9, ``rf_valid``
east       ``dsp_tdata`` 0 to 127, ``dsp_tready``, ``dsp_tuser`` 0 to 25, ``dsp_tvalid``,
           ``ka_ctrl`` 0 to 5, ``ka_qid`` 0 to 9, ``ka_ready``, ``ka_tail`` 0 to 7, ``ka_valid``
north      ``cpl_tdata`` 0 to 127, ``cpl_tready``, ``cpl_tvalid``
south wide ``csr_awaddr`` 0 to 15, ``csr_awready``, ``csr_awvalid``, ``csr_wdata`` 0 to 31,
           ``csr_wready``, ``csr_wstrb`` 0 to 3, ``csr_wvalid``, ``csr_bready``,
           ``csr_bresp`` 0 to 1, ``csr_bvalid``, ``clk``, ``clk_csr``, ``rst_n``,
           ``rst_csr_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``csr_araddr`` 0 to 15,
           ``csr_arready``, ``csr_arvalid``, ``csr_rdata`` 0 to 31, ``csr_rready``,
           ``csr_rresp`` 0 to 1, ``csr_rvalid``
south scan ``scan_en``, then ``scan_in`` and ``scan_out`` of each chain side by side, chains 0 to 15
========== ==================================================================================

2.3 Unused port bits
--------------------

Some port bits are not used by the function and are unconstrained in the
timing views, as the following table shows.

=================================================== ====== ===========================================
Bits                                                Dir    Reason
=================================================== ====== ===========================================
``cpl_tdata`` 0 to 63 and 96 to 127                 in     Only dword 2 (SQ head and SQ id) is read
``csr_awaddr`` and ``csr_araddr`` 0 and 1           in     Registers are 32-bit words
``csr_wdata`` 28 to 30                              in     No writable field uses them
``csr_bresp[0]``, ``csr_rresp[0]``                  out    Constant 0, only OKAY and SLVERR are sent
``dsp_tuser[9]``, ``ka_qid[9]``, ``rf_qid[9]``      out    Constant 0, at most 512 queues
=================================================== ====== ===========================================

``scan_out`` is 0 in every test mode other than scan.

3 Clocks and timing budgets
===========================

3.1 Clocks
----------

The block has three clocks, as the following table shows. Setup uncertainty
is 3% of each period (33.4 ps on ``clk`` at 900 MHz) and hold uncertainty is
8 ps. Cell delays are derated by 5% early and late, and the macro delays by
10%.

=========== ==================== ============ ===============================================
Clock       func, capture, bist  shift        Source
=========== ==================== ============ ===============================================
``clk``     1.111 ns (900 MHz)   10 ns        Chip clock tree
``clk_csr`` 2.222 ns (450 MHz)   10 ns        ``clk`` divided by two outside the block, in phase
``tck``     40 ns (25 MHz)       40 ns        Tester, asynchronous to both
=========== ==================== ============ ===============================================

``clk_csr`` is a generated clock of ``clk``, and paths between the two are
timed as synchronous with no synchronizer. Each rising edge of ``clk_csr``
must therefore lie within 30 ps, early or late, of every second rising
edge of ``clk`` at the block pins, and chip timing must check this. The
block is timed with that tolerance added to the uncertainty of the
capturing clock on every path between the two clocks: 96.7 ps for setup
into ``clk_csr``, 63.4 ps for setup into ``clk`` and 38 ps for hold in
both directions. In shift the divider must be bypassed, so that
``clk_csr`` runs at the same 100 MHz as ``clk``, with the same tolerance.

3.2 Port budgets
----------------

Each port budget is the outside share of its clock period. It is counted
from the arrival of the clock at the block register nearest the mean
arrival of that clock (the reference register), and the minimum input and
output delays are 0. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and
outputs see 4 fF. The budgets are given in the following table, with the
outside time in ``func``. In shift the same shares apply to the 10 ns
period.

================ ============================== ======= =========== ============= ===========
Interface        Ports                          Edge    Clock       Outside share Outside time
================ ============================== ======= =========== ============= ===========
Fetch engine     ``stg_*``, ``rf_*``, ``rst_n`` west    ``clk``     40%           444.4 ps
Capsule builder  ``dsp_*``, ``ka_*``            east    ``clk``     40%           444.4 ps
Receive path     ``cpl_*``                      north   ``clk``     55%           611.05 ps
AXI4-Lite        ``csr_*``, ``rst_csr_n``       south   ``clk_csr`` 50%           1,111.0 ps
TAP              ``tms``, ``tdi``, ``tdo``      south   ``tck``     40%           16.0 ns
Scan             ``scan_*``                     south   ``clk``     40%           444.4 ps
================ ============================== ======= =========== ============= ===========

``rst_n`` stands on the south edge but is budgeted with the fetch engine.
``tdo`` changes on the falling edge of ``tck``. ``trst_n`` is asynchronous
and is bounded to one ``clk`` period from its pin, with no hold check.

3.3 Measured port slack
-----------------------

The worst slack of each interface on the routed database of release 1.0
is given in the following table, in ps, from the sign-off run with
extracted parasitics and the 5% derates. Setup is at SS and hold at FF,
both in ``func``. ``capture`` and ``bist`` read the same, except that
``capture`` adds the ``scan_out`` outputs. The table of every mode is in
runs/results_by_mode.rst. The sign-off run lists one path for each
endpoint, its worst, so a port path that is not its endpoint's worst does
not appear.

========= ==== ======== ========
Interface Side Setup SS Hold FF
========= ==== ======== ========
stg\_     in   369.2    -39.1
stg\_     out  243.8    193.6
rf\_      out  448.9    69.7
dsp\_     in   -490.4   32.7
dsp\_     out  56.6     39.2
ka\_      in   323.7    19.0
ka\_      out  450.8    45.0
cpl\_     in   181.4    -43.7
cpl\_     out  319.4    54.3
csr\_     in   722.3    11.2
csr\_     out  820.2    52.7
scan\_    in   354.4    -10.5
scan\_    out  471.2    -32.6
tap       in   895.5    40.9
tap       out  2,524.8  20,112.5
reset     in   427.4    -29.0
========= ==== ======== ========

The ``scan_out`` row is from ``capture`` for setup and from ``shift`` for
hold. Five interfaces miss. ``dsp_tready`` drives the load enable of the
dispatch output register along the east edge, and misses its setup budget
by 490.4 ps. At FF, ``cpl_tdata[71]``, ``stg_tdata[8]``, ``scan_out[3]``,
``rst_n`` and ``scan_in[9]`` miss hold by 43.7, 39.1, 32.6, 29.0 and
10.5 ps. The minimum input and output delays are 0, so a port path meets
hold only when its register's clock arrives near the reference register's
(section 3.4). The flow after release 1.0 places the port buffers at their
pins. Routed in detail (run pbgr-384a-route), it takes ``dsp_tready`` to
-331.8 ps, while the input hold misses grow to 76.4 ps at ``stg_tdata[2]``
(runs/routed_pbgr.rst). The flow of commit bd2507f also moves the output
registers' input gates to the pins and buffers the scan outputs. Routed
(run cone-384b-route), it takes ``dsp_tready`` to -201.4 ps, and the
input hold misses to 14.9 ps at ``cpl_tdata[84]``, with every port
register but one within 55.6 ps of the mean arrival
(runs/routed_cone.rst).

3.4 Clock insertion delay
-------------------------

The port budgets hold only if the partner registers are clocked at the
arrival of the reference register. The fetch engine, the capsule builder and
the receive path must therefore be balanced to the block's ``clk``
insertion delay, and the AXI4-Lite master to its ``clk_csr`` insertion
delay. The specification limits the insertion delay of ``clk`` and
``clk_csr`` to 350 ps at the latest register, with a spread of 80 ps, and
350 ps is the figure that the partners are to match. The limit is not met.
The measured figures are given in the following table.

================== =========== ============ ================= ========
Run                Parasitics  Mode, corner Insertion         Spread
================== =========== ============ ================= ========
release-1.0        extracted   func, SS     534.8 ps          236.0 ps
release-1.0        extracted   func, FF     407.6 ps          222.5 ps
release-1.0        extracted   shift, SS    534.8 ps          230.6 ps
release-1.0        extracted   shift, FF    418.8 ps          228.4 ps
rowbus-384a        extracted   func, SS     628.7 ps          318.9 ps
rowbus-384a        extracted   func, FF     471.5 ps          269.7 ps
rowbus-384a        extracted   shift, SS    655.6 ps          336.9 ps
routed-384         extracted   func, SS     552.4 ps          200.8 ps
routed-384         extracted   func, FF     442.1 ps          256.9 ps
routed-384         extracted   shift, SS    596.4 ps          244.8 ps
routed-384         extracted   shift, FF    495.7 ps          310.5 ps
balance-384f       estimated   func, SS     328.3 ps          37.8 ps
balance-384f       estimated   shift, SS    342.5 ps          40.7 ps
balance-384f       estimated   func, FF     226.6 ps          39.5 ps
balance-384f       estimated   shift, FF    n/a               53.1 ps
================== =========== ============ ================= ========

``capture`` and ``bist`` read as ``func``. The latest sink of release 1.0
is an arbiter flop behind a clock trunk that detours at global route. The
latest sinks of rowbus-384a are keep-alive time flops behind their clock
gates, whose leaves span up to 56 by 47 um, and which the RTL of release
1.0 moved onto the register tree. The latest sink of the routed
pass is a staging entry register, and its routed clock nets detour through
the congested middle of the die. The balance-384f rows are the balanced
tree of the current flow on the current netlist, before routing.

The reference latencies of the routed pass are 404.6 ps on ``clk``,
337.7 ps on ``clk_csr`` and 105.3 ps on ``tck`` at SS, and 286.2, 178.8 and
60.0 ps at FF. Until the block meets its limit, the partners must match
the reference latency in the port timing file of the final database
(section 10) instead.

4 Resets
========

All three resets are active low. ``rst_n`` and ``rst_csr_n`` are
synchronous to their clocks, because no ASAP7 scan flop has an asynchronous
reset, and ``trst_n`` is asynchronous, as IEEE 1149.1 requires. Each reset
and its minimum length are given in the following table.

============= =========== =========================================== ============= ========================================
Reset         Clock       Scope                                       Minimum       After release
============= =========== =========================================== ============= ========================================
``rst_n``     ``clk``     All core logic, configuration registers too 16 ``clk``    Core out of reset 3 ``clk`` cycles after
                                                                                    ``rst_n`` is sampled high, readies high
                                                                                    within 8
``rst_csr_n`` ``clk_csr`` The AXI4-Lite bridge                        4 ``clk_csr`` Readies high within 16 ``clk_csr``
                                                                                    cycles
``trst_n``    none        The TAP, its registers and the test mode    2 ``tck``     IDCODE selected, test mode functional
============= =========== =========================================== ============= ========================================

At power-up all three resets are asserted together for at least their
minimum lengths, with ``clk``, ``clk_csr`` and ``tck`` running, because the
two synchronous resets act only at clock edges and the BIST done
synchronizer in the TAP needs one ``tck`` edge. Their effects add. The
``STATUS`` register reads 1 once the core reset pipeline has cleared, and
no port accepts a transfer before.

``trst_n`` must be released with ``tms`` high, so that the TAP stays in
Test-Logic-Reset over the release. Five ``tck`` cycles with ``tms`` high
also reset the TAP.

Each reset may be applied alone in operation, with the effects given in
the interface document (section 10, Resets at the ports). ``rst_n`` clears
every queue, pipeline and flop register and keeps the macro contents, so
every queue is disabled afterwards until software enables it again.

The test mode must change only while the core is idle. After scan or BIST
the core needs ``rst_n`` before functional use. ``trst_n`` in scan or BIST
mode returns the core to functional mode at once and abandons a BIST run.

5 Completion order
==================

Completions of one queue must reach the ``cpl_`` port in the order in which
the controller posted them. This is a requirement on the receive path.
Completions of different queues may interleave.

The block checks each completion against its queue and cannot detect every
breach of this order, as the following table shows. Dropped completions
are counted in ``CPL_DROP``.

=============================================== ==========================================================
Completion                                      Outcome
=============================================== ==========================================================
Sent again with the last head                   Accepted with an advance of 0, so it returns nothing
Older, head inside the outstanding window       Accepted as new. It returns credits for entries that the
                                                controller has not yet fetched
Older, head outside the outstanding window      Dropped, because its advance exceeds the outstanding
                                                commands
SQ id of ``QUEUES`` or more                     Dropped
Queue disabled, or head not below the size      Dropped
=============================================== ==========================================================

6 Power and bumps
=================

6.1 Power and IR drop
---------------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``, shared
by the cells and the macros. On the workload of the routed-384 netlist,
with every queue eligible and a descriptor and a completion offered every
cycle, the sign-off power check gives 67.45 mW at SS. This is an estimate,
because the macros are taken at the power the specification states and
not from a model. Each staging bank is taken at 2.0 mW and each of the other
four macros at 0.8 mW.

Static IR drop is limited to 3% per rail at 1.25 times the workload power,
which is 2.4% at the workload. The measured drop of each rail is given in
the following table. Both rails are worst at the keep-alive interval macro
on the east edge.

====== ============ ========================== =========================================
Rail   Limit        Sign-off, routed-384       Estimate, current grid on that layout
====== ============ ========================== =========================================
VDD    2.4%         9.24% (58.2 mV), fail      2.21% (13.9 mV)
VSS    2.4%         9.61% (60.5 mV), fail      1.98% (12.5 mV)
====== ============ ========================== =========================================

The sign-off figures are from the earlier grid, with one M8 and M9 pair
every 50 um. The estimate is OpenROAD's analysis of the current grid on a
copy of the routed-384 layout (Power grid above M6, section 3). It used the
bump array that came before the centred one of section 6.2. No IR analysis
has been run with the centred array, and no sign-off IR check has run on
the current grid.

6.2 Grid and bumps
------------------

The current grid has M1 and M2 rails, M5 and M6 straps at 5.4 um and M7
straps at 10.8 um. Above them, 2.0 um M8 straps at a 6.0 um pitch and 4.0 um
M9 straps at a 10.0 um pitch carry ``VDD`` and ``VSS`` interleaved. The four
smaller macros also carry M5 and M6 straps over their M4 supply bars.

The bumps are 16 um pads on a 50 um pitch, 10 on ``VDD`` and 10 on ``VSS``,
in 4 rows by 5 columns, the most that fit with every pad over the core. The
nets alternate like a chequerboard with ``VDD`` at the south-west bump. The
array is centred on the core in y. In x it stands 2.75 um east of centre,
on the phase of the M9 strap pitch, so that each pad covers two M9 straps
of its own net. ``make bumps`` writes the feed points to
signoff/sqs.bumps.toml with scripts/bump_sources.tcl, 50 points a bump on
the own-net straps under the pad, at most 1.6 um apart. The pad centres are
given in the following table, in um from the die's lower-left corner.

======== ======= ======= ======= ======= =======
y \\ x   37.16   87.16   137.16  187.16  237.16
======== ======= ======= ======= ======= =======
165.315  VSS     VDD     VSS     VDD     VSS
115.315  VDD     VSS     VDD     VSS     VDD
65.315   VSS     VDD     VSS     VDD     VSS
15.315   VDD     VSS     VDD     VSS     VDD
======== ======= ======= ======= ======= =======

7 Macros and memory BIST
========================

7.1 Macros
----------

The ten macros are the kit's FakeRAM views. Their timing is typical only and
is derated by 10%, so timing through them is an estimate. The kit ships no
layout for them, and the GDS holds them as empty cells. The macros are
listed in the following table with their BIST ids.

===== ==================== ====================== ======================================= ==================================
Id    Role                 Macro                  Instance                                Place
===== ==================== ====================== ======================================= ==================================
0-5   Staging banks 0 to 5 ``fakeram_256x128``    ``u_stage.g_bank[i].u_bank.u_macro``    South row, bank 0 at the west
8     Tail bank            ``fakeregfile_128x64`` ``u_dispatch.u_tail_bank.u_macro``      East column, middle
9     Head bank            ``fakeregfile_128x64`` ``u_cpl.u_head_bank.u_macro``           North-east corner
10    Controller map       ``fakeram7_256x32``    ``u_dispatch.u_map.u_macro``            East column, south
11    Keep-alive intervals ``fakeram7_64x28``     ``u_ka.u_interval.u_macro``             East column, north
===== ==================== ====================== ======================================= ==================================

Ids 6 and 7 name staging banks that do not exist at 384 queues and never
fail.

7.2 BIST
--------

The BIST engine tests every macro in parallel at 900 MHz, with eight tiled
passes and a March C-. A run takes about 6,700 ``clk`` cycles by the
specification's count, against the 20,000 required, and the BIST unit bench
measures 6,661. On the routed-384 netlist, BIST through the TAP read done
after 8,129 ``clk`` cycles, a bound that includes status reads of about 900
cycles each (Test simulations of the routed netlist, section 3).

A run is made through the TAP as follows:

1. ``MODE`` = 2 (BIST).
2. ``BIST_CTRL`` = 1. The rising start bit begins the run.
3. ``BIST_STATUS`` is read until done is 1.
4. ``BIST_CTRL`` = 0.

The first failure is held, with the lowest macro id if several fail in one
cycle. Every field other than done reads 0 until done is 1, and done stays
set until the next start or reset. Leaving BIST mode during a run abandons
it with done 0. ``BIST_STATUS`` is shifted out least significant bit first,
with the fields in the following table.

======= ============== ===============================================================
Bits    Field          Description
======= ============== ===============================================================
[0]     done           Run finished
[1]     fail           A read mismatched
[5:2]   fail_macro     Macro id of the first failure (section 7.1)
[13:6]  fail_addr      Word address of the first failure
[17:14] fail_step      Tiled pass 1 to 8, or March element 9 to 14
[18]    (spare)        Reads 0
======= ============== ===============================================================

8 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``4'b0101`` in Capture-IR. ``tdo`` is driven 0 outside Shift-IR
and Shift-DR. The instructions are given in the following table.

=========== ====== ====== ========================================================
Instruction Code   DR     Data register
=========== ====== ====== ========================================================
IDCODE      0001   32     0x1535_1001, selected after Test-Logic-Reset
MODE        0010   2      Test mode
BIST_CTRL   0011   1      BIST start
BIST_STATUS 0100   19     BIST result (section 7.2), read only
BYPASS      1111   1      Bypass, also selected by every unlisted code
=========== ====== ====== ========================================================

The IDCODE holds version 1, part 0x5351, manufacturer 0x000 and the
mandatory 1 in bit 0. The ``MODE`` register drives the test-mode nets, as
the following table shows.

===== =========== ============================ =============== ======================
MODE  Test mode   Scan enable at the flops     ``scan_out``    Timing modes
===== =========== ============================ =============== ======================
0     Functional  Blocked                      0               ``func``
1     Scan        ``scan_en``                  Chain outputs   ``shift``, ``capture``
2     BIST        Blocked                      0               ``bist``
3     Functional  Blocked                      0               ``func``
===== =========== ============================ =============== ======================

9 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Every
flop outside the TAP is a scan flop with an inverted output only
(``SDFHx*``). The TAP flops stay off the chains, because they hold the test
mode during shift and capture. The chains are stitched after global
placement with lengths within one flop, and a lockup latch (``DLLx1``)
stands wherever a chain passes from one clock to another. Once the clock
tree is built, each chain is reordered so that neighbours share a clock
leaf where they can. The reordering keeps each chain's flops, its ends and
its lockup latches. The 79 clock gates take the gated scan enable as their
test enable, so every gated flop takes each shift edge.

The chains of the routed pass and of the first reordered tree are given
in the following table.

==================== ================================== ==================================
Quantity             routed-384                         scanorder-384b
==================== ================================== ==================================
Flops per chain      923 (14 chains) and 924 (2)        924 and 925
Lockup latches       6, in chains 0 to 2                6
Inverting chains     14 of 16                           not counted
Shift simulation     972 cycles, pass                   973 cycles, pass
Order                Stitched, before the tree          Reordered along the tree
==================== ================================== ==================================

For shift, ``MODE`` is loaded with 1 through the TAP, ``scan_en`` is held
at 1, and ``clk`` and ``clk_csr`` both run at 100 MHz. Capture is one cycle
with ``scan_en`` at 0 and the clocks at 900 and 450 MHz. Note that the
capture simulation of the routed netlist raised ``clk`` and ``clk_csr``
together, so paths that ``clk_csr`` captures at its second ``clk`` edge
have not been exercised.

``make handoff`` writes the chain order to sqs_scan_order.txt with
scripts/scan_order.tcl. The script traces each chain in the database from
``scan_in[i]`` through buffers, inverters and lockup latches to
``scan_out[i]``, and writes one line per element with its chain, position
and clock, under a first line that names the source database. It stops if
a chain forks or breaks, or if a scan flop is on no chain. Patterns must be
built from this file. The chain file that the flow keeps beside its
database is not a substitute, because in the routed pass it placed the
lockup latches at other positions than the database.

10 Hand-off views
=================

``make handoff`` writes the views to build/handoff from ``HANDOFF_ODB``,
which is the final database unless given, and builds that database first.
The files are listed in the following table. SS is the slow corner and FF
the fast one.

================================= ===========================================================
File                              Contents
================================= ===========================================================
sqs.gds                           GDS of the flow, macros as empty cells
sqs.v                             Netlist without physical-only cells
sqs.lef                           Abstract, occupied layers bloated
sqs_rc0.spef                      Parasitics for both corners, from the platform's one RC model
sqs_MODE_CORNER.lib               Liberty view of each mode at SS and FF, 8 files
sqs_MODE_CORNER_ports.txt         Port slack nominal and derated, budget clock of each port,
                                  reference latencies and input slews, 8 files
sqs_MODE.sdc                      Constraints of each mode as committed, with sqs_clocks.sdc
                                  and sqs_ports.sdc
sqs_scan_order.txt                Chain order (section 9)
sqs_pin_map.txt                   Pins by edge with order and coordinates, and the bumps
================================= ===========================================================

Each Liberty view is written for one mode, because the case analysis on
the TAP mode register and on ``scan_en`` is built into it. The ``func`` and
``bist`` views differ only in their library name, and the ``capture`` and
``shift`` views add the ``scan_out`` arcs. The views are at nominal
variation, and the block's own derated port slack is 7 to 53 ps lower
(section 3.3). Their arcs carry the block's clock tree, so the top level
must time them with propagated clocks. With an ideal clock, OpenSTA takes
the tree delay off the arcs again. The arcs begin at the pins, and the top
level adds its own driver's delay once.

``make check-abstract`` links the abstract in a one-instance wrapper, reads
the view and the mode's constraints with derates unset and clocks
propagated, moves each port by the reference latency of its budget clock,
and holds each port's setup slack to the block's nominal slack within
10 ps. The tolerance is under a third of the 33.4 ps setup uncertainty, so
a view within it cannot hide a miss that the uncertainty would not cover.

On release 1.0 the check fails on 25 of 615 ports at SS and 19 at FF in
func, by up to 15.4 ps, on ``stg_tdata`` and ``cpl_tdata`` inputs, and on
rowbus-384a it failed on 27 and 12. The flow after release 1.0 moves the
port buffers to their pins, which takes these pin nets under 3 fF
(runs/port_buffers.rst). Routed in detail (run pbgr-384a-route), it
passes on every port in every mode at both corners, within 3.2 ps, and
within 2.9 ps on cone-384b-route. On the routed
pass it failed on 7 of 615 ports in every mode and
corner, and every other port is within 9.3 ps. The view is up to 16.5 ps
optimistic on ``rf_qid`` bits 0, 1, 2, 4, 6 and 8, and 14.6 ps pessimistic
on ``stg_tuser[1]``. These ports have the longest nets between pin and port
buffer, which the view lumps into the pin capacitance. Hold arcs are not
checked, ``trst_n`` is not compared, and the GDS is copied but not compared
with the database.

11 Open items
=============

The block is not signed off. The sign-off runs of release 1.0 leave slack,
clocks, electrical, routing, DRC and LVS open (runs/release.rst). Each miss
stands in signoff/pending with its figure. The open items that bear on
integration are given in the following table.

========================= ========================================= ========================================== ==================
Item                      Figure                                    Cause and status                           Run
========================= ========================================= ========================================== ==================
``sqs:slack``, setup      -941.2 ps at SS and -309.6 ps at FF in    Arbiter pick loop and correction flag with release-1.0
                          func, capture and bist, 8,292 of 31,232   routed wire
                          endpoints at SS
``sqs:slack``, hold       -109.1 ps at SS and -144.6 ps at FF in    clk_csr to clk paths of the AXI4-Lite      release-1.0
                          every mode                                bridge, whose clk leaves arrive late
Port budgets              ``dsp_tready`` setup -490.4 ps at SS;     Load enable of the dispatch output         release-1.0
                          hold at FF ``cpl_tdata[71]`` -43.7 ps,    register; port registers clocked away from
                          ``stg_tdata[8]`` -39.1 ps,                the reference register (section 3.3)
                          ``scan_out[3]`` -32.6 ps, ``rst_n``
                          -29.0 ps, ``scan_in[9]`` -10.5 ps
``clock_tree``            Section 3.4                               Clock trunks detoured at global route      release-1.0
``sqs:clocks``            Clock slew up to 75.9 ps at TT on 28 of   Dispatch store flop leaves                 release-1.0
                          14,904 clock pins (limit 60 ps), port
                          register skew 85.0 ps (limit 55.6 ps)
``sqs:electrical``        5,718 pins over the slew limit (1.727 ns  Nets lengthened by the route; repaired on  release-1.0
                          against 0.32 ns) and 26 drivers over      the global route after release 1.0
                          their capacitance limit at SS
``sqs:routing``           1,342 overflowing edges at global route,  End-of-line and cut spacing on M2 to M4 in release-1.0
                          26,507 router violations after four       the arbiter band
                          passes
``sqs:drc``               13 rules, 1,033 markers (M4.S.2 450)      The detailed route's violations            release-1.0
``sqs:lvs``               860 shorts, ``VDD`` to ``VSS`` among them The detailed route's short markers         release-1.0
Cell count                117,673 synthesized and 123,678 placed    The statement of work estimated about      release-1.0
                          cells against about 50,000                50,000 placed cells
Hold buffers              1,847 after the tree (2,187 with the port Hold repair after the tree                 release-1.0,
                          buffers at their pins) against a goal of                                             pbgr-384a
                          fewer than 2,000
Hand-off views            25 of 615 ports outside 10 ps at SS, 19   Long pin nets (runs/port_buffers.rst). The release-1.0
                          at FF                                     views come from a database that fails
                                                                    sign-off
========================= ========================================= ========================================== ==================
