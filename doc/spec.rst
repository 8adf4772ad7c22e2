.. ==========================================================================
.. spec.rst
.. Specification of the sqs block
.. ==========================================================================

==========================================
SQS submission queue scheduler
==========================================

1 Function
==========

The block ``sqs`` schedules NVMe-over-Fabrics submission queues for one network
port of a storage offload NIC. It stages up to four 128-bit command descriptors
for each of its queues, picks one queue a cycle by NVMe weighted round robin
with an urgent class, sends the picked descriptor to the capsule builder, and
returns credits from completion entries. A controller left idle past half its
keep-alive interval gets a keep-alive command on its admin queue. The block
dispatches one command and absorbs one completion per cycle, and never lets a
queue's outstanding commands exceed its depth.

It is built flat in ASAP7 at 900 MHz as one level named ``sqs``, with about
50,000 placed cells and 12 SRAM macros. The parameter ``QUEUES`` sets the
queue count. It is 512 as planned, and 384, 448 or 512 are accepted. The
trial synthesis sets it to the value nearest 50,000 placed cells, which is
384 (six staging banks and ten macros in all). A count
above 512 needs larger context and map macros and a new review. There are
``NB`` = ``QUEUES / 64`` staging banks, and ``QI`` = 9 internal queue index
bits. The ports and registers are given in the interface document.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has the three clocks listed in the following table. The SDC clock
names equal the port names.

=========== =============== ================================================
Clock       Period          Source
=========== =============== ================================================
``clk``     1.111 ns        Chip clock tree, 900 MHz
``clk_csr`` 2.222 ns        ``clk`` divided by two outside the block, in phase
``tck``     40 ns           Tester, 25 MHz, asynchronous to both
=========== =============== ================================================

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps.
``clk_csr`` is a generated clock of ``clk`` (divide by 2) defined on its own
port, so paths between the two are timed as synchronous and carry no
synchronizer. Its tree is balanced to the ``clk`` tree. The only crossings
between ``tck`` and ``clk`` are the BIST start and done bits and the TAP's
synchronized done returned into ``clk``, each through ``sqs_sync``, and the
test-mode nets, which are static while the core runs.

2.2 Modes
---------

There are four timing modes, each with its own SDC, as the following table
shows. The TAP mode register drives the test-mode nets, and the SDC holds them
by case analysis.

=========== ===================== ==========================================
Mode        ``clk``, ``clk_csr``  Held
=========== ===================== ==========================================
``func``    900 and 450 MHz       Scan enable 0, test mode functional
``shift``   both 100 MHz          Scan enable 1, test mode scan
``capture`` 900 and 450 MHz       Scan enable 0, test mode scan
``bist``    900 and 450 MHz       Scan enable 0, test mode BIST
=========== ===================== ==========================================

2.3 Resets
----------

All three resets are active low. ``rst_n`` and ``rst_csr_n`` are synchronous
to their clocks, because no ASAP7 scan flop has an asynchronous reset.
``trst_n`` is asynchronous to the TAP, as IEEE 1149.1 requires. The scope and
minimum length of each reset are given in the following table.

============= ============================================ ================
Reset         Scope                                        Minimum length
============= ============================================ ================
``rst_n``     All core logic, configuration registers too  16 ``clk``
``rst_csr_n`` The AXI4-Lite bridge                         4 ``clk_csr``
``trst_n``    The TAP, its registers and the test mode     2 ``tck``
============= ============================================ ================

The top registers ``rst_n`` in a pipeline of three flops that ``rst_n`` clears
directly, so the core reset is asserted at the first edge at which ``rst_n`` is
sampled low and takes effect in every core flop at the next edge. Only the
release passes through the pipeline, and the core leaves reset three cycles
after ``rst_n`` is sampled high. Every flop of the
core has a synchronous reset or none. Every clock gate in front of flops with
a reset is enabled while the core is in reset, so that those flops see a reset
edge (section 2.4). No port accepts a transfer while the logic behind it is in
reset. The readies ``stg_tready``, ``cpl_tready``, ``csr_awready``,
``csr_wready`` and ``csr_arready`` are low, and ``dsp_tvalid``, ``ka_valid``
and ``rf_valid`` are not driven, until the core reset pipeline has cleared.

``rst_n`` alone clears every queue, pipeline, counter and flop register of the
core. Descriptors in staging, commands in the dispatch pipeline and output
FIFO, and completions in flight are lost. Macro contents are kept. The BIST
engine returns to idle with done 0 and clears its status fields once the
TAP no longer shows done (section 7.2), and the TAP and test mode are not
affected. The bridge keeps ``csr_bvalid``, ``csr_rvalid`` and the data of any
response already presented. It accepts no address while the core is in reset.
An access accepted but not answered when the reset reaches the core is
answered SLVERR with read data 0. Such a write may have reached a macro, and
every flop register is reset anyway.

``rst_csr_n`` alone returns the bridge to idle and drops any response. An
access that the core is executing completes in the core and is not answered.
The core side samples the bridge reset within one ``clk_csr`` cycle and marks
the access as unanswered, and the bridge accepts no new address until the core
side is idle, so a late answer can never be taken for a new access. The
staging, dispatch and completion paths are not affected.

