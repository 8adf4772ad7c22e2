.. ==========================================================================
.. release.rst
.. Sign-off runs of release 1.0
.. ==========================================================================

=========================
Release 1.0 sign-off runs
=========================

1 Runs
------

Release 1.0 is commit 21415df. Its RTL is that of commit f7a687b, with the
keep-alive time flops on the register tree, and its flow that of
ungated-384a. The port buffer and global-route repair changes came later
and are not in it. The following runs were made on it.

- ``make signoff``, as one command, in a fresh clone with an empty build
  folder. It ran every stage from synthesis to the final database (2 hours
  57 minutes, routing at 12 threads and the rest at 8) and then every step
  after it, in 231 minutes in all. Its sign-off run was killed by the
  kernel's out-of-memory handler about 15 minutes after it started, because two
  more sign-off runs with their timing sessions were started beside it on
  the 47 GB machine. Every other step ran to its end, and the command
  exited with an error.
- ``signoff run signoff/sqs.toml --release -j 4`` in a second clone of the
  same commit on the same build folder, in 77 minutes.
- ``make signoff-run`` in the first checkout, on the same database, at 4
  jobs (``SIGNOFF="signoff run signoff/sqs.toml -j 4"``), to repeat the
  killed step. It stopped after about 45 minutes with a full disk (OSError
  28), as did a run with ``--record`` in a third clone that was meant to
  renew runs/signoff.csv. Older build folders were then removed, and
  ``make signoff-run`` was started again at 8 jobs and ran in 60 minutes.

Every stage through global route gave the same figures as ungated-384a,
which ran at 4 threads. Neither sign-off run compared the locked limits
(``lock`` read N/A in the clones, which have no sibling lock folder); the
project's own copy of the limits is checked by ``make test``.

2 Verdicts
----------

The release run ended::

    SIGNOFF FAIL sqs (not signed off): 21 passed; failed: routing, drc, lvs,
    slack, clocks, electrical, record; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The sign-off run of ``make signoff-run`` at 8 jobs ended::

    SIGNOFF FAIL sqs (not signed off): 21 passed; failed: record; open:
    routing, drc, lvs, slack, clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

The six open checks stand on the pending list with the release run's
figures, and only the record check keeps this run from SIGNOFF OPEN. The record check failed on four of its 18 figures, because
runs/signoff.csv of the release commit held the figures of rowbus-384a:
setup slack -941.2 ps against -887.3 ps, hold slack -144.6 ps against
-241.2 ps, power 70.45 mW against 68.36 mW and 117,673 synthesized cells
against 112,737. The record was not renewed, because the run with
``--record`` stopped on the full disk, so runs/signoff.csv still holds the
figures of rowbus-384a.

The following table gives the main figures of the release against those
of rowbus-384a, the database of the earlier candidate.

============================== ================= =================
Figure                         rowbus-384a       release-1.0
============================== ================= =================
Synthesized cells              112,737           117,673
Placed cells                   121,241           123,678
Overflow at global route       953               1,342
Router violations              30,404            26,507
Setup WNS at SS (ps)           -887.3            -941.2
Setup TNS at SS (ns)           -1,471            -1,837
Hold WNS at SS, FF (ps)        -238.0, -241.2    -109.1, -144.6
Clock slew at TT (ps)          768.2 on 120 pins 75.9 on 28 pins
Port register skew (ps)        211.6             85.0
Pins over the slew limit (SS)  6,486             5,718
Drivers over capacitance (SS)  38                26
DRC rules, markers             14, 1,128         13, 1,033
LVS shorts                     839               860
Power (mW)                     68.36             70.45
IR drop, workload (VDD)        2.10%             2.13%
============================== ================= =================

3 Own checks
------------

The following table gives the steps of the first ``make signoff`` after
the sign-off run.

======================= ======= ===================================================
Step                    Result  Figure
======================= ======= ===================================================
SLVT share              PASS    16.20% (20,037 of 123,678 cells)
Outline                 PASS    outline, aspect and utilization as recorded
Clock tree, SS          FAIL    534.8 ps insertion, 236.0 ps spread (230.6 ps in
                                shift), at u_arb.staged_inverted[1104]
Clock tree, FF          FAIL    407.6 ps insertion, 222.5 ps spread (418.8 and
                                228.4 ps in shift)
Scan shift              PASS    16 chains of 928 flops, 976 shift cycles, 323 s
Chain order             PASS    16 chains, 6 lockup latches, every link as listed
Scan capture            PASS    2 patterns of 14,848 flops against the RTL, 1,719 s
BIST through the TAP    PASS    clean run, and an injected cell read back, 732 s
TAP                     PASS    31 checks, 16 s
BIST backgrounds        PASS    no word or bit pair short in 8 passes
Queue counts            PASS    384, 448 and 512 queues
Four-state check        PASS
Hand-off views          PASS    every view written
Abstract port timing    FAIL    25 of 615 ports at SS and 19 at FF beyond 10 ps, up
                                to 15.4 ps, on staging and completion data inputs
IR drop by mode         PASS    func and capture 1.27% and 1.16% (VDD, VSS) on an
                                assumed 0.1 toggle rate; shift 0.50% and 0.45%,
                                bist 1.17% and 1.07% from netlist simulations
Tables by mode          FAIL    no sign-off report, after the killed run; written
                                from the release run's report instead
======================= ======= ===================================================

runs/results_by_mode.rst was written by ``scripts/mode_results.py`` from
the report of the release run, which timed the same database with the same
checks. The abstract port timing misses lie on the long pin nets that
runs/port_buffers.rst describes, which the release's flow still has.

4 Earlier candidate
-------------------

Commit d7da33e was first named release 1.0. ``make signoff`` ran on it
with the flow stages through detailed routing taken from run rowbus-384a,
whose content keys they matched, and gave SIGNOFF OPEN (22 passed, six
open, record 18 of 18). The release run on the same database gave SIGNOFF
FAIL on the same six checks. Its own checks failed the clock tree (628.7
ps insertion and 318.9 ps spread at SS), the abstract port timing (27 of
615 ports at SS) and the IR drop by mode (3.69% in func on the assumed
activity), and passed the netlist simulations. Because no run of that
commit started from an empty build folder, release 1.0 was moved to the
commit whose ``make signoff`` did.
