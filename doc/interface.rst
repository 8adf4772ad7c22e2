.. ==========================================================================
.. interface.rst
.. Ports, registers and port behaviour of sqs
.. ==========================================================================

=====================
SQS block interface
=====================

1 Design
========

The block ``sqs`` takes command descriptors from the fetch engine on the west
edge, sends picked commands and keep-alive requests to the capsule builder on
the east edge, and takes completion entries from the receive path on the north
edge. Configuration and status use an AXI4-Lite slave on the south edge, next
to the IEEE 1149.1 TAP and the scan ports. This document gives what is seen at
the ports and registers. The specification gives the pipelines behind them.

The block is built with ``QUEUES`` = 384, and figures below are given for 512. The accepted values of ``QUEUES`` are
384, 448 and 512, and the number of staging banks ``NB`` is ``QUEUES / 64``.
Every queue identifier on a port is 10 bits wide, and a value of ``QUEUES`` or
more names an absent queue.

2 Ports
=======

Every port is listed in the table below. Every data port is registered next to
its pin. The ready inputs ``dsp_tready`` and ``ka_ready`` drive the load enable
of their output register directly, and the ready outputs ``stg_tready`` and
``cpl_tready`` are registered. Every valid and ready output is low while the
logic behind it is in reset.

=============== ===== ===== ========= ====== ==============================================
Name            Dir   Width Clock     Edge   Description
=============== ===== ===== ========= ====== ==============================================
``clk``         in    1     (own)     south  Core clock, 900 MHz
``clk_csr``     in    1     (own)     south  Register clock, ``clk`` divided by two, in phase
``tck``         in    1     (own)     south  TAP clock, 25 MHz, asynchronous
``rst_n``       in    1     clk       south  Core reset, active low, synchronous
``rst_csr_n``   in    1     clk_csr   south  AXI4-Lite bridge reset, active low, synchronous
``trst_n``      in    1     async     south  TAP reset, active low, asynchronous
``tms``         in    1     tck       south  TAP mode select
``tdi``         in    1     tck       south  TAP data in
``tdo``         out   1     tck fall  south  TAP data out, changes on the falling edge
``stg_tvalid``  in    1     clk       west   Staging descriptor valid
``stg_tready``  out   1     clk       west   Staging ready (registered)
``stg_tdata``   in    128   clk       west   Command descriptor
``stg_tuser``   in    10    clk       west   Queue of the descriptor
``rf_valid``    out   1     clk       west   Refill request, one per staging slot freed by a dispatch
``rf_qid``      out   10    clk       west   Queue of the refill request
``dsp_tvalid``  out   1     clk       east   Dispatch valid
``dsp_tready``  in    1     clk       east   Dispatch ready
``dsp_tdata``   out   128   clk       east   Command descriptor as staged
``dsp_tuser``   out   26    clk       east   Queue, controller, slot and SQ entry (section 4)
``ka_valid``    out   1     clk       east   Keep-alive request valid
``ka_ready``    in    1     clk       east   Keep-alive request ready
``ka_ctrl``     out   6     clk       east   Controller of the keep-alive
``ka_qid``      out   10    clk       east   Admin queue that carries the keep-alive
``ka_tail``     out   8     clk       east   SQ entry index of the keep-alive (tail before advance)
``cpl_tvalid``  in    1     clk       north  Completion valid
``cpl_tready``  out   1     clk       north  Completion ready (registered)
``cpl_tdata``   in    128   clk       north  NVMe completion entry
``csr_awvalid`` in    1     clk_csr   south  Write address valid
``csr_awready`` out   1     clk_csr   south  Write address ready
``csr_awaddr``  in    16    clk_csr   south  Write byte address
``csr_wvalid``  in    1     clk_csr   south  Write data valid
``csr_wready``  out   1     clk_csr   south  Write data ready
``csr_wdata``   in    32    clk_csr   south  Write data
``csr_wstrb``   in    4     clk_csr   south  Write byte strobes
``csr_bvalid``  out   1     clk_csr   south  Write response valid
``csr_bready``  in    1     clk_csr   south  Write response ready
``csr_bresp``   out   2     clk_csr   south  Write response (00 OKAY, 10 SLVERR)
``csr_arvalid`` in    1     clk_csr   south  Read address valid
``csr_arready`` out   1     clk_csr   south  Read address ready
``csr_araddr``  in    16    clk_csr   south  Read byte address
``csr_rvalid``  out   1     clk_csr   south  Read data valid
``csr_rready``  in    1     clk_csr   south  Read data ready
``csr_rdata``   out   32    clk_csr   south  Read data
``csr_rresp``   out   2     clk_csr   south  Read response (00 OKAY, 10 SLVERR)
``scan_en``     in    1     clk       south  Scan enable, effective only in scan mode
``scan_in``     in    16    clk       south  Scan chain inputs
``scan_out``    out   16    clk       south  Scan chain outputs, 0 outside scan mode
=============== ===== ===== ========= ====== ==============================================