``trst_n`` alone puts the TAP in Test-Logic-Reset with IDCODE selected, and
clears the test mode and the BIST start bit. In functional mode nothing else
changes. If the core was in scan or BIST mode, it returns to functional mode
at once, a BIST run is abandoned, and the core needs ``rst_n`` before
functional use.

Each minimum length covers the clocks, pipelines and handshakes that its reset
must clear, with at least a factor of two in hand:

* ``rst_n``: one edge to clear the reset pipeline, one more to clear every
  flop and both stages of each synchronizer, and up to two ``clk_csr`` cycles
  (four ``clk`` cycles) for the bridge to see the core in reset and turn a
  pending access into SLVERR. That is 6 cycles against 16.
* ``rst_csr_n``: one ``clk_csr`` edge clears the bridge, and one more lets the
  core side see the reset and mark its access unanswered. That is 2 cycles
  against 4.
* ``trst_n``: the TAP flops clear at once, and the synchronizer of the BIST
  done bit, which has a synchronous reset, needs one ``tck`` edge. That is 1
  cycle against 2.

2.4 Clock gates
---------------

Registers that hold their value for many cycles are clocked through
``sqs_icg`` gates, one gate per entry, as the following table shows. No other flop of the core has a clock
gate, and the queue state in particular has none.

================ ===== ========================================================
Unit             Gates Flops behind each gate
================ ===== ========================================================
``sqs_stage``    8     One write buffer entry (queue, slot, bank, descriptor)
``sqs_dispatch`` 7     One output FIFO entry behind the ``dsp_`` register
``sqs_ka``       64    Admin entry of one controller (queue and valid)
Total            79
================ ===== ========================================================

The last transmit times of the controllers are loaded through an enable
instead. Their flops are placed by bit, next to the scanner's read, so the
flops of one controller lie too far apart for one gated leaf. The
keep-alive gates are also enabled while the core is in reset, so that
their flops see the synchronous reset. The write buffer and output FIFO
entries have no reset, and their gates open only to load an entry. The test
enable of every gate is the gated scan enable (section 7.1).

3 Units
=======

Each unit is one module in its own file, as the following table shows. SRAMs,
clock gates and synchronizers sit behind the wrappers ``sqs_sram_*``,
``sqs_icg`` and ``sqs_sync``, which are the only modules that instantiate kit
cells or macros.

================ ================ ===================================================
Module           Instance         Function
================ ================ ===================================================
``sqs_arb``      ``u_arb``        Per-queue state, class choice, round-robin picker
``sqs_stage``    ``u_stage``      Staging input, slot allocation, write buffer, banks
``sqs_dispatch`` ``u_dispatch``   Descriptor read, tail, controller map, output FIFO
``sqs_cpl``      ``u_cpl``        Completion input, head bank, credit return
``sqs_ka``       ``u_ka``         Ticks, intervals, last transmit times, requests
``sqs_csr``      ``u_csr``        AXI4-Lite bridge and configuration registers
``sqs_bist``     ``u_bist``       Memory BIST of all twelve macros
``sqs_tap``      ``u_tap``        IEEE 1149.1 TAP and its data registers
================ ================ ===================================================

4 Pipelines
===========

4.1 Queue state
---------------

The arbiter holds, in flops without a clock gate, each queue's enable, class
(0 urgent, 1 high, 2 medium, 3 low), head slot (2 bits), staged count (0 to 4)
and credits (8 bits, the commands that may still be sent before the queue is
full). A queue is eligible when it is enabled, its staged count is not 0 and
its credits are not 0. The state changes only by strobes, and every strobe
landing on one queue at one edge combines exactly:

* a pick takes one credit, and unless it is a keep-alive also one staged
  command and one head slot step,
* a completed staging write adds one staged command,
* a credit load sets the credits to the loaded value less one if a pick of the
  queue lands at the same edge,
* an enable sets enable, class, staged 0, head slot 0 and credits, and a
  disable clears the enable alone.

An enable never meets another strobe of its queue, because the queue is then
disabled and not busy, and completions of a disabled queue are dropped.

4.2 Pick loop (A0)
------------------

One pick is made per cycle in A0 and registered as a one-hot winner, which is
presented in A1. Its updates land at the edge ending A1. In A0 the previous
winner (the one presented in A1) is masked out of the search if it holds its
last credit, or, unless it is a keep-alive, its last staged command. The
pickable vector is the eligible vector less that mask. So a queue on its last
command or credit never wins twice, and the loop holds only the mask, the
search and the pointer update. No queue identifier is encoded inside the loop.

A0 registers no winner when ``pick_allow`` is low. Otherwise it chooses in
this order:

1. A pending keep-alive (section 4.6) wins if its admin queue is enabled, has
   a credit and is not masked, and no keep-alive winner is being presented.
   The arbiter registers ``ka_req`` and ``ka_qid`` and reads the admin queue's
   enable and credits from the state flops in the next cycle, so a keep-alive
   wins at the earliest in the second cycle of its request. ``ka_qid`` is
   fixed while ``ka_req`` is high. When that read finds the admin queue
   disabled or without a credit, and no keep-alive winner is being presented,
   the arbiter registers a refusal. ``ka_refuse`` is high for one cycle, in
   which the request cannot win, and the keep-alive unit then withdraws the
   request.
