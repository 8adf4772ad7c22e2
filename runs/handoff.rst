Hand-off views of the routed pass
=================================

1 Run
-----

``make handoff`` wrote the hand-off views from the final database of the
routed pass (run routed-384, the frozen RTL of commit c8c35a9), given as
``HANDOFF_ODB`` with its GDS beside it, so no flow stage was run. The views
took 42.2 minutes with 3 threads, and ``make check-abstract`` took 49 s. The
following table gives the files written to build/handoff.

========================== =================================================================== ============
File                       Contents                                                            Time
========================== =================================================================== ============
sqs.gds                    The flow's GDS, copied                                              --
sqs.v                      Netlist without physical-only cells, written from the database      15 s
sqs.lef                    Abstract from write_abstract_lef, occupied layers bloated           with sqs.v
sqs_rc0.spef               Extraction with the platform's one RC model                         139 s
sqs_MODE_CORNER_ports.txt  Block port slack, reference latencies and input slews, 8 files      174 to 202 s
sqs_MODE_CORNER.lib        Liberty view of each mode at SS and FF, 8 files                     90 to 119 s
sqs_MODE.sdc               Mode constraints as committed, with the clock and port files        --
sqs_scan_order.txt         Chain order traced from each scan input to its scan output          12 s
sqs_pin_map.txt            Pins by edge with order and coordinates, and the bumps              4 s
========================== =================================================================== ============

The netlist is identical to the flow's own final netlist, and the SPEF to
the flow's final SPEF apart from its date line. The ASAP7 extraction rules
hold a single model, so one SPEF serves both corners.

2 Timing views
--------------

The stock abstract step of the flow is no longer used. It times the flow's
constraints, with the test mode free, and names its view after the corner,
so the former target copied a file that was never written.

Each view is written for one mode, because the mode's case analysis on the
TAP mode register and on ``scan_en`` is built into it. The func and bist
views differ only in their library name. The capture and shift views add
the ``scan_out`` arcs (776 timing groups against 760).

Each mode and corner takes two sessions, each with one corner's libraries
loaded. The first times the block with the mode's constraints as sign-off
does, with propagated clocks and the port budgets counted from the
reference register at the mean clock arrival. It writes the port timing
file: the worst setup slack of every port with and without the derates, the
clock of each port's budget, the latency of each reference register and the
slew that the driving cell gives at each input. The second session reads
the same constraints with the driving cells replaced by those slews and
writes the view with write_timing_model. Its arcs therefore begin at the
pins, and a top level adds its own driver's delay once.

A first version kept the driving cell inside the view, as the stock
abstract step does. The BUFx2 delay at the clock pins (about 10 ps on
``clk``, 37 to 45 ps on ``tck``) and at every input then counted twice in
the check. The following table gives the worst slack difference of the
view against the block in func at SS before and after the change.

========= ====== ====== =========
Interface Side   Before After
========= ====== ====== =========
stg\_     in     -16.6  +0.2
stg\_     out    -21.3  +0.1
dsp\_     in     +5.5   +1.8
dsp\_     out    -24.1  +0.3
cpl\_     out    -21.4  +0.3
tap       in     +35.6  +3.0
tap       out    -44.2  -2.8
========= ====== ====== =========

Two properties of the writer matter to a user of the views. It sets the
derates aside, so the views are at nominal variation, and the block's own
port slack with the 5% derates of the constraints is 7 to 53 ps lower
(the last column of the table in section 3). Its arcs also carry the
block's clock tree, which a top level keeps only with a propagated clock.
With an ideal clock, OpenSTA takes the tree delay off the arcs again.

3 Abstract check
----------------

scripts/check_abstract.tcl links a one-instance wrapper of the LEF macro,
reads the view and the corner's kit libraries (for the driving cell), and
reads the mode's constraints from the hand-off folder without the case
analysis on the mode register, which is inside the view. Derates are unset
and clocks propagated, as for the block figures. The budgets of the
abstract count from the clock edge at its pins, so each port's slack is
moved by the reference latency of its budget clock, earlier for inputs and
later for outputs. Every port is then held to the block's nominal slack.

The tolerance is 10 ps. The view keeps one scalar setup margin for each
input edge and a load table for each output, and on ports with short nets
it reproduces the block within 3 ps (453 of the 490 constrained ports in
func at SS, 448 at FF). 10 ps is under a third of the 33.4 ps setup
uncertainty at 900 MHz, so a view within it cannot hide a miss that the
uncertainty would not cover.

The following table gives the worst slack in ps of each interface in func,
from the block and from the view, with the block's derated figure for
comparison. Bist gives the same figures, and capture adds the ``scan_``
outputs (413.4 ps from the block and 414.2 ps from the view at SS). Shift
differs by its 100 MHz clocks, and its differences are within 0.6 ps of
those in func.

========= ==== ======= ======= ======= ======= ==============
Interface Side Block   View    Block   View    Block derated
                SS      SS      FF      FF      SS