The AXI4-Stream ports follow the usual rules. A beat transfers at a rising
``clk`` edge with valid and ready both high, and a master holds valid and its
data stable until the beat transfers. Reset is the only exception (section 10).

3 Staging and refill
====================

Each accepted descriptor is either staged for its queue or dropped and counted
in ``STG_DROP``. A descriptor is dropped when its queue is absent, disabled, or
full. A queue is full when it already has four descriptors staged or on their
way to a staging bank. No accepted descriptor is ever lost for lack of room.
``stg_tready`` is low only in reset and while the write buffer of the staging
pipeline has fewer than four free entries, which happens only when dispatch
reads keep the banks of the arriving descriptors busy for many cycles.

At enable, the fetch engine owns all four staging slots of the queue, so it
may send four descriptors at once. After that, each ``rf_valid`` pulse gives it
one more slot of queue ``rf_qid``. A refill request is issued for every
dispatched command and for no keep-alive. It has no ready, because the fetch
engine always accepts it.

4 Dispatch and keep-alive
=========================

Every staged command of a queue that stays enabled is dispatched once on
``dsp_``, with the descriptor as it was received. Commands of one queue leave
in the order their descriptors were accepted, with consecutive SQ entry
indices modulo the queue size. With ``dsp_tready`` high and enough eligible
queues, one command leaves every cycle. ``dsp_tready`` low stalls the picks
and nothing else.

The sideband of a dispatched command is laid out as the following table shows.

============ ======= ==============================================================
Bits         Field   Value
============ ======= ==============================================================
[9:0]        queue   Queue identifier, zero-extended
[15:10]      ctrlr   Controller of the queue (``Q_CTRLR``)
[17:16]      slot    Staging slot the descriptor was read from
[25:18]      entry   SQ entry index, the queue's tail before the advance
============ ======= ==============================================================

A keep-alive is an admin command of the controller's admin queue
(``KA_ADMIN``), sent when the controller is due (section 7.2). It takes a
credit of the admin queue and advances its tail like a dispatched command, but
it uses no staging slot. It leaves on ``ka_`` with ``ka_qid`` the admin queue,
``ka_tail`` its SQ entry index and ``ka_ctrl`` the controller mapped to the
admin queue. Software must therefore set the admin queue's ``Q_CTRLR`` to the
controller that names it. At most one keep-alive is in flight, and the next is
requested only after ``ka_ready`` has taken it. A keep-alive whose admin queue
is enabled and has a credit is sent within a few cycles while picks are
allowed. One whose admin queue is disabled or has no credit is withdrawn
without being sent or charged, and the controller is due again at the
scanner's next visit, one scan loop later. Meanwhile the other controllers
get their keep-alives. The completion of a keep-alive returns its credit like
any other.

5 Completions
=============

``cpl_tready`` is high whenever the core is out of reset, except for one cycle
for each register access to the head bank. The completion fields used are
given in the following table. The rest of the entry is ignored.

============= ============= ===========================================
Bits          Field         Use
============= ============= ===========================================
[79:64]       SQ head       New head pointer of the submission queue
[95:80]       SQ id         Queue whose credits return
============= ============= ===========================================

