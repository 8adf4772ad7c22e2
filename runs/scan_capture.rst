.. ==========================================================================
.. scan_capture.rst
.. Defined dispatch store read for scan capture
.. ==========================================================================

============================================
Defined dispatch store read for scan capture
============================================

1 Cause
-------

The scan capture simulation of pbgr-384a-route failed on 153 flops and
one output that the RTL left unknown after the first capture, all of them
the dispatch head register (runs/routed_pbgr.rst section 4). The head
register loads from ``store_data[store_read]``. The store holds seven
entries behind a 3-bit read pointer, so a random scan load of 7, which
reset and normal operation never reach, reads past the array. The RTL
gives an unknown value there and the netlist a known one, so the
comparison cannot pass on such a load, whatever the netlist does.

A second run on the same netlist and RTL, with seed 2 and 8 patterns,
passed four patterns and reported the same head register unknown in the
fifth::

    scan_capture_tb: scan mode loaded, 8 patterns, seed 2
    CAPTURE RTL UNKNOWN pattern 4 chain 13 position 533
    ...
    CAPTURE OUTPUT pattern 6 output bit 150 netlist 0 RTL x

That run then ended in the bench's watchdog, because the watchdog did not
count the flush pass ahead of the pattern passes and so could not cover
the bench's own limit of 8 patterns. The watchdog now counts it (commit
36d4354).

2 Fix
-----

Commit 1d209e6 reads the last entry whenever the pointer lies past it::

    assign head_index = (store_read < 3'(STORE)) ? store_read : 3'(STORE - 1);

Every reachable pointer value reads as before, so the ports do not change.
Bench, coverage and mutants pass (``signoff run --only
lock,design,bench,coverage,mutants``), and so do the background, queue
count and four-state checks. Synthesis gives 118,508 cells against
117,683 for the same flow on the old RTL (run cone-384b), and the
floorplan utilization is 51.72%, within 52% +- 1.

3 Runs
------

Run store-384a is the RTL of commit 1d209e6 built with the committed flow
through placement, whose database holds the stitched chains (16 chains of
928 flops, 10 lockup latches). The capture check ran on it as
``make signoff`` runs it (2 patterns, seed 1), and three more runs of 8
patterns used a copy of the bench that prints the RTL's read pointer after
each load.

The following table gives the runs. A load counts as a hit when it put 7
into the read pointer with a non-zero entry count, which is the load that
failed before.

============ ======== ======== ============================= ======= =======
Netlist      Seed     Patterns Pointer loads of 7 (count)    Result  Time
============ ======== ======== ============================= ======= =======
store-384a   1        2        not printed                   PASS    1,248 s
store-384a   1        8        patterns 2 (5) and 5 (0)      PASS    2,549 s
store-384a   2        8        none                          PASS    2,598 s
store-384a   3        8        patterns 2 (7) and 5 (8)      PASS    2,610 s
============ ======== ======== ============================= ======= =======

Three hits in the 24 distinct patterns passed (the 2-pattern run repeats
the first two loads of seed 1), and every flop and output was known in
both models. The loads also put entry counts of 8 to 15 into the 4-bit
count, which reset never reaches either, and these captured alike in both
models. The printing copy of the bench adds one display
line after the load and is not part of the repository. The 8-pattern runs
also show the watchdog change: each ran its flush pass and nine pattern
passes to the verdict.

The check also passes on the final netlist of store-384b-route, the
routed database of this RTL with the flow of commit 8f9de89 (2 patterns,
seed 1, 1,282 s), which has not been signed off.