========= ==== ======= ======= ======= ======= ==============
stg\_     in   425.1   425.3   534.1   533.6   376.2
stg\_     out  401.2   401.3   506.1   506.2   389.6
rf\_      out  -31.2   -17.1   226.6   242.5   -64.4
dsp\_     in   -43.0   -41.2   251.6   252.3   -93.9
dsp\_     out  219.9   220.2   419.9   420.3   199.2
ka\_      in   322.8   324.7   461.4   462.2   270.8
ka\_      out  440.5   440.7   543.7   543.9   430.9
cpl\_     in   254.6   255.9   347.5   347.9   208.8
cpl\_     out  325.5   325.8   402.7   402.9   318.4
csr\_     in   734.7   735.7   886.3   886.8   688.3
csr\_     out  882.2   882.4   962.2   962.4   874.1
scan\_    in   498.2   500.0   559.4   560.1   454.1
tap       in   22245.3 22248.3 22534.0 22536.2 22208.7
tap       out  2658.3  2655.5  2725.8  2722.9  2651.2
reset     in   467.0   468.7   591.1   591.8   413.8
========= ==== ======= ======= ======= ======= ==============

The reference latencies are 404.6 ps on ``clk``, 337.7 ps on ``clk_csr``
and 105.3 ps on ``tck`` at SS, and 286.2, 178.8 and 60.0 ps at FF (404.2 and
283.8 ps on ``clk`` in shift). The derated figure of ``rf_qid[2]``,
-64.4 ps, is the port budget miss that the sign-off run reported (Routed
pass and the first full sign-off run, section 4.1).

The check fails on this database. In every mode and corner the same 7 of
615 ports are outside the tolerance, and every other port is within 9.3 ps.
At func SS it reports::

    FAIL  func slow  stg_tuser[1]: block 479.4 ps, abstract 464.8 ps, -14.6 ps
    FAIL  func slow  rf_qid[0]: block -25.3 ps, abstract -10.5 ps, +14.8 ps
    FAIL  func slow  rf_qid[2]: block -31.2 ps, abstract -17.1 ps, +14.1 ps
    check_abstract: FAIL 7 of 615 ports at func slow

The other four are ``rf_qid[1]``, ``[4]``, ``[6]`` and ``[8]``, at +11.9 to
+16.5 ps. These ports have the longest nets between pin and port buffer in
the routed pass: ``rf_qid[2]`` carries 159.0 ps of wire delay after its
output buffer (43.4 fF), and the driving cell gives ``stg_tuser[1]`` a
172.6 ps slew on 20.5 fF. The view lumps such a net into the pin
capacitance, so it drops the wire resistance. It is up to 16.5 ps
optimistic on the refill outputs and 14.6 ps pessimistic on
``stg_tuser[1]``. The ports next in line, ``rf_qid[3]`` (+9.3 ps) and
``stg_tuser[3]`` (-8.8 ps), have the same kind of net. In a route without
detours on the port nets these differences shrink, and the check is to be
run again on the final database.

4 Wrong views
-------------

Two wrong views were checked with ``make check-abstract
ABSTRACT_VIEWS=FOLDER``, each a copy of the hand-off folder with one file
changed. With the FF view of func given as the SS view, 486 ports fail at
func SS, and the refill outputs are 385.6 ps optimistic::

    FAIL  func slow  stg_tdata[0]: block 479.0 ps, abstract 434.7 ps, -44.3 ps
    check_abstract: FAIL 486 of 615 ports at func slow

With the timing groups of ``stg_tdata[5]`` removed from the func SS view,
the worst slack of the ``stg_`` inputs is unchanged (425.3 ps), and the port
itself is reported::

    FAIL  func slow  stg_tdata[5]: block 453.8 ps, abstract unconstrained
    check_abstract: FAIL 8 of 615 ports at func slow

The chain tracer stops on a database with one scan input disconnected
(``chain 0 forks or breaks after position 124``), the map writer on a bump
file whose header count does not match its points, and the check on a
folder without the views.

5 Chain order and pin map
-------------------------

The traced chains are 16 of 923 and 924 flops, with 6 lockup latches
(chains 0 to 2, at the passes to ``clk_csr`` and back), and every one of the
14,770 scan flops is on a chain. The chain file kept beside the routed
database does not belong to it, because it places the lockup latches at
other positions (``scan_lockup_0_3`` and ``scan_lockup_0_95`` against
``scan_lockup_0_2`` and ``scan_lockup_0_123`` in the database). The map
gives 151 pins on the west edge, 130 on the north, 182 on the east and 156
on the south, and 10 VDD and 10 VSS bumps. Only 360 of the 900 feed points
land on an M9 strap of their own net, because the bump file follows the
floorplan of the new grid (Power grid above M6, section 2) and the routed
pass has the old one.

Once the final database exists, the chain order and the pin and bump map
should be committed, written from it. Each names its source database in
its first line. The views, SPEF, GDS and port timing stay build products.

6 Not done
----------

The check compares setup slack only. Hold arcs of the views are not
checked, and the views carry the late delay alone on their output arcs.
``trst_n`` is not compared, because its bound ignores clock latency, which
the view folds into its recovery margin. The unread inputs and constant
outputs (125 ports in func and bist, 109 in capture and shift) are
unconstrained in both. The GDS is copied and not compared with the
database. The check holds every LEF pin to a Liberty pin, and not the
reverse. The views come from a database that misses timing, routing and IR
drop, and they are to be written again from the final one.