A completion is checked against its queue. It is dropped and counted in
``CPL_DROP`` when the SQ id is ``QUEUES`` or more, the queue is disabled (as read in C0), the
head is not below the queue size (limit + 1), or the advance
(head - last head) mod size exceeds the queue's outstanding commands (limit -
credits). Picks whose updates land at the edge at which the completion's
credits load, or at the edge before, are not counted as outstanding, since
their commands have not left the block. Completions of one queue must arrive
in the order the controller posted them. Otherwise the completion is accepted and
counted in ``CPL_COUNT``, the head is stored as the queue's last head, and the
advance is added to the credits. An advance of 0 is accepted and returns
nothing. The outstanding commands of a queue therefore never exceed its limit,
whatever heads in-order completions carry. The returned credits count at arbitration no
later than six cycles after the completion's input register is loaded.

6 AXI4-Lite behaviour
=====================

The bridge runs on ``clk_csr`` and holds one write address, one write data and
one read address. ``csr_awready``, ``csr_wready`` and ``csr_arready`` are each
high while their holding register is empty and both the bridge and the core
are out of reset, and after a bridge reset only once the core has finished any
access it was executing. A holding register is freed when the response of its
access has been taken.

One access is executed at a time. When the bridge is free and holds both a
complete write (address and data) and a read address, the write is executed
first. So at most one response is outstanding, and ``csr_bvalid`` and
``csr_rvalid`` are never high together. A read returns the value left by the
last write that completed before the read started. A response is presented
within 16 ``clk_csr`` cycles of the later of the access's last address or data
handshake and the taking of the previous response.

Address bits [1:0] are ignored. A read of an unused bit returns 0. The bridge
answers SLVERR, and the access has no effect, in these cases:

* a write with ``csr_wstrb`` other than ``4'b1111``,
* an address that maps to no register (read data 0),
* a write to a read-only register,
* a write to ``KA_ADMIN`` naming a queue of ``QUEUES`` or more,
* a queue register write refused by the write rules of section 7.4.

7 Registers
===========

Every register is 32 bits wide. Per-controller registers repeat every 16 bytes
from 0x0400 for controllers 0 to 63. Per-queue registers repeat every 16 bytes
from 0x4000 for queues 0 to ``QUEUES`` - 1. A register held in a macro has no
reset value (none) and must be written before the queue or controller that
uses it is enabled.

7.1 Global registers
--------------------

The global registers are listed in the following table.

====== ============= ====== ======= ============= ==========================================
Offset Name          Access Bits    Reset         Description
====== ============= ====== ======= ============= ==========================================
0x0000 ID            RO     [31:0]  0x5351_0100   Block identifier
0x0004 CONFIG        RO     [15:0]  ``QUEUES``    Queue count
0x0004 CONFIG        RO     [23:16] ``NB``        Staging banks
0x0008 STATUS        RO     [0]     1             Core ready (core reset pipeline cleared)
0x0010 WRR_WEIGHT    RW     [7:0]   0             High weight, 0's based
0x0010 WRR_WEIGHT    RW     [15:8]  0             Medium weight, 0's based
0x0010 WRR_WEIGHT    RW     [23:16] 0             Low weight, 0's based
0x0014 KA_PRESCALE   RW     [15:0]  899           A tick every value + 1 ``clk`` cycles
0x0018 KA_TIME       RO     [27:0]  0             Tick counter, wraps
0x0020 STG_DROP      RO     [31:0]  0             Descriptors dropped, wraps
0x0024 CPL_DROP      RO     [31:0]  0             Completions dropped, wraps
0x0028 DSP_COUNT     RO     [31:0]  0             Commands written to the output FIFO, wraps
0x002C CPL_COUNT     RO     [31:0]  0             Completions accepted, wraps
0x0030 KA_COUNT      RO     [31:0]  0             Keep-alive picks taken, wraps
====== ============= ====== ======= ============= ==========================================