2. Otherwise the class is chosen (section 5) from per-class flags that are
   registered from the previous cycle's pickable vector. For each class the
   flags say whether any queue, and whether exactly one queue, was pickable.
   A class whose only pickable queue was the previous winner, and which the
   mask now removes, is treated as empty.
3. The round-robin picker searches the pickable vector, restricted to the
   chosen class, for the first queue after that class's previous winner,
   wrapping at ``QUEUES``. The search has two levels, ``QUEUES / 16`` groups
   of 16 queues, and gives a one-hot result.

Because the flags are a cycle old, the search can find no queue (for example
after a disable). Then no winner is registered and nothing is charged. A
class's weight and pointer change only when the class wins a pick.

4.3 Dispatch (A1 to A4)
-----------------------

The dispatch pipeline has four stages after the pick:

* A1 encodes the winner, looks up its head slot, and registers the per-bank
  read selects, the bank row ``{q mod 64, slot}``, and the tail bank and map
  addresses.
* At the edge ending A2 the staging bank, the tail bank and the controller map
  are read from those registers.
* A3 registers the descriptor through the bank mux, the tail lane and the
  controller from the map half.
* A4 writes the advanced tail ((tail + 1) mod (limit + 1)) to the tail bank
  lane and sends the controller to the keep-alive unit as a transmit. For a
  dispatch it issues the refill request and writes the output FIFO, and for a
  keep-alive it writes the ``ka_`` output register.

The tail of a later pick of the same queue is forwarded in A3 from the value
being written in A4, and otherwise from the write made at the edge before,
because a read on the edge of a write returns the old word. So picks of one
queue one and two cycles apart each take the tail left by the one before.

The output FIFO has eight entries, and its head is the ``dsp_`` port register,
which ``dsp_tready`` loads directly. The pipeline never stalls. ``pick_allow``
is a register in the dispatch unit. At every edge it is set only if the FIFO
entries free after that edge, not counting an entry that ``dsp_tready`` takes
at that edge, are at least the dispatch picks in A1 to A3, plus
one for a winner that the current ``pick_allow`` may register, plus one for
the pick it allows (section 8.1). It is also cleared for one cycle for each
pick bubble asked for by a register access. So ``dsp_tready`` low stalls the
picks and nothing else.

Only one keep-alive is in flight, and it has its own output register, so it
needs no FIFO room.

4.4 Staging (S0 to S2)
----------------------

S0 is the cycle in which the port register holds the descriptor. S1 checks
the queue and allocates its slot. A
descriptor whose queue is absent or disabled, or has four descriptors staged
or pending, is dropped and counted. Pending descriptors are those of the same
queue in S2 or in the write buffer. Otherwise the slot is
(head slot + staged + pending) mod 4, the bank is (q div 64 + slot) mod
``NB`` and the row is ``{q mod 64, slot}``. S1 uses the queue state read in
S0 and corrected for staging writes only, so a pick landing at the edge ending
S0 is not seen. Such a pick does not change the slot, because it moves the
head slot up and the staged count down by one. A descriptor sent beyond the
fetch engine's slots can then be dropped although the pick frees a slot. A
fetch engine that sends only for slots it owns never meets this.

S2 writes its bank at the edge ending S2, or sends the descriptor to the
write buffer when its bank is read by dispatch in A2 or when the buffer
already holds an entry of the same queue. The buffer has eight entries.
Drains are planned a cycle ahead. Each cycle the oldest entry that is not
being tried, and the oldest of the rest whose bank differs from it, are planned
for the next cycle, both taken among the entries that the queue order below
allows. A planned entry is written unless dispatch reads its bank in A2
or S2 writes it. One that loses its bank is tried again two cycles later
at the earliest, so the two oldest stuck entries are tried in turn. An entry
is planned only when every older entry of its queue has left the buffer or is
planned together with it. The drain order, the data and the cycle in which a
buffered entry leaves all follow from this plan. A
descriptor counts as staged at the edge that writes it, so the staged count
only ever covers a gap-free run of slots from the head slot, and a pick reads
only written slots.

``stg_tready`` is a register. It is set for the next cycle only when at least
four buffer entries are free after the edge (section 8.2).

4.5 Completions (C0 to C4)
--------------------------

The completion pipeline has these stages:

* C0 is the cycle in which the port register holds the entry. It takes the SQ
  id (DW2 bits 31:16) and head (DW2 bits 15:0) and reads the head bank at the
  edge ending C0.
* C1 selects the lane (limit and last head), computes the size
  (limit + 1) and the advance ((head - last head) mod size), and takes the
  queue's enable and credits, which were read from the arbiter in C0.
* C2 checks the completion and either drops it or registers its credit load
  and its head bank write.
* C3 presents the credit load to the arbiter from flops (``crd_valid``,
  ``crd_qid``, ``crd_value``). The credits load in the arbiter and the head is
  written into the head bank lane at the edge ending C3.
* C4 is the first cycle in which the returned credits are in the queue state.

The last head is forwarded in C1 from the completion checked in C2, from the
write held in C3, and otherwise from the write made at the edge before. So
completions of one queue one and two cycles apart each see the head left by
the one before.

