.. ==========================================================================
.. netlist_test.rst
.. Test simulations of the routed netlist
.. ==========================================================================

==========================================
Test simulations of the routed netlist
==========================================

1 Runs
------

The scan capture, the memory BIST and the TAP were simulated on the final
netlist of the routed pass (run routed-384 of the record "Routed pass and
the first full sign-off run"), whose RTL is the frozen commit c8c35a9. The
TAP, BIST and scan structures have not changed since that commit. Each
run reads the netlist with the kit's ASAP7 cell models and the project's
macro models in Icarus, and fails on a mismatch, an unknown value or a
time-out. The runs are the targets
``check-scan-capture``, ``check-bist-tap`` and ``check-tap``, which call
scripts/netlist_sim.sh and take the netlist as ``CHECK_NETLIST`` and the RTL
of the capture comparison as ``CHECK_RTL``. The RTL of c8c35a9 was written
with ``git show`` into a folder outside the work tree:

.. code-block:: sh

   make check-scan-capture CHECK_NETLIST=<routed pass>/6_final.v CHECK_RTL=<c8c35a9 RTL>
   make check-bist-tap CHECK_NETLIST=<routed pass>/6_final.v
   make check-tap CHECK_NETLIST=<routed pass>/6_final.v

Icarus was chosen over Verilator because the kit's flop, latch and clock
gate models are UDP tables, which Verilator does not read, and because the
runs must see unknown values, which a two-state simulator cannot.

The chain file of a later placement lists 926 and 925 flops a chain where
this netlist has 924 and 923, so the chains are not read from a file.
scripts/scan_trace.py traces each chain from ``scan_out`` back to
``scan_in`` through the SI pins, buffers, inverters and lockup latches, and
fails on any other cell or on a scan flop left off the chains. It finds
14,770 flops on 16 chains (two of 924 and fourteen of 923, 14 of them
inverting) and 6 lockup latches. With a chain file written from that order,
scripts/scan_shift.sh passed on this netlist in 157 s of simulation.

2 Scan capture
--------------

Each pattern is shifted in, one capture cycle is applied in ``capture``
(scan enable 0, test mode scan through the TAP ``MODE`` instruction, ``clk``
and ``clk_csr`` rising together), and the chains are unloaded while the next
pattern is shifted in. The loads are random, and so are the data and
handshake inputs in the capture cycle. The same load is written into the
registers of the RTL, whose macro read data are copied from the netlist's
macro models, and the RTL is clocked once with the same inputs. The
unloaded bits must equal the RTL registers. The flops are also read
directly after load and after capture, which tells a load or unload fault
from a capture mismatch, and the functional outputs of both models are
compared before the capture edge.

The RTL was chosen as the reference because the flow's synthesized netlist
of c8c35a9 was not kept with the routed pass, and because the RTL checks the
whole path from the source. The RTL is synthesized again (yosys with the
slang front end as in the flow, without mapping) only to name the netlist
flops in RTL terms. The following table gives what that match found.

===================================================== ==========
Item                                                  Count
===================================================== ==========
Chain flops, each with an RTL register bit            14,770
RTL bits merged into another chain flop               53
One-hot state flops of ``bridge_state`` and ``op_q``  16
Arbiter keep copies, loaded alike                     216
RTL bits removed as constant                          14
RTL bits removed as unused                            9
RTL bits off the chains (TAP, 8 removed flops)        58
===================================================== ==========

Synthesis re-encoded two state registers of the CSR bridge one-hot, so
their loads are valid states and their codes come from the synthesis log.
The arbiter's keep copies (nine groups of 24) have equal inputs, and
synthesis merged ``chosen_fixed`` and ``chosen_plain`` into one copy of
each group, so all copies of a group are loaded alike. Before that rule, 36
copies captured unlike the RTL, because the RTL read ``chosen_fixed`` where
the netlist read a copy that had been loaded differently.

The run with two patterns passed::

    scan_capture_tb: 29540 flops compared, 14826 ones, 8663 changed by capture
    CAPTURE PASS: 2 patterns of 14770 flops

3 BIST through the TAP
----------------------

The core is reset with ``rst_n`` and the TAP with ``trst_n``. ``MODE`` is
loaded with 2 and read back, ``BIST_CTRL`` is written 0 and then 1, and
``BIST_STATUS`` is read until done is 1, within 20,000 ``clk`` cycles of
the start (``clk`` at 1.111 ns, ``clk_csr`` at half rate, ``tck`` at 40 ns).
A second run then sticks one cell of one macro model through the fault
settings of the macro models, and must read that macro, word and first
failing step back. The cell is given by plusargs. The default is bit 17 of
word 200 of the controller map (macro 10) stuck at 0, which fails in tiled
pass 1::

    bist_tap_tb: clean run, status 00001 (done 1 fail 0 macro 0 word 0 step 0) after 8129 cycles, 9 reads
    bist_tap_tb: bit 17 of word 200 stuck at 0 in u_map, status 0722b (done 1 fail 1 macro 10 word 200 step 1) after 8129 cycles, 9 reads
    BIST PASS: clean run and injected cell read back through the TAP

A further run stuck bit 45 of word 77 of staging bank 3 at 1
(``NETLIST_SIM_ARGS="+fault_id=3 +fault_word=77 +fault_bit=45 +fault_stuck=1"``)
and read macro 3, word 77 and step 1 back in 378 s. The cycle counts include
the status reads, about 900 ``clk`` cycles each, so they bound the run
length rather than measure it.

4 TAP
-----

After ``trst_n`` the bench checks that ``tdo`` is 0 outside the shift
states, that IDCODE is selected and reads 0x1535_1001 over exactly 32 bits,
that the instruction register captures 0101 and is 4 bits long, and that
``BYPASS``, 0111 and 0000 select a one-bit register that captures 0. Each
test mode (1, 2 and 3) is written through ``MODE`` and read back twice, the
second time one ``tck`` cycle later, and ``scan_out`` is 0 with scan enable
high in modes 0, 2 and 3. ``BIST_CTRL`` reads back its start bit,
``BIST_STATUS`` reads 0 over its 19 bits before a run, and a TMS reset and
a ``trst_n`` pulse without ``tck`` edges both return IDCODE and mode 0. The
run passed 31 checks.

5 Run times
-----------

Each run used one thread, and the three ran side by side. The yosys run of
the capture check was limited to one thread. The following table gives the
times on the routed pass.

====================== ============= ========= =========== ==========
Target                 RTL synthesis Compile   Simulation  Wall
====================== ============= ========= =========== ==========
``check-scan-capture`` 95 s          16 s      701 s       820 s
``check-bist-tap``     n/a           13 s      489 s       503 s
``check-tap``          n/a           15 s      13 s        29 s
====================== ============= ========= =========== ==========

6 Bad inputs
------------

Each bench was run once on a netlist with a wiring fault, made by editing a
copy of the routed netlist, and each failed, as the following table shows.

====================== ====================================== ==========================================
Target                 Fault                                  Result
====================== ====================================== ==========================================
``check-tap``          D pins of ``u_tap.test_mode[0]`` and   ``MODE reads back 1 a cycle later: 2``
                       ``[1]`` swapped
``check-tap``          D pin of ``u_tap.test_mode[1]`` tied   ``MODE reads back 1: 3``
                       to that of ``[0]``
``check-bist-tap``     D pins of ``u_bist.fail_addr[3]`` and  Word 208 read back, 200 expected
                       ``[4]`` swapped
``check-scan-capture`` D pins of ``credits_inverted[k]`` and  6 flops captured unlike the RTL, 6
                       ``[k+16]`` swapped, k = 0 to 15        unloaded bits wrong
====================== ====================================== ==========================================

The first TAP fault makes the two mode flops exchange their values at every
``tck`` edge. A read right after a write still saw the written value, which
is why each mode is now read a second time one cycle later. The capture
fault showed in 6 flops over the two patterns, those whose swapped next
values differed.

7 Not checked
-------------

The runs have no timing annotation. Cells are zero-delay, with 10 ps on
flop and latch outputs as in the shift run, so the runs check function and
connectivity, not the shift or capture timing of the routed design. The
capture cycle has ``clk`` and ``clk_csr`` rising together, so paths that
``clk_csr`` captures at its second ``clk`` edge are not exercised. The
arbiter copies are always loaded alike and the re-encoded state registers
always hold valid states, as they do in operation. The BIST runs inject one
stuck cell each, and address faults are left to the RTL bench. The effect
of scan mode on ``scan_out`` is shown by the shift and capture runs, not by
the TAP bench.