A weight of value w gives its class w + 1 picks in each round. A new weight
applies from the next round. Every write to ``KA_PRESCALE`` restarts the
prescaler, also when it writes the value already there, so the next tick comes
value + 1 cycles after the write lands. With value 0 there is a tick in every
cycle, and a write of 0 drops none.
``STATUS`` reads 1 in every OKAY response, because the bridge accepts no
access while the core is in reset.

7.2 Controller registers
------------------------

The registers of controller c (0 to 63) are at 0x0400 + 16c, as the following
table shows.

====== ============= ====== ======= ====== ==============================================
Offset Name          Access Bits    Reset  Description
====== ============= ====== ======= ====== ==============================================
+0x0   KA_INTERVAL   RW     [27:0]  none   Keep-alive interval in ticks, 0 disables
+0x4   KA_ADMIN      RW     [9:0]   0      Admin queue of the controller
+0x4   KA_ADMIN      RW     [31]    0      Admin queue valid, enables keep-alive
+0x8   KA_LAST       RO     [27:0]  0      Tick of the last transmit to the controller
====== ============= ====== ======= ====== ==============================================

A keep-alive is due when ``KA_INTERVAL`` is not 0, ``KA_ADMIN`` is valid, and
(``KA_TIME`` - ``KA_LAST``) mod 2^28 is at least ``KA_INTERVAL`` / 2 rounded
down. ``KA_LAST`` is set to ``KA_TIME`` by each dispatch to the controller and
by each keep-alive, in the last stage of the dispatch pipeline. Software must
write ``KA_INTERVAL`` before it sets ``KA_ADMIN`` valid.

The scanner visits the controllers in turn, one a cycle, and requests a
keep-alive for a due controller. While that request waits, the scanner stops,
and when it is sent or withdrawn (section 4) the scan goes on with the next
controller. A transmit to a controller while the scanner visits it cancels
that visit. A write of the controller's ``KA_INTERVAL`` or ``KA_ADMIN`` also
cancels its visit in progress, and no other visit. A keep-alive already
pending when ``KA_ADMIN`` is cleared is still sent to the queue it named,
unless that queue is disabled or has no credit.

7.3 Queue registers
-------------------

The registers of queue q are at 0x4000 + 16q, as the following table shows.
Their reset values are those of a disabled queue.

====== ============= ====== ======= ====== ==============================================
Offset Name          Access Bits    Reset  Description
====== ============= ====== ======= ====== ==============================================
+0x0   Q_CTRL        RW     [0]     0      Enable
+0x0   Q_CTRL        RW     [2:1]   0      Class (0 urgent, 1 high, 2 medium, 3 low)
+0x0   Q_CTRL        RO     [8]     0      Busy
+0x0   Q_CTRL        RO     [18:16] 0      Staged commands (0 to 4)
+0x0   Q_CTRL        RO     [31:24] 0      Credits (limit - outstanding)
+0x4   Q_TAIL        RW     [7:0]   none   SQ tail (next entry index)
+0x4   Q_TAIL        RW     [15:8]  none   Limit (queue size - 1)
+0x8   Q_HEAD        RW     [7:0]   none   Last reported SQ head
+0x8   Q_HEAD        RW     [15:8]  none   Limit (queue size - 1)
+0xC   Q_CTRLR       RW     [5:0]   none   Controller of the queue
====== ============= ====== ======= ====== ==============================================

A queue is busy while a descriptor of it is between the staging input register
and its bank (stages S1 and S2 or the write buffer), or a pick of it is in the
dispatch pipeline, the output FIFO or the keep-alive output register. The
class field reads the class loaded at the last enable.

The limit is 1 to 255 (queue sizes 2 to 256). A limit of 0 gives a queue that
never gets a credit. Software writes ``Q_TAIL`` and ``Q_HEAD`` with equal
pointers and the same limit before it enables the queue. Software enables a
queue again only when its controller can post no more completions for earlier
commands. The block takes the
limit from ``Q_TAIL`` for the credits at enable and the tail wrap, and from
``Q_HEAD`` for the completion checks.

7.4 Write rules
---------------

