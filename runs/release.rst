.. ==========================================================================
.. release.rst
.. Sign-off runs of release 1.0
.. ==========================================================================

=========================
Release 1.0 sign-off runs
=========================

1 Runs
------

Release 1.0 is commit d7da33e. Its RTL is that of commit addb85e, and its
flow that of run rowbus-384a with the post-route ECO script of commit
d7da33e, which stays switched off. Two runs were made on it.

- ``make signoff``, as one command, in a checkout of d7da33e whose flow
  folder was a copy of rowbus-384a's. The stages through detailed routing
  matched their content keys and were not run again. The ECO and final
  stages ran again, because flow/eco.tcl had changed, and gave the same
  database: every figure of the sign-off run equals the one of
  rowbus-384a, except the bench's simulation time.
- ``signoff run signoff/sqs.toml --release`` on the same final database,
  in parallel with the first.

A run of ``make signoff`` from an empty build folder, which rebuilds every
stage and takes about five and a half hours, has not been made. Neither run
compared the locked limits (``lock`` read N/A in the checkout used); the
project's own copy of the limits is checked by ``make test``.

2 Verdicts
----------

The sign-off run of ``make signoff`` took 64 minutes and ended::

    SIGNOFF OPEN sqs (not signed off): 22 passed; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The release run took 64 minutes 11 seconds and ended::

    SIGNOFF FAIL sqs (not signed off): 22 passed; failed: routing, drc, lvs,
    slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The six open checks are the items of signoff/pending, with the figures of
runs/routed_rowbus.rst. The record check passed all 18 of its figures
against runs/signoff.csv.

3 Own checks
------------

The following table gives the steps of ``make signoff`` after the sign-off
run, in the order they ran.

======================= ======= ===================================================
Step                    Result  Figure
======================= ======= ===================================================
SLVT share              PASS    16.77% (20,332 of 121,241 cells)
Outline                 PASS    outline, aspect and utilization as recorded
Clock tree, SS          FAIL    628.7 ps insertion, 318.9 ps spread (655.6, 336.9 ps
                                in shift), at u_ka.g_last[58].stamp[5]
Clock tree, FF          FAIL    471.5 ps insertion, 269.7 ps spread (513.5, 305.3 ps
                                in shift)
Scan shift              PASS    16 chains of 928 flops, 976 shift cycles, 303 s
Chain order             PASS    16 chains, 4 lockup latches, every link as listed
Scan capture            PASS    2 patterns of 14,848 flops against the RTL, 1,700 s
BIST through the TAP    PASS    clean run, and an injected cell read back, 705 s
TAP                     PASS    31 checks, 15 s
BIST backgrounds        PASS    no word or bit pair short in 8 passes
Queue counts            PASS    384, 448 and 512 queues
Four-state check        PASS
Hand-off views          PASS    every view written
Abstract port timing    FAIL    27 of 615 ports at SS, 12 or 13 at FF beyond 10 ps
IR drop by mode         FAIL    func and capture 3.69% and 3.13% (VDD, VSS) on an
                                assumed 0.1 toggle rate; shift 0.65% and 0.56%,
                                bist 1.37% and 1.29% from netlist simulations
Tables by mode          PASS    runs/results_by_mode.rst
======================= ======= ===================================================

``make signoff`` took 205 minutes 23 seconds from its start to its end and
exited with an error, as every failed step makes it do. The tables by mode
of runs/results_by_mode.rst were written again from the same sign-off run
with the script of the later commit, which adds the side of each port.
