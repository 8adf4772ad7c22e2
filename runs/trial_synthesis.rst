Trial synthesis
===============

1 Run
-----

The first synthesis of the complete RTL, before its first commit, was run at
``QUEUES`` = 512 with the flow settings of flow/config.mk: slang front end,
``CORNER`` = WC, ``ASAP7_USE_VT`` = LVT RVT SLVT, no adder map, no yosys abc
pass, and the ABC speed script at 1111 ps with DFFHQx4 excluded. The flat
netlist and the count by unit come from these two targets::

    make -f flow/flow.mk synth
    make -f flow/flow.mk synth-units

The second target maps the same elaborated design with the same libraries,
but keeps the eight units as modules, so that yosys ``stat`` can count each
one. It loses the optimization across unit boundaries.

2 Cell count by unit
--------------------

The following table gives the hierarchical count. Flops are the plain flops
that the scan step turns into ``SDFH`` cells, plus the TAP's own flops.

=============== ======= ======= ========= ===========
Unit            Cells   Flops   SLVT      Cell area
=============== ======= ======= ========= ===========
sqs_arb         95,987  10,003  16,075    11,356 um2
sqs_stage       22,325   1,859   2,618     2,460 um2
sqs_cpl         13,220     200   5,072     1,208 um2
sqs_dispatch    10,998   1,649   2,744     1,396 um2
sqs_csr         10,596     716   2,250     1,321 um2
sqs_ka           9,516   2,895     856     1,430 um2
sqs_bist           522     101     107        65 um2
sqs_tap            282      62      98        44 um2
top level           18       5       9         3 um2
Total           163,464  17,490  29,829    19,282 um2
=============== ======= ======= ========= ===========

The flat synthesis of the same RTL gave the figures in the next table, next
to the plan's estimate.

======================= ============== ==============
Quantity                Plan estimate  Flat netlist
======================= ============== ==============
Cells                   51,000         163,192
Flops                   not estimated  17,482
Cell area, macros out   9,500 um2      19,240 um2
Macro area              12,240 um2     12,237 um2
======================= ============== ==============

The arbiter alone holds 59% of the cells, about 188 a queue against the plan's
76. Its flops match the plan (about 20 a queue), so the excess is in the
per-queue logic. At 384 queues the count would still be about 135,000, so the
queue count alone cannot bring the block near 50,000 cells. A later synthesis
of revised RTL gave 149,195 cells and 18,379 um2 of cells, which shows the
RTL still moving.

3 Outline
---------

flow/outline.tcl sizes the core from the synthesized netlist for 52%
utilization, macros included, with every flop outside the TAP counted at the
area of its scan twin. The first netlist gave this outline:

=========================== ====================== ======================
Quantity                    Plan estimate          First netlist
=========================== ====================== ======================
Cells, with scan twins      9,500 um2              20,769 um2
Core width by height        250 by 167 um          308.61 by 205.74 um
Rows                        618                    762
Utilization at floorplan    52%                    51.98%
=========================== ====================== ======================

The synthesis took 17 minutes, almost all of it in ABC, and the
hierarchical run 16 minutes. ``QUEUES`` was left at 512 and the outline was
not frozen, because the cell count is three times the plan's and the RTL is
still changing.

4 Queue count
-------------

The count is far above 50,000 at every accepted queue count, so ``QUEUES``
was set to 384, the value that comes nearest, and the flow was run again
through global placement with ``make gpl`` at that count. The next table
compares the two runs.

=========================== ====================== ======================
Quantity                    ``QUEUES`` = 512       ``QUEUES`` = 384
=========================== ====================== ======================
Synthesized cells           149,195                122,231
Cell area, macros out       18,379 um2             14,970 um2
Macros                      12                     10
SLVT share of cells         18%                    16%
Core width by height        308.61 by 205.74 um    272.16 by 181.44 um
Utilization at floorplan    51.98%                 52.03%
WNS at global placement     -612 ps                -443 ps
TNS at global placement     -1,965 ns              -1,008 ns
=========================== ====================== ======================

The WNS and TNS figures are the flow's own report at global placement
(3_global_place.rpt) with estimated parasitics and ideal clocks. The
arbiter's pick loop is the known miss: a synthesis and timing run of the arbiter alone gave about 790 ps of logic
against the 0.75 ns it may use. The outline is not frozen, because the
arbiter still needs about half of its cells removed.

At 384 queues the bench run ``+test=wrr`` fails its third-rate urgent case
(an urgent share of 312 per mille against 333), while all twelve runs pass at
512. The miss is listed in signoff/pending.
