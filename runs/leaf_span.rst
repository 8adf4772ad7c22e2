.. ==========================================================================
.. leaf_span.rst
.. Keep-alive clock leaves split by span, and the second post-route ECO
.. ==========================================================================

======================================================
Clock leaves split by span and the second ECO trial
======================================================

1 Cause
-------

In the routed database of rowbus-384a the latest clock sinks, the clock
slew misses, the pulse-width misses and the hold misses all sit on the
keep-alive time flops (runs/routed_rowbus.rst section 4). Each controller's
28 time flops share one clock gate, but placement puts each bit next to the
scanner's 64-to-1 read of that bit, so one controller's flops spread across
the east half of the staging row. The tree builder gave the gate's leaf
buffer up to 13 of them over 56 by 47 um. The estimated slew of such a leaf
stayed under the 45 ps at which flow/clock_balance.tcl splits a leaf, and
in the route the leaf's wire detoured to 88.7 fF, with 768 ps of slew at TT.

2 Change tried
--------------

flow/clock_balance.tcl was given a second reason to split a leaf: registers
spread over more than 50 um in x and y together, whatever the estimated
slew. The split is the existing one, groups of at most 16 registers within
15 um of a seed, each with a buffer at its middle. Both runs took the placed
database of rowbus-384a unchanged and ran the tree stage and global route
at 8 threads.

- leafspan-384a: the groups of a wide leaf hang on the leaf's own net or,
  where it is nearer, on the net above, as the groups of a slow leaf do.
- leafspan-384b: the groups of a wide leaf stay on the leaf's own net.

3 Results
---------

Both runs split 173 leaves with 656 buffers (561 in rowbus-384a) and left
no gated leaf wider than 49.9 um in x and y together, against 102.5 um in
rowbus-384a. The following table compares them with rowbus-384a. Setup and
hold are the flow's report at global route, with the flow constraints,
estimated parasitics and propagated clocks.

=============================== ============ ============= =============
Quantity                        rowbus-384a  leafspan-384a leafspan-384b
=============================== ============ ============= =============
Delay cells of the balancing    1,633        1,772         1,621
clk registers, estimated (ps)   289.2-330.5  296.4-332.8   285.0-323.6
Hold buffers after the tree     2,180        2,363         2,228
Setup after tree repair (ps)    -321.4       -318.5        -315.1
Overflow at global route        953          1,056         979
Setup at global route (ps)      -627.5       -678.6        -925.6
Hold at global route (ps)       +3           -95.1         -128.4
=============================== ============ ============= =============

The hold misses at global route are scan links into keep-alive time flops.
In leafspan-384a the first net of a gate's branch grew to 72 fF with the
groups hung on it, and one group's clock came 180 ps at SS after its
neighbour's. In leafspan-384b the leaf driver of u_ka.g_last[39] drives six
group buffers over 70.7 fF, and the estimate from the global route gives
155 ps from that driver to one group buffer::

     6   70.7   10.8   17.6  244.4 ^ clkbuf_1_0__f_u_ka.g_last[39].gclk/Y (BUFx12f_ASAP7_75t_SL)
     4    4.6   22.6  155.1  399.5 ^ clk_leaf_199_buf/Y (BUFx4f_ASAP7_75t_SL)
                22.6    0.6  400.1 ^ u_ka.g_last[39].stamp[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                            -128.3   slack (VIOLATED)

The worst setup path of leafspan-384b is again the correction flag
(u_stage.drain0_target[5] to u_arb.g_choice[20].correct_copy), now with
614 ps on one fanout buffer's net at global route. The placement is the
same in all three runs, so the 300 ps between them comes from the global
route of the changed clock nets and the nets beside them.

Splitting the leaves shortens each group's wire but adds wire between the
groups in the same crowded channels, and the global route detours it. The
change was not adopted, and flow/clock_balance.tcl stays as in rowbus-384a.
A fix must keep each controller's time flops together in placement, or
give the gate's branch its own route resources, and neither was tried.

4 Second post-route ECO trial
-----------------------------

flow/eco.tcl was changed after the first trial stopped on DRT-1231
(runs/routed_rowbus.rst section 6). It now repairs slew and capacitance
before hold and setup, legalizes only the inserted and resized cells with
every other cell locked, and runs the detailed router in a process of its
own. When the router stops on a pin without an access point, the wires of
every net on that pin's cell are removed and the router runs again, up to
four times. The trial ran on a copy of the routed database of rowbus-384a
at 6 threads.

The repairs inserted 4,242 cells: 1,551 buffers for 1,399 slew and 39
capacitance misses, and 2,691 hold buffers, after which the flow's own
hold estimate reads +15.0 ps. Setup repair resized 585 cells and swapped
34 pins, and the flow's setup estimate moved from -887.3 to -557.3 ps. The
new cells moved at most 33.4 um, and the incremental global route rerouted
7,324 nets.

The following table gives the router's attempts.

======= ============================== ==========================================================
Attempt Wires removed                  Result
======= ============================== ==========================================================
1       none                           DRT-1231 on u_ka.g_last[13].stamp[14]/SE in pass 0
2       5 nets of that cell            DRT-1231 on u_arb.head_inverted[331]/SE in pass 0
3       10 nets of both cells          pass 0 ended with 140,677 violations; stopped in pass 1
======= ============================== ==========================================================

Neither failing cell had moved, and no new cell stood within 0.8 um of
either. The router's first pass works over the whole die and took the
30,404 violations of the main route up to 140,677, so the trial was
stopped during its second pass to free the machine for the release run,
and no timing after the reroute was read. The stage stays off in
flow/config.mk. On a routed database with this many violations, an ECO
costs as much routing as the route itself.
