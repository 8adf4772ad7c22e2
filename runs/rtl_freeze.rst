RTL freeze
==========

1 Frozen RTL
------------

The RTL is frozen at commit c8c35a9, with ``QUEUES`` = 384. From that commit
on, a change to rtl/ needs a reason from a report, a review or a failing
test, named in its commit message and in a run record.

2 Outline
---------

The outline was sized by flow/outline.tcl from the synthesized netlist of the
frozen RTL, for 52% utilization at floorplan with macros included and every
flop outside the TAP counted at the area of its scan twin. The following
table gives the figures it came from and the outline it gave.

=============================== =====================
Quantity                        Value
=============================== =====================
Synthesized cells               108,586
Cell area                       13,739.9 um2
Scan twins, added area          1,076.7 um2 (14,770 flops)
Macro area (10 macros)          9,427.6 um2
Core width by height            264.492 by 176.310 um
Core area                       46,632.6 um2
Core rows                       653
Die width by height             268.812 by 180.630 um
Die area                        48,556.0 um2
Utilization at floorplan        51.99%
=============================== =====================

The core sits 2.16 um inside the die on every side. runs/outline.txt holds
the die and core corners in um. scripts/check_outline.tcl holds the floorplan
and final databases to them, to the 3:2 aspect within one site and one row,
and to 52% utilization within one point.
