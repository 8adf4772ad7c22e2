.. ==========================================================================
.. design_review.rst
.. Review findings of the sqs plan and their cover
.. ==========================================================================

=============================
SQS design review record
=============================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults they could show. Each fault, its fix in
the specification and the test or run that covers it are given in the
following table.

==== ======================================== ======== ====================================== ========================================
Id   Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ========================================
R1   After an enable, descriptors D0 and D1   high     Slot allocation in stage S1 counts     ``+test=order`` (gaps 0 to 4), pipeline
     of queue 5 arrive in consecutive cycles,          every descriptor of the same queue in  Murphi model
     both get slot 0, and D1 overwrites D0.            stage S2 or the write buffer.
R2   Completions of queue 9 two cycles apart  high     Forward from the writing stage and     ``+test=forward``, pipeline Murphi model
     read the old head, because a read on the          from the write made at the edge
     edge of a write returns the old word,             before, in both the head and the tail
     and the second returns 4 credits too              bank.
     many. Alternating picks of two queues
     lose tail increments the same way.
R3   A registered ``dsp_tready`` loses a beat high     Ready inputs drive the load enable of  ``+test=handshake``
     when ready falls and sends one twice              the output register directly. Ready
     when it rises. ``ka_ready`` does the              outputs are registered and the logic
     same.                                             absorbs the beats in flight.
R4   Under full-rate completions a register   high     ``cpl_tready`` falls for one cycle,    ``+test=regs`` (head bank writes,
     access to the head bank never gets a              asked for a cycle ahead, and the       response bound)
     port cycle, so it hangs AXI4-Lite or              access uses that bubble's C0 and C2
     steals a head write and over-returns              slots.
     credits.
R5   Writing queue 6's controller overwrites  high     A map write reads the word in one pick ``+test=regs`` (map word neighbour)
     the entry of live queue 7 in the same             bubble and writes the merged word in a
     map word, because the map has no write            second.
     mask.
R6   Mapping each tile value to a bit pair    high     Eight passes, with the high bit of the ``scripts/check_bist_backgrounds.py``,
     over four passes leaves 14,304 of 32,640          tile value in passes 1 to 4 and the    ``+test=bist``
     adjacent word pairs and 8,064 of 32,512           low bit in passes 5 to 8.
     adjacent bit pairs of a staging bank
     without all four value pairs.
R7   The bank map (q[8:6] + slot) mod 8       medium   Bank (q div 64 + slot) mod ``NB``. The ``scripts/check_queue_counts.sh``
     addresses missing banks at 384 and 448            accepted counts are 384, 448 and 512.
     queues, and at 576 queues it folds onto
     queue 0 and overflows the context banks.
R8   A four-entry write buffer drops          high     Eight entries. ``stg_tready`` falls    ``+test=workload``
     ``stg_tready`` at every bank conflict,            only when the free entries no longer   (``dispatch_per_kcycle``),
     so staging sustains about 890                     cover the four descriptors that can    ``+test=order`` (long collisions)
     descriptors per 1000 cycles and dispatch          still arrive.
     misses one per cycle.
R9   The pick loop with four class pickers,   high     Class chosen first from registered     Placed and routed timing at SS,
     the class choice and the counter update           flags, one two-level picker, winner    ``+test=limits`` (last credit or command
     inside misses 900 MHz at SS by 37 to 150          updates a cycle later with the         never wins twice), pipeline Murphi model
     ps.                                               previous winner masked, and no clock
                                                       gate on queue state.
R10  The estimate of 80 cells a queue cannot  medium   One picker, about 17,000 cells fewer.  Trial synthesis cell count by unit in
     hold the named structures, which need             The trial synthesis recounts by unit,  runs/
     about 129 a queue and 80,000 cells in             sets ``QUEUES`` and fixes the outline.
     all with four pickers.
R11  Staging bank inputs formed in A1 from    high     Bank, row and per-bank selects are     Placed and routed timing of the bank
     the winner, through the conflict compare          registered at the end of A1 and the    input paths in ``func``, ``capture`` and
     and the BIST muxes, miss setup by about           banks read at the end of A2. Latency   ``bist``
     77 ps with skew.                                  and FIFO room grow by one.
==== ======================================== ======== ====================================== ========================================

