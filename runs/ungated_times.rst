.. ==========================================================================
.. ungated_times.rst
.. Keep-alive time flops on the register tree
.. ==========================================================================

=========================================
Keep-alive time flops without clock gates
=========================================

1 Cause
-------

The clock misses of the routed database of rowbus-384a all lie on the
keep-alive time flops: the latest sinks of the 628.7 ps insertion delay,
the 768 ps clock slew at TT, the seven pulse-width misses, the two port
registers 211.6 ps from the mean arrival and the worst hold misses, on
scan links between these flops (runs/routed_rowbus.rst section 4). Each
controller's 28 time flops shared one clock gate, but placement puts each
bit next to the scanner's read of that bit, so a gate's flops spread over
the east half of the staging row. Splitting the gated leaves by span made
the global route worse (runs/leaf_span.rst).

2 Change
--------

The time flops of ``sqs_ka`` now load through an enable and have no clock
gate, so they hang on the register tree, whose leaves the tree builder
clusters by position. The enable is the old gate enable without the reset
term, and the synchronous reset keeps its priority, so each flop takes the
same value in every cycle as before. No proof of equivalence between the
two RTL versions was run; only the bench checks the behaviour at the
ports. The 64 admin entry gates stay, and the
core has 79 clock gates instead of 143 (specification section 2.4).
The bench (17 of 17 items), coverage (100% of 1,451 lines and 599 branches),
mutants (30 of 30 and 20 of 20 in control), the
BIST background check, the queue-count check at 384, 448 and 512 queues
and the four-state check pass on the new RTL.

3 Run
-----

Run ungated-384a took the new RTL from synthesis through global route with
the committed flow at 4 threads, while the release run used the rest of
the machine. The following table compares it with rowbus-384a, whose flow
ran at 8 threads. Setup and hold at global route are the flow's report,
with the flow constraints, estimated parasitics and propagated clocks.

=============================== ============ =============
Quantity                        rowbus-384a  ungated-384a
=============================== ============ =============
Synthesized cells               112,747      117,683
Utilization at floorplan        51.14%       51.4%
Placed HPWL (um)                1,469,000    1,552,211
Setup after placement (ps)      -282.1       -229.4
Delay cells of the balancing    1,633        806
Hold buffers after the tree     2,180        1,847
Setup after tree repair (ps)    -321.4       -263.1
Overflow at global route        953          1,342
Wire at global route (um)       2,260,000    2,247,552
Setup at global route (ps)      -627.5       -695.7
Hold at global route (ps)       +3           -119.9
=============================== ============ =============

The enables cost 4,936 cells, most of them the load multiplexers of the
1,792 flops. The hold buffers after the tree fall under 2,000 for the
first time, and the tree needs half the delay cells. The worst setup path
at global route is again the correction flag
(``u_arb.g_choice[3].correct_copy``, -695.7 ps), followed by the last flags
(``u_arb.last[171]``, -640.3 ps). No hold miss at global route is on a
keep-alive flop any longer. The worst are the register interface's
crossings from ``clk_csr`` into ``clk`` (``u_csr.addr_q[9]``, -119.9 ps at
FF), where the global route of one ``clk`` trunk net gives 106 ps::

     2   77.2   14.1   14.0   93.9 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
     4   29.5   21.2  106.2  200.1 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)

4 Not checked
-------------

The run was not routed in detail, so the clock figures of sign-off, the
hold after the route and the effect on routing are not known. The RTL is
adopted because it removes the structure that caused the clock misses, and
the global-route figures of setup and overflow lie within the spread that
three clock trees on one placement gave (runs/leaf_span.rst). The release
of commit d7da33e keeps the gated time flops.
