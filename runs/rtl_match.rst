Synthesis that keeps the RTL's registers
========================================

1 Cause
-------

The sign-off command's ``rtl`` check left 4,364 of 14,666 registers and six
staging macro address inputs unproved in the routed pass. Its list of points
gave two roots, and everything else was unmatched downstream of them:

* The FSM pass recoded the bridge state ``u_csr.op_q`` to 13 bits one-hot
  under its old name, so the pairing by name matched the wrong bits, and
  ``core_state``, ``core_rdata``, ``cfg_valid`` and ``core_ack`` differed.
  ``u_csr.bridge_state`` and ``u_tap.state`` were recoded as well.
* opt_merge folded flops with equal inputs that the RTL holds twice on
  purpose: the class choice beside its copy in every group, the BIST compare
  stage of every SRAM wrapper, and pipeline twins such as ``a4_qid`` and
  ``rf_qid``.

2 Change
--------

Synthesis runs with ``-nofsm``, and flow/synth_registers.tcl marks every
flop ``keep`` right after the front end (the ORFS canonicalize hook), so
that no flop is folded into another. The flops already kept their RTL names.

3 Result
--------

The check was run with ``--only rtl`` on the floorplan database of the new
netlist, through a copy of signoff/sqs.toml outside the repository whose
``files.odb`` named that database. The scan flops are in place there and
their chains are not yet stitched, which the ``[[inserted]]`` table covers
by holding ``scan_en`` at 0. The following table gives the result.

======================== ======================= ==============================
Item                     Routed pass             Floorplan, new synthesis
======================== ======================= ==============================
Registers proved         10,302 of 14,666        14,899 of 14,907
Outputs proved           not recorded            235 of 235
Macro inputs proved      all but 6               1,206 of 1,206
Random runs              not recorded            64 of 20,000 cycles, none differ
Synthesized cells        127,337 (nextstate)     126,306
Run time                 not recorded            240 s
======================== ======================= ==============================

The eight registers left are the diagonal bits of ``u_stage.entry_older``,
which rest on the random runs. The diagonal bits of ``entry_same_bank`` are
reported as present in the RTL only, because ``first_pick`` masks them and
no output can observe them.

4 Arbiter of commit abe27e8
--------------------------

The check was run again in the same way on the floorplan database of run
revert-384a, whose arbiter is that of commit abe27e8. It passed its seven
items in 288 s: 14,910 of 14,918 registers' next states, 235 of 235
outputs and 1,206 of 1,206 macro inputs proved equal to the RTL, every
register's clock, edge and reset proved, and 64 random runs of 20,000
cycles without a difference. The same eight ``entry_older`` bits rest on the
random runs.

5 Not checked
-------------

No routed database of either netlist exists yet, so the check has not run
on a final netlist with stitched chains and lockup latches, and the ``equiv``
check was not run. Timing with the duplicated registers kept apart is that
of run reorder-384a.