Completions of one queue must reach the block in the order in which the
controller posted them. A completion that is sent again with the last head is
harmless (its advance is 0). An older completion whose head falls inside the
outstanding window cannot be told from a new one, and would return credits
for entries that the controller has not fetched. The credit protocol model
shows this case, so ordering is a requirement on the receive path.

C2 applies the completion checks of the interface document (section 5,
Completions) with the credits after every earlier edge. The values read in
C0 are corrected in C0 to C2 for the credit loads and picks of the same
queue that land in the meantime. A disable is not corrected for. A
completion that is in C0 to C2 when its queue is disabled is checked against
the enable read in C0, so it can still be accepted and load credits into the
disabled queue. The queue cannot be picked while it is disabled, and the
enable that follows loads the credits from the limit, taking precedence over
a credit load at the same edge. A credit load
presented in C2 lands at the edge ending C2 and replaces the credits, so
completions of one queue in consecutive cycles each see the credits left by
the one before. The outstanding count is limit - credits. Picks that land at
the edges ending C2 and C3 are not counted, because their commands are still
inside the block and no genuine completion can report them, so a completion
whose advance needs such a pick is dropped. An accepted completion registers
``crd_value`` = (credits + advance - p) mod 256, where p is 1 if a pick of the
queue lands at the edge ending C2. The arbiter loads it at the edge ending C3
and subtracts 1 if a pick of the queue lands at the same edge, which restores
the true count. The credits are then in the queue state from C4, within the
six cycles allowed (section 8.3).

``cpl_tready`` is a register, high whenever the core is out of reset, except
for the one-cycle head bank bubble of section 4.7.

4.6 Keep-alive
--------------

A prescaler gives the tick of ``KA_PRESCALE``, and a 28-bit counter of ticks
gives the time (``KA_TIME``). The last transmit time of each of the 64
controllers is a 28-bit flop register, set to the time at each A4 transmit to
it.
Dispatches and keep-alives both pass A4 one per cycle, so two updates never
meet.

A scanner visits one controller a cycle, in order. It reads the controller's
interval from the interval macro, and five stages later applies the due rule
of the interface document (section 7.2, Controller registers). A due
controller whose admin entry is valid raises ``ka_req`` with its admin queue
on ``ka_qid``. The visits of the controllers behind it, already in the
scanner's pipeline, are cancelled, and no visit starts while the request is
held. The request ends with ``ka_ack`` or ``ka_refuse`` (section 4.2), and the
scan then goes on from the controller after the one that raised it. So a
waiting request delays the other controllers only while it waits, and a
refused controller is due again at its next visit, a scan loop later. A
refused request sends nothing and takes no credit. After ``ka_ack`` the scanner
also waits while the keep-alive is busy (in A1 to A4 or in the ``ka_``
register) and until its transmit has set the last transmit time.

A visit is cancelled when its controller transmits, or when its controller's
interval or admin entry is written, while the visit is in the pipeline,
because what it read is then stale. Visits of other controllers are not
affected. A register access to the interval macro takes its port for one
cycle, in which the scanner neither starts a visit nor advances.

The keep-alive is an admin command. It is taken in A0 ahead of every class as
a pick of the admin queue that needs and takes a credit and advances the tail,
but uses no staged slot and leaves the head slot unchanged. ``ka_ack`` pulses
in the cycle its winner is presented. It leaves on ``ka_`` with the admin
queue, its SQ entry index and the controller mapped to the admin queue, and it
counts as outstanding like any command. A keep-alive can follow a dispatch to
the same controller by a few cycles, because the due check may run before
that dispatch reaches A4.

4.7 Configuration
-----------------

The AXI4-Lite bridge on ``clk_csr`` passes one access at a time to the core
side on ``clk`` by a request that it holds until the core answers. Accesses
that reach a macro or the keep-alive scanner take port cycles in which the
functional path yields:

* Tail bank (``Q_TAIL``, and the limit read of an enable). The dispatch unit
  clears ``pick_allow`` for one cycle. The read uses the bubble's A2 slot and
  a write its A4 slot.
* Head bank (``Q_HEAD``). ``cpl_tready`` falls for one cycle, asked for a cycle
  ahead. The read uses the bubble's C0 slot. A write is registered in the
  bubble's C2 slot and reaches the macro at the edge ending C3, as a
  completion's head write does.
* Controller map (``Q_CTRLR``). A read takes one pick bubble. The map has no
  write mask, so a write reads the word in one bubble and writes the merged
  word in a second, which keeps the word neighbour's controller.
* Keep-alive unit (``KA_INTERVAL``, and reads of ``KA_ADMIN`` and
  ``KA_LAST``). The scanner yields one cycle, in which it reads the addressed
  controller's interval from the macro, and its admin entry and last transmit
  time through its own line select.

Context and controller entries of a queue are written only while the queue is
disabled and not busy (``Q_CTRL`` bit 8). The busy bit is the OR of the
staging probe (S1, S2 and the write buffer) and the dispatch probe (A1 to A4,
the output FIFO and the ``ka_`` register), which look up one queue at a time.
Once a queue is disabled its busy bit can only fall, so a write checked as not
busy stays safe until it lands. At enable, credits are loaded from the limit
and the fetch engine owns all four slots of the queue, so refill requests
report only slots freed by dispatch.

