.. ==========================================================================
.. grt_repair.rst
.. Slew and capacitance repair on the global route
.. ==========================================================================

================================================
Slew and capacitance repair on the global route
================================================

1 Cause
-------

The routed database of rowbus-384a had 6,486 pins over the slew limit of
320 ps at SS and 38 drivers over their capacitance limit. The flow repairs
slew and capacitance only in placement, on estimated lengths, and skips
the stock repair after global route. Its global route already had 2,633
pins over the slew limit, and the detailed route lengthened more nets.
For every pin over the limit after the route, the global route's estimate
of its slew was read on the same database. The following table gives the
ratio of routed to estimated slew over those 6,486 pins.

========== ====== ====== ====== ====== ====== ====== ======
Percentile 0      10     25     50     75     90     99
========== ====== ====== ====== ====== ====== ====== ======
Ratio      0.86   1.10   1.17   1.23   1.29   1.35   1.46
========== ====== ====== ====== ====== ====== ====== ======

Every one of these pins read at least 215 ps at global route, and 3,897
of them were under the limit there.

2 Change
--------

A second step of the global route stage (flow/grt_repair.tcl) reads the
routed database, repairs slew, capacitance and fanout on the global
route's parasitics with a margin of ``SQS_GRT_SLEW_MARGIN`` percent of
the limits, legalizes the new buffers and routes the die again. The
stock repair, which routes each changed net again inside the repair, had
not finished its first pass on this design after 25 minutes and was
stopped. The margin of 30% covers the 99th percentile of the ratio above.

3 Runs
------

Both runs start from the first global route of ungated-384a, whose
database is the same as the release run's. The following table gives the
flow's report after the second global route, with the flow constraints,
estimated parasitics and propagated clocks at SS.

============================== ============ ============ ============
Quantity                       ungated-384a grtrep-384a  grtrep-384b
============================== ============ ============ ============
Margin                         no repair    0%           30%
Nets repaired                  --           477          1,861
Buffers inserted               --           1,039        4,398
Pins over the slew limit       2,145        800          152
Worst slew (ps)                1,352.9      1,135.7      591.3
Drivers over their capacitance 8            1            0
Overflow                       1,342        1,355        1,326
Setup WNS (ps)                 -695.7       -686.6       -590.9
Setup TNS (ns)                 -1,006.6     -1,014.8     -673.9
Hold WNS (ps)                  -119.9       -183.5       -68.9
Time of the repair step (min)  --           35           60
============================== ============ ============ ============

Routing the die again moves the detours, so nets that met the limit on
the first route break it on the second. Without a margin, 800 pins were
over again. With 30%, 152 pins were over, at most 591 ps, and the setup
TNS fell by a third. The hold figures move with the route by the amounts
of runs/leaf_span.rst and are not credited to the repair.

The flow keeps the 30% margin. With the port buffers at their pins, run
pbgr-384a repaired 1,885 nets with 4,466 buffers and left 141 pins over
the limit, at most 860.9 ps, and one driver over its capacitance
(runs/port_buffers.rst section 4).

4 Not done
----------

No database with the repair was routed in detail, so the routed count
is not known. With the ratios of section 1, the 152 pins of grtrep-384b
would stay over the limit after the route, and pins estimated above
219 ps may join them.