Clock insertion delay was noted but is not a fault. It is estimated at about
300 ps from the south-centre root to the far corners, against 350 ps. It is
measured at the first clock tree, and a trunk from the die centre is the
fallback.

2 Review of the extended plan
=============================

The plan was reviewed again with its pipelines worked out cycle by cycle. The
cases found, the decisions that fixed them and the runs that cover them are
given in the following table.

==== ======================================== ======== ====================================== ========================================
Id   Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ========================================
S1   Descriptor D1 of a queue is buffered for high     Stage S2 also sends a descriptor to    ``+test=order`` (buffered overtake)
     a bank conflict while D2 of the same              the buffer when the buffer holds an
     queue writes its bank directly and is             entry of its queue, and entries of one
     counted first, so the staged count                queue leave in slot order.
     covers slot 2 with slot 1 unwritten and
     a pick reads a stale descriptor.
S2   The tiled backgrounds repeat every 16    high     A March C- runs on every macro after   ``+test=bist`` (address faults)
     words, so an address fault joining words          the tiled passes, as fail steps 9 to
     that differ only in bits 4 to 7 reads             14.
     back the expected data and passes.
S3   A keep-alive sent outside the queue      high     A keep-alive is a pick of the          ``+test=keepalive`` (admin queue credit)
     accounting uses an SQ entry that no               controller's admin queue that takes a
     credit covers, so the admin queue can             credit and advances the tail, uses no
     overrun its depth and its entry indices           staged slot, and is alone in flight.
     drift from the controller's.
S4   With class counts a cycle old, a         medium   Per-class any and exactly-one flags    ``+test=wrr`` (half-rate urgent)
     half-rate urgent queue whose only                 from the previous pickable vector. A
     command was just taken still wins the             class whose only queue was the masked
     class choice, the search finds nothing,           previous winner is treated as empty,
     and half the pick slots are lost.                 and weight is charged only on a
                                                       winning pick.
S5   A queue disabled and enabled again while high     Busy status in ``Q_CTRL`` bit 8.       ``+test=regs`` (busy refusals)
     its command still waits in the output             Enable and context writes are refused
     FIFO gets full credits back, so when              with SLVERR while the queue is enabled
     that command leaves the outstanding               or busy.
     commands exceed the limit by one.
S6   ``rst_n`` alone clears a bridge response high     The bridge keeps presented responses,  ``+test=reset``
     already presented on ``clk_csr``, which           answers SLVERR to an access that the
     AXI4-Lite forbids, and leaves an                  core reset caught, and takes no
     accepted access unanswered.                       address while the core is in reset.
                                                       ``rst_csr_n`` alone drops responses
                                                       and the core finishes its access
                                                       unanswered.
==== ======================================== ======== ====================================== ========================================

3 Status of the covering runs
=============================