A write to ``Q_CTRL`` with enable 0 is always accepted. It clears the enable
bit and ignores the class field. No pick of the queue is made after the edge
at which the disable lands, and picks made before it are still dispatched.
Descriptors reaching the staging allocation after that edge are dropped, and
staged commands are discarded at the next enable.

Every other write to a queue register (``Q_CTRL`` with enable 1, ``Q_TAIL``,
``Q_HEAD``, ``Q_CTRLR``) is accepted only while the queue is disabled and not
busy. Otherwise it is answered SLVERR and has no effect. An accepted enable
reads the queue's limit from the tail bank and loads credits = limit,
staged = 0, head slot = 0, the class, and enable = 1. The queue can be picked
from the next cycle.

Writes to global and controller registers other than the read-only ones are
always accepted, except as listed in section 6.

7.5 Access cost
---------------

Registers held in a macro share its port with the functional path, which
yields as the following table shows. A pick bubble is a cycle in which the
arbiter registers no winner, so it costs one dispatch slot.

================================ =============================================
Access                           Yield of the functional path
================================ =============================================
``Q_CTRL`` write with enable 1   One pick bubble (tail bank read)
``Q_TAIL`` read or write         One pick bubble
``Q_HEAD`` read or write         ``cpl_tready`` low for one cycle
``Q_CTRLR`` read                 One pick bubble
``Q_CTRLR`` write                Two pick bubbles (read word, write merged word)
``KA_INTERVAL`` read or write    The keep-alive scanner yields one cycle
``KA_ADMIN`` or ``KA_LAST`` read The keep-alive scanner yields one cycle
Any other access                 None
================================ =============================================

A ``KA_ADMIN`` write costs the scanner nothing beyond the visit of its own
controller (section 7.2).

8 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``4'b0101`` in Capture-IR. The instruction and the ``MODE`` and ``BIST_CTRL``
registers are updated on the falling edge of ``tck`` in Update-IR and
Update-DR, and reset on the falling edge in Test-Logic-Reset. ``tdo`` changes
on the falling edge of ``tck`` and is driven 0 outside Shift-IR and Shift-DR.
The instructions are listed in the following table.

=========== ====== ====== ========================================================
Instruction Code   DR     Data register
=========== ====== ====== ========================================================
IDCODE      0001   32     0x1535_1001, selected after Test-Logic-Reset
MODE        0010   2      Test mode, captured from and updated into ``test_mode``
BIST_CTRL   0011   1      BIST start, captured from and updated into ``bist_start``
BIST_STATUS 0100   19     BIST result, captured (read only)
BYPASS      1111   1      Bypass, also selected by every unlisted code
=========== ====== ====== ========================================================

The IDCODE value holds version 1, part 0x5351, manufacturer 0x000 and the
mandatory 1 in bit 0. The test mode is 0 for functional operation, 1 for scan
and 2 for BIST, and 3 is treated as functional. A written 3 reads back as 3
but drives the test-mode nets as 0, so a change between 0 and 3 or a TAP reset
from 3 leaves them unchanged. Scan enable reaches the flops only in scan mode,
and the scan outputs are 0 in every other mode. Test mode must change only
while the core is idle, and the core needs ``rst_n`` before functional use
after scan or BIST.

``BIST_STATUS`` holds the fields in the following table. It is shifted out
least significant bit first. Every field other than done reads 0 until done is
1, and no other field changes while done reads 1.

======= ============ ============================================================================
Bits    Field        Description
======= ============ ============================================================================
[0]     done         Run finished, held until the next start or ``rst_n`` (``trst_n`` keeps it)
[1]     fail         A read mismatched
[5:2]   fail_macro   Macro id of the first failure
[13:6]  fail_addr    Word address of the first failure
[17:14] fail_step    Pass 1 to 8 of the tiled test, or March element 9 to 14
[18]    (spare)      Reads 0
======= ============ ============================================================================