5 Arbitration
=============

The urgent class has strict priority. Whenever it is not empty it is chosen,
and its picks change no weighted round robin state.

The high, medium and low classes share the remaining picks by weighted round
robin with an arbitration burst of one. Each of them has a count of the picks
left in the current round, loaded with its weight + 1, and a rotating class
pointer gives the class to try first. When urgent is empty, the ready classes
are those that are not empty and have a count above 0. If no class is ready
but one is not empty, a new round starts and every count is reloaded with
weight + 1 before the choice. The first ready class in the order pointer,
pointer + 1, pointer + 2 (high, medium, low, modulo 3) is chosen. When the
pick wins, the class's count falls by one and the pointer moves to the class
after it. A pick that finds no queue changes nothing, not even the reload. A
weight written to ``WRR_WEIGHT`` applies from the next reload. After reset
every count is 1 and the pointer is at high.

Within each class, the picker takes the first pickable queue of the class
after the class's previous winner, wrapping at ``QUEUES``. After reset each
class starts at queue 0.

As an example, with weights 3, 1 and 0 and every class always pickable, one
round picks high, medium, low, high, medium, high, high.

6 Memories
==========

The twelve macros are the kit's FakeRAM views, whose timing is typical only,
so timing figures through them are estimates. Their roles and maps are given
in the following table.

===================== ===== ====================== ==================================================
Role                  Id    Macro                  Map
===================== ===== ====================== ==================================================
Staging banks         0-7   ``fakeram_256x128``    Bank (q div 64 + slot) mod ``NB``, row ``{q mod 64, slot}``
Tail bank             8     ``fakeregfile_128x64`` Word q[8:2], lane q[1:0] of 16 bits (limit [15:8], tail [7:0])
Head bank             9     ``fakeregfile_128x64`` Word q[8:2], lane q[1:0] of 16 bits (limit [15:8], head [7:0])
Controller map        10    ``fakeram7_256x32``    Word q[8:1], half q[0] of 16 bits (controller [5:0], rest 0)
Keep-alive intervals  11    ``fakeram7_64x28``     One word per controller, interval in ticks
===================== ===== ====================== ==================================================

The staging banks are single port, one per 64 queues (ids ``NB`` to 7 do not
exist at 384 or 448 queues). The rotated bank map puts the four slots of a
queue in four different banks, so a staging write and a dispatch read of one
queue never need one bank at once. The tail and head banks have one read and
one write port, and a read on the edge of a write to the same word returns the
old word. Their lane writes use the bit mask, so neighbours in a word are
never touched. Dispatch owns the tail bank and completions own the head bank,
so the two paths never share a macro port. The map and interval macros are
single port. A context bank holds 8,192 bits, which is why 512 queues is the
ceiling. The shipped models of ``fakeregfile_128x64`` and ``fakeram7_64x28``
are not usable, so the project writes its own simulation models.

7 Test
======

7.1 Scan
--------

Every flop outside the TAP is a scan flop (``SDFHx*``, whose only output is
inverted) with a synchronous reset. The TAP flops are left out of the chains,
because they hold the test mode during shift and capture. Sixteen chains are
stitched in placement order after global placement, with lengths differing by
at most one flop. Once the clock trees are built, the flops of each chain are
reordered so that neighbours share a clock leaf where they can, and where the
leaf changes the data passes from the later-clocked flop to the earlier one.
The reordering keeps each chain's flops, ends and lockup latches. A lockup
latch (``DLLx1``) is inserted wherever a chain passes from one clock to
another. The 79 clock gates of section 2.4 are
``ICGx1`` cells behind ``sqs_icg`` in the netlist, and the flow makes them
``ICGx4`` SLVT cells before the clock tree is built. Their test enable is the gated scan
enable, so every gated flop takes each shift edge, and in ``capture`` the
gates follow their functional enables.

Scan enable reaches the flops only while the TAP selects scan mode
(``scan_en & (test_mode == 1)``), and the stitcher ends each chain in an AND
gate with the scan-mode net, so ``scan_out`` is 0 in ``func`` and ``bist``.
The scan ports are held to 40% of the 900 MHz period in ``capture``, so each
chain starts and ends at flops next to its scan pins.

7.2 Memory BIST
---------------

The BIST engine tests all twelve macros in parallel at 900 MHz over one
broadcast bus (read and write strobes, an 8-bit word address and a background
pair ``bist_bg``). Bit b of a written or expected word is ``bist_bg[b mod 2]``.
A wrapper ignores addresses beyond its depth. It compares each read and
returns a registered fail two cycles after the read strobe. While test mode
is BIST the wrappers take the BIST port and functional accesses are ignored.

The run first makes eight tiled passes, after the tiled test of "Fault Models
and Tests for a 2-Bit-per-Cell MLDRAM" (section "Testing the unmodified
MLDRAM", Table 2 "Data tiles"). Each pass writes addresses 0 to 255 in
ascending order and then reads and checks them in the same order. In passes 1
to 4, bit b of word a takes the high bit of the value of tile p at column
b mod 2 and row a mod 16. In passes 5 to 8 it takes the low bit of tile p - 4.
The tile values, typed in from that table (values 0 to 3, one digit per row,
row 0 first), are given in the following table.