Every bench run named above passes at ``QUEUES`` = 384 and at 512. The S4
case of ``+test=wrr`` times every urgent dispatch from its own staging beat,
because with six staging banks more of the urgent queue's writes go through
the write buffer and its share of cycles depends on its own feed. The urgent
queue was never passed over (0 late of 261 timed dispatches at 384). The
placed timing run named for R9 misses: at detailed placement the worst slack
is -599 ps, in the arbiter's pick loop (class choice, search and winner
register), and -436 ps after the clock tree and repair. The second pass,
placed for less wire, misses by -1,198 ps at placement and -675.9 ps after
the tree, on the staging strobes into the arbiter's last-command flags and
on the same loop. The routed pass misses by -1,759.8 ps at SS in
``func``, ``capture`` and ``bist`` with extracted parasitics, again in the
pick loop (runs/routed_pass.rst). With buffer trees and setup repair in the
placement stage, and the arbiter changes that followed from the placed
paths (commits 0cb1efc and abe27e8), detailed placement misses by -190.6 ps
(runs/placed_trees.rst). With the pickable vector, the keep-alive admin
flags and the correction flag formed from next-state values (commit
15aeb5a), detailed placement reaches -36.1 ps in ``func``, ``capture`` and
``bist``, within the -56 ps set for the placed netlist (run nextstate-384a,
runs/placed_next_state.rst). The margin depends on placement: four
other netlists, with further changes in other units or in the arbiter's
keep-alive admission, placed 100 to 163 ps worse on the same arbiter
paths. The staging bank input paths of R11 meet by
44.8 ps in ``func`` and ``capture`` and by 282.4 ps in ``bist`` in that
run. With the floorplan and scan changes that followed the congestion
analysis (runs/congestion.rst), the same RTL places at -116.0 ps and
reaches -148.0 ps after the clock tree and repair, again in the pick loop
(run reorder-384a), but overflows global route by 114,313 edges. The
arbiter therefore went back to the state of commit abe27e8, which
overflows by 27,765 and places at -223.5 ps, -264.1 ps after the tree (run
revert-384a). Its worst path is the correction flag, whose slack moved by
about 160 ps between placements of netlists that differ elsewhere. With the
staging row's buses laid out along the bank pairs (commit addb85e, run
rowbus-384a) the netlist was routed in detail, and it misses by -887.3 ps at
SS in ``func``, ``capture`` and ``bist`` with extracted parasitics, in the
pick loop (runs/routed_rowbus.rst). Three clock trees built on that one
placement read -627.5, -678.6 and -925.6 ps at global route on the same
paths (runs/leaf_span.rst), so the loop's margin also moves with the
global route of nets beside it. Release 1.0 (commit 21415df), whose RTL
differs only in the keep-alive time flops, misses by -941.2 ps on the same
paths (runs/release.rst), and the same RTL with the port buffers at their
pins and slew repair on the global route by -812.9 ps, in the correction
flag (run pbgr-384a-route, runs/routed_pbgr.rst). With the output
registers' input gates also at the pins it misses by -824.7 ps, in the
pick loop itself (run cone-384b-route, runs/routed_cone.rst), and two
netlists that differ in one read decode of the dispatch store read -634.4
and -747.8 ps at global route. R9 stays open.

The bench's ``+test=limits`` also walks every queue through its last credit
and its last command in each of the four classes, and sends an urgent
queue's pair into the write buffer behind 0 to 6 older entries (R1, R8, R9).
It also takes every queue's last command while the only other pickable queue
of its class is disabled at the edge of that pick, so that the mask alone
keeps the queue from a second win (M3).

4 Mutants and arbiter terms
===========================

Two mutants of an earlier draw and one of a later draw survived the bench,
and two terms of the arbiter's correction flag could not be failed by the
arbiter unit bench. Each is given with its cover in the following table. M1,
M2, A1 and A2 were found on the arbiter of commit abe27e8, and M3 on the
current one, which keeps its cycle behaviour.

==== ======================================== ==================================================
Id   Case                                     Covered by
==== ======================================== ==================================================
M1   ``entry_same_bank`` stuck at 1 for       ``+test=order``. A model of the drain plan gives
     entries 5 and 6 (bit 46). An entry at    the edge that writes every descriptor, and each
     index 5 is not planned second behind     pick of an urgent queue is timed from it. One
     an older entry at index 6, so it         phase reproduces the case at six staging banks,
     drains one or two cycles late.           and its urgent pick is one cycle late.
M2   ``q_staged`` stuck at 1 in the           Equivalent. The arbiter decodes eligibility from
     left-zero term of a landing pick (bit    the state flops, so the term reaches only the
     1 of queue 288). A presented winner      last flag of a winner that lands its last command,
     that lands its last command while one    and that winner is masked already and requests
     more is staged keeps a clear last flag.  nothing. ``tests/formal/arb_last_term.sby`` proves
                                              the mask by k-induction at 64 and 128 queues. At
                                              384 the induction did not end in 50 minutes and
                                              abc pdr gave no verdict, so 384 is not proved.
                                              ``+test=limits`` still walks the pairs.
M3   ``last_plain`` stuck at 0 in the last    ``+test=limits``. A partner in the queue's class
     flag of a pick that is neither a         fills the output FIFO while ``dsp_tready`` is
     keep-alive nor an enable (queue 52). A   low and keeps four commands staged, and the
     winner that takes its last command or    queue gets one. The partner is disabled and
     credit while another queue of its class  ``dsp_tready`` rises a swept number of cycles
     is requested is not masked. When that    later. The partner is picked 4, 4, 4, 4, 3, 2, 1
     queue stops being pickable at the edge   and 0 times after the single command at offsets
     of the pick (a disable), the winner is   0 to 7, and at offset 7 the disable lands at the
     alone in its class and wins again, and   edge of the pick. Every queue is then tried at
     it dispatches a slot it does not hold.   that offset, and the mutant dispatches queue 52
                                              twice.