The macro ids are 0 to 7 for staging banks 0 to 7, 8 for the tail bank, 9 for
the head bank, 10 for the controller map and 11 for the keep-alive intervals.
Ids of banks that do not exist at the chosen ``QUEUES`` never fail. A run
is made as follows: ``MODE`` = 2, ``BIST_CTRL`` = 1 (the rising start begins
the run), ``BIST_STATUS`` read until done is 1, then ``BIST_CTRL`` = 0. A run
takes about 6,700 ``clk`` cycles. A start that finds an earlier result begins
its run up to three ``tck`` cycles later, once that result is cleared. Leaving
BIST mode during a run abandons it with done 0.

9 Requests that meet
====================

Requests that can meet on one address or resource have the outcomes in the
following table.

================================================= ==============================================================
Requests                                          Outcome
================================================= ==============================================================
Staging write and dispatch read on one bank       The write goes to the write buffer. Descriptors of one queue
                                                  are counted staged in slot order, so a pick only ever reads a
                                                  written slot and order per queue is kept.
Staging write and pick on one queue               Both land at one edge (staged + 1 - 1).
Pick and completion on one queue                  Both land. The credit load subtracts the landing pick.
Pick and disable on one queue                     The pick is dispatched. No later pick is made.
Completion and disable on one queue               A completion that reaches C0 after the edge at which the
                                                  disable lands is dropped. An earlier one is still accepted,
                                                  and its credit load lands on the disabled queue.
Completions of one queue 1, 2 or 3 cycles apart   Each sees the head and credits left by the one before.
Picks of one queue 1 or 2 cycles apart            Each takes the tail left by the one before.
Register access and pick on the tail bank         The access takes one pick bubble.
Register access and completion on the head bank   ``cpl_tready`` falls for one cycle, which the access uses.
Register access and pick on the controller map    A read takes one pick bubble, a write two (read the word,
                                                  write the merged word). The word neighbour's controller is
                                                  kept.
Register access and keep-alive scanner            An interval access, or a read of ``KA_ADMIN`` or ``KA_LAST``,
                                                  takes the scanner's port, and the scanner yields one cycle.
Dispatch and keep-alive on one last transmit time Both set the time in the last dispatch stage, one per cycle,
                                                  so they never meet. A read of ``KA_LAST`` returns the value
                                                  after every earlier edge.
Dispatch and keep-alive to one controller         The order is free. A keep-alive may follow a dispatch to its
                                                  controller by a few cycles.
Write and read on one register                    One access at a time, the write first when both are held. A
                                                  read returns the last completed write.
Two writes or two reads on one register           Executed in the order the bridge takes them.
================================================= ==============================================================

10 Resets at the ports
======================

Each reset must last at least the minimum length given in the specification
(section 2.3, Resets). The TAP is also reset by five ``tck`` cycles with
``tms`` high. Each reset alone acts at the ports as the following table shows.
Applied together, their effects add.

=============== =====================================================================
Reset           Effect at the ports
=============== =====================================================================
``rst_n``       ``stg_tready``, ``cpl_tready``, ``dsp_tvalid``, ``ka_valid`` and
                ``rf_valid`` fall, and a beat presented but not taken is withdrawn.
                Every queue, counter and flop register returns to its reset value.
                Macro contents are kept. ``csr_awready``, ``csr_wready`` and
                ``csr_arready`` stay low while the core is in reset. A response
                already presented is kept with its data, and an access accepted
                but not yet answered is answered SLVERR (read data 0). The core
                leaves reset three ``clk`` cycles after ``rst_n`` is sampled high.
                ``stg_tready``, ``cpl_tready`` and, with their holding registers
                empty, the AXI4-Lite readies are high within eight ``clk`` cycles
                after ``rst_n`` is sampled high.
``rst_csr_n``   The bridge returns to idle. Its readies, ``csr_bvalid`` and
                ``csr_rvalid`` fall and any response is dropped. An access that the
                core is executing completes in the core and is not answered. The
                staging, dispatch and completion ports are not affected. The readies
                rise within 16 ``clk_csr`` cycles of the reset's end.
``trst_n``      The TAP goes to Test-Logic-Reset with IDCODE selected, the test
                mode becomes functional and the BIST start bit 0. In functional
                mode no other port is affected.
=============== =====================================================================