==== ====================== ======================
Tile Column 0 (even bits)   Column 1 (odd bits)
==== ====================== ======================
1    0321 2103 3210 1032    3012 3012 3012 3012
2    2103 3210 1032 0321    0123 0123 0123 0123
3    3210 1032 0321 2103    1230 1230 1230 1230
4    1032 0321 2103 3210    2301 2301 2301 2301
==== ====================== ======================

Over the eight passes every pair of adjacent words and every pair of adjacent
bits of every macro holds 00, 01, 10 and 11. A mapping of each tile value to a
bit pair over four passes would leave 14,304 of the 32,640 adjacent word pairs
of a staging bank short.

The tiles repeat every 16 words, so an address fault joining words that differ
only in bits 4 to 7 would pass them. A March C- therefore follows on every
macro: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with 0
all zeros and 1 all ones (``bist_bg`` 00 and 11), up from address 0 to 255 and
down from 255 to 0. The tiled passes take 8 x 512 = 4,096 cycles and the March
2,560, so a run takes about 6,700 cycles, within the 20,000 required.

A run starts at a rising edge of the synchronized start bit while test mode is
BIST, and always runs to its end. A rising edge during a run is ignored. The
first failure is held: its macro id (the lowest id if several fail in one
cycle), its word address and its step (passes 1 to 8, March elements 9 to 14).
Done is set at the end and stays set until the next start or ``rst_n``.
Leaving BIST mode abandons a run with done 0.

A start or ``rst_n`` clears done at once, but the other fields are cleared
only when the TAP's synchronized done, returned into ``clk``, reads 0. That
synchronizer resets to 1, and after a start its two samples taken before done
fell are skipped. A start that finds a result held or being cleared begins its
run after the clear, at most three ``tck`` cycles (108 ``clk`` cycles) later,
which leaves the report well within 20,000 cycles. A core reset in BIST mode
with the start bit at 1 starts a new run once the core has left reset and the
fields are cleared.

7.3 Test access port
--------------------

The TAP has a 4-bit instruction register with ``IDCODE`` (after reset),
``BYPASS``, ``MODE``, ``BIST_CTRL`` and ``BIST_STATUS``. The instruction, the
mode register and the start bit are updated on the falling edge of ``tck``, as
IEEE 1149.1 requires. The mode register drives the test-mode nets directly.
Mode 3 is stored there as 0, so no functional mode ever holds two set bits,
and a separate flop that drives nothing else gives its read-back. The start
bit crosses into ``clk`` through ``sqs_sync`` in the top. The done bit crosses
into ``tck`` through ``sqs_sync`` in the TAP, and the synchronized done returns
into ``clk`` through ``sqs_sync`` in the BIST engine. The other status fields
are captured without a synchronizer. They read 0 until two successive
synchronized samples of done are 1, and they never change while the TAP can
capture them (section 7.2). The second sample covers a done that falls while
its first sample is still in the synchronizer, which can then still reach the
synchronized done after the core has read it at 0. The 19-bit status register
has its top bit spare.

8 Sizes and margins
===================

8.1 Output FIFO and pick_allow
------------------------------

A pick that ``pick_allow`` permits at one edge is registered at the next, and
reaches the FIFO four edges later, so ``pick_allow`` must count every pick
that may still arrive. At the edge ending cycle t, these are the dispatch
picks in A1 to A3 (at most 3), a winner registered at that edge if
``pick_allow`` was set (1), and the pick that the new value allows (1). The
FIFO therefore needs 5 free entries after the edge. The entry that
``dsp_tready`` takes at the edge is not counted, which keeps ``dsp_tready`` off
the ``pick_allow`` path, so with ``dsp_tready`` high two entries count as in
use after every edge and 7 entries keep the full rate. Eight entries are used,
which also ride out one cycle of ``dsp_tready`` low without a lost pick. A
longer stall costs one pick for each further cycle, and ``dsp_tvalid`` stays
high in every cycle after it, so no dispatch cycle is lost beyond the stall
itself. Keep-alive picks are counted as dispatch picks while they
are not yet known, which costs nothing, because there is only one in flight.

8.2 Write buffer and stg_tready
-------------------------------

Once ``stg_tready`` is set for a cycle, four descriptors can reach the write
buffer before a later edge can stop them. These are the descriptors in S2, S1
and S0 after the edge, and the beat that the set ready lets in. So
``stg_tready`` is set for the next cycle only when at least four entries are
free after the edge. A four-entry buffer would then drop ``stg_tready`` at
every bank conflict, about one write in ``NB``, and stage only about 890
descriptors per 1000 cycles. With eight
entries, four conflicts can wait before ``stg_tready`` falls, and two entries
leave per cycle to free banks, so the buffer empties faster than conflicts
arrive. ``stg_tready`` falls only when dispatch reads hold the banks of many
arriving descriptors for many cycles.

8.3 Credit latency
------------------

A completion's credits load at the edge ending C3 and are in the queue state
from C4, four cycles after the input register is loaded (C0), against the six
allowed. C0 to C2 read the head bank, form the advance and make the check. The
credit load is then registered, so that it leaves the completion unit from
flops in C3 and the check and the arbiter's decode of ``crd_qid`` to every
queue fall in separate cycles. The class flags are a cycle old (section 4.2),
so a queue whose class had no other pickable queue can win from C5, which
still leaves one cycle in hand.