A1   Configuration load on a request of the   Proved unreachable. An enable reaches only a
     search, which the correction flag        disabled queue, and a request is always enabled.
     gathers with the last flags.             ``tests/formal/arb_cfg_term.sby`` proves it by
                                              k-induction at 64 and 384 queues. The correction
                                              flag now gathers the last flags without the term,
                                              which took its worst path off the register
                                              interface's data.
A2   Credit load on the only request when it  Arbiter unit bench, ``test_credit_on_repick``. A
     is also the presented winner. A load of  load of 2 leaves the last credit in flight, so the
     2 leaves its last credit in flight.      class is empty next and the medium queue is picked.
==== ======================================== ==================================================

The drain phase that reproduces M1 was found by a search over the drain plan,
and it is arranged for six staging banks, so it runs at 384 queues only.

5 Review of the keep-alive refusal
==================================

A keep-alive request used to stop the scanner until it was taken, so one
controller whose admin queue had no credit held back every other
controller's keep-alives. The request is now refused when its admin queue is
disabled or has no credit, and the scanner goes on. The change was reviewed
by a reviewer who had only the statement of work, the specification, the
interface and the proposed rules, and who worked the cases below cycle by
cycle. The findings and their outcome are given in the following table.

==== ======================================== ======== ====================================== ========================================
Id   Failing case                             Severity Fix or reason for none                 Covered by
==== ======================================== ======== ====================================== ========================================
K1   A credit of the admin queue returns in   high     The refusal is registered and          tests/unit/arb_tb.sv (credit landing
     the cycle in which the request is                 decided once, whatever ``pick_allow``  at the refusal edge),
     refused. If the arbiter acts again on             is. The request cannot win in the      ``+test=keepalive_refused``
     its registered copy of the request, the           cycle in which the refusal is
     withdrawn request wins, and a second              presented, and ``ka_req`` falls at
     keep-alive goes out.                              the end of that cycle.
K2   If the scanner resumed once a keep-alive high     The scanner still waits while a        ``+test=handshake`` (``ka_ready``
     reached A4, a second keep-alive could             keep-alive is in A1 to A4 or in the    random), ``+test=keepalive``
     reach A4 while ``ka_ready`` is low and            ``ka_`` register.
     the ``ka_`` register still full.
K3   The due rule gives no latency bound.     medium   None in the design. A due controller   ``+test=keepalive_refused``,
     With ``KA_PRESCALE`` 0 and all 64                 waits at most one scan loop, which is  ``+test=keepalive_scan`` (loop lengths)
     controllers due at an interval of 400             64 cycles plus the stall of each
     ticks, most keep-alives leave after               request and register access. Software
     their interval has passed.                        chooses intervals whose half is long
                                                       against that loop.
K4   The admin queue is the presented winner  low      None. A keep-alive takes no staged     ``+test=keepalive_class``
     on its last staged command. Which mask            command, so only the last-credit mask
     applies to the keep-alive?                        applies to it (specification section
                                                       4.2).
K5   A visit cancelled by a transmit lies in  low      The rewind makes every cancelled visit ``+test=keepalive_scan``
     the scanner's pipeline when a request is          again with fresh reads.
     raised. Is it made again?
K6   An admin queue without credit for 2^28   low      None. ``KA_TIME`` and ``KA_LAST`` are  Not covered (2^28 ticks is too long to
     ticks: the elapsed time wraps and the             28-bit, and the due rule works modulo  simulate)
     controller is no longer due.                      2^28, as for any controller idle that
                                                       long.
K7   ``KA_PRESCALE`` rewritten with its value low      None. Every write restarts the         ``+test=prescale_restart``
     more often than its period stops the              prescaler, as the interface defines.
     tick.
K8   Two controllers name one admin queue.    low      None. The interface requires the admin ``+test=keepalive``
     The second's keep-alives go to the                queue's ``Q_CTRLR`` to be the
     first controller and it never gets one.           controller that names it.
==== ======================================== ======== ====================================== ========================================