8.4 Loop and macro paths
------------------------

Each loop and macro path is budgeted with the clock to output of an
``SDFHx1`` at SS (about 100 ps), setup (about 40 ps), the 3% setup
uncertainty (33 ps), an 80 ps skew allowance and wire at 0.45 ps/um
repeated, at about 45 ps a gate level. The following table gives the
budgets.

======================================= ========== ===============================================
Path                                    Budget     Content
======================================= ========== ===============================================
Pick loop (mask, search, pointer)       0.85 ns    About 18 gate levels between flops
Macro output to register (bank mux)     0.70 ns    After 240 ps access (218 ps derated 10%), about 230 um of wire
Register to macro input                 0.85 ns    Bank, row and selects registered in A1, a few mux levels
======================================= ========== ===============================================

Four class pickers, the class choice and the counter update inside the loop
came to 1.04 to 1.19 ns, which is why the class is chosen first from
registered flags and the winner's updates land a cycle later. Forming the
staging bank inputs from the winner in the same cycle came to 1.15 ns, which
is why they are registered at the end of A1. Insertion delay is the tightest
clock budget. About 300 ps is estimated from the south-centre root to the far
corners against 350 ps.

8.5 IR drop
-----------

Static IR drop is limited to 3% per rail at 1.25 times full-rate power with
every queue eligible. The drop of a resistive grid scales with its current,
so the limit is 3% / 1.25 = 2.4% at the workload's own full-rate power. The
macros are taken at 2.0 mW for each staging bank and 0.8 mW for each smaller
macro (19.2 mW at 512 queues), at SS. The block is one flat level, so the
whole limit applies to its grid from the bumps.

8.6 Cell estimate
-----------------

The cells are estimated by structure in the following table. The trial
synthesis recounts them by unit, sets ``QUEUES`` and fixes the outline.

============ ===============================================================
Cells at 512 Structure
============ ===============================================================
39,000       Per queue about 76: about 20 flops, the counters, the picker
             slice, the reads of per-queue state and the strobe decoders
12,000       Last transmit times, pipelines, write buffer, output FIFO, BIST
             muxes, TAP and CSR
51,000       Total, about 100 a queue
============ ===============================================================

9 Floorplan and clocking
========================

The outline is a 3:2 landscape rectangle sized for 52% utilization at
floorplan, macros included. With about 9,500 um2 of cells and 12,240 um2 of
macros the core would be about 250 by 167 um. The following table gives the
estimate and the trial synthesis. The outline was fixed at RTL freeze, a die
of 268.812 by 180.630 um and a core of 264.492 by 176.310 um, and stays fixed
while later changes add cells.

=========================== ====================== ===============================
Quantity                    Estimate               Trial synthesis
=========================== ====================== ===============================
``QUEUES``                  512                    384
Cell area                   9,500 um2              14,970 um2
Core width by height        250 by 167 um          272.16 by 181.44 um
=========================== ====================== ===============================

The staging banks (16.7 by 84 um, pins on one side on M4) stand in one row
flush with the south edge, bank 0 at the west. They form pairs, the west macro
of each pair mirrored, so each pair faces a shared pin channel, and the gaps
between pairs carry the routes of the south pins. The staging input and write
buffer sit at the west end of the row, and the read mux funnels east to the
dispatch FIFO at the east edge. The arbiter fills the band above the row. The
completion input sits at the north. The head bank stands in the north-east
corner, so that it does not block the arbiter band's horizontal routes, and
the tail bank, controller map and interval macro stand at the east, facing
the dispatch pipeline. CSR, BIST and TAP sit above the centre gaps. Every
port register stands at its pin, with the buffers between them and, for an
output, the gates that feed only its data input. Every other port buffer
stands at its pin as well, the scan outputs' buffers after their scan-mode
gates among them.

The pins follow the interface: staging and refill on the west edge, dispatch
and keep-alive on the east, completions on the north, and AXI4-Lite, TAP,
scan, clocks and resets on the south. The grid uses M1 and M2 rails, M5 and M6
straps, and M8 and M9 for the bump mesh. Signals route on M2 to M7, within
the specification's M1 to M7, because M1 holds the cell pins and rails. Bumps sit
on a 50 um pitch with VDD and VSS alternating and feed the grid as source
points on M9. SLVT is held to 35% of cells.

The clock root is at the south centre. The tree is built with strong buffers
on M5 and M6, with the macro clock pins on the register tree, so that
insertion delay stays within 350 ps and skew within 80 ps on ``clk`` and
``clk_csr``. The insertion delay is measured at the first tree, and a trunk
from the die centre is the fallback if it is over.

10 Verification
===============

The reference model in the testbench follows this specification and the
interface document. The self-checking testbench ``tb/sqs_tb.sv`` (top
``sqs_tb``) is written from them by a different author than the RTL. Each run
is selected by a plusarg, which may list several tests that run one after
the other with a reset between them. Each run has a watchdog and prints
``BENCH PASS`` as its last line only if every check passed (``BENCH FAIL``
otherwise). The runs are listed in the following table. Together they take
about 40 s.

============================================= ===============================================================
Run                                           Checks
============================================= ===============================================================
``+test=workload``                            Every queue eligible, a descriptor and a completion offered every
                                              cycle. Prints ``FIGURE dispatch_per_kcycle N`` and
                                              ``FIGURE completion_per_kcycle N`` over a steady window, both
                                              at least 1000. Also gives the activity for power.
``+test=reset,mode_functional,ka_time_reset`` Each reset alone in mid-traffic at its minimum length, all
                                              together, from a random start, in each cycle of a bridge to core
                                              transfer, and an access in the first cycle after each reset
                                              ends (section 2.3). Then traffic in mode 3 through ``trst_n``
                                              pulses and Test-Logic-Reset. Last, ``KA_TIME`` read for 2,000
                                              cycles after both resets and after ``rst_n`` alone, against the
                                              reset value of ``KA_PRESCALE``.
``+test=limits``                              Full, disabled and absent queues, bad ids, stale and over-advanced
                                              heads, sizes 2 and 256, a last credit or command never winning
                                              twice, credits counting within 6 cycles, every queue alone in
                                              each of the four classes through its last credit and its last
                                              command, a buffered pair of an urgent queue behind 0 to 6
                                              write buffer entries, every queue paired in one class with
                                              the queue picked as its last command lands, and every queue
                                              taking its last command while the only other pickable queue
                                              of its class is disabled at the edge of that pick.
``+test=wrr,keepalive_class``                 Weights and urgent priority against the model, and a half-rate
                                              urgent queue (section 4.2). Then the pick after a keep-alive
                                              winner on its last credit, which finds its class empty.
``+test=keepalive``                           Keep-alive past half the interval, refresh by dispatch,
                                              ``ka_ready`` low, and the admin queue credit. Then other
                                              controllers served while one admin queue has no credit, scan
                                              loop lengths with always-due controllers and with
                                              ``KA_INTERVAL`` and ``KA_ADMIN`` writes at every phase, and
                                              the prescaler restart on a write of the same value and of 0.
                                              Last, a keep-alive of an admin queue in every group that
                                              holds three staged commands, which must then leave unchanged
                                              from their own slots with the next SQ entries, the keep-alive
                                              taking one credit and one entry.
``+test=tap,tap_update``                      TAP instructions, IDCODE, BYPASS, MODE, ``trst_n`` and TMS reset.
                                              Then the BIST start and mode change timed from the falling
                                              ``tck`` edge in Update-DR.
``+test=bist,bist_status_reset``              BIST through the TAP on all 12 macros, clean and with injected
                                              cell and address faults. Then ``rst_n`` at offsets around a
                                              Capture-DR of a held failure, which reads either the failure
                                              or all zeros.
``+test=order,stage_ready``                   Back-to-back descriptors of one queue at gaps 0 to 4, the
                                              buffered overtake, and long staging and read collisions. The
                                              edge that writes each descriptor is modelled from the drain
                                              plan, and every pick of an urgent queue is timed from it, in
                                              collisions and behind an older entry at a higher buffer index.
                                              Then ``stg_tready`` against the modelled free entries in every
                                              cycle of staging into one bank group under dispatch reads.
``+test=forward``                             Completions of one queue 1, 2 and 3 cycles apart, and
                                              alternating picks of two queues, with outstanding commands never
                                              above the limit.
``+test=handshake``                           ``dsp_tready`` and ``ka_ready`` random every cycle, with no loss
                                              and no duplicate.
``+test=regs``                                Head bank writes under full-rate completions with the response
                                              bound, the map word neighbour, busy refusals, and the register
                                              rules.
``+test=random +seed=1``                      Mixed random traffic against the model.
============================================= ===============================================================

The unit testbenches in ``tests/unit`` drive one module each. Among their
checks, ``tap_tb.sv`` times every update of the instruction, the mode and the
start bit from the falling ``tck`` edge and holds the stored mode bits away
from 3, ``ka_tb.sv`` checks each keep-alive request against the due rule, its
refusal and the scanner's rewind, and ``arb_tb.sv`` checks the refusal timing
and the class correction after a keep-alive winner.

The credit protocol and the pipeline that reads and writes it are
model-checked in Murphi (``make model``, outside CI), at two queues and the
smallest depth at which picks and completions collide. The message model
covers picks, dispatch, completions and credit returns, and treats an
unexpected message as an error. The pipeline model holds, cycle by cycle, the
staging allocation and write buffer order, the one-cycle winner mask, the tail
and head forwarding and the register-access bubbles exactly as stated in
section 4, and nothing more. Both check that no slot is owned twice, that the
dispatched data and order per queue are right, that the outstanding commands
never exceed the limit, and that nothing deadlocks. They leave out the
descriptor contents, the class choice beyond one class, the controller map,
the keep-alive timer and the AXI4-Lite bridge.

The project's own scripts cover what the sign-off command does not:
``scripts/check_bist_backgrounds.py`` enumerates the BIST backgrounds of every
macro shape and fails on a missing value pair, ``scripts/check_queue_counts.sh``
elaborates the RTL and runs a short test at 384, 448 and 512 queues, and
further scripts run a scan shift through every chain, a short four-state
simulation in which no control output is unknown after reset, and measure
insertion delay, skew, utilization and the floorplan and scan targets of the
placed design.
