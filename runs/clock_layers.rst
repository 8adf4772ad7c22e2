.. ==========================================================================
.. clock_layers.rst
.. Clock trunk layers at global route
.. ==========================================================================

==================================
Clock trunk layers at global route
==================================

1 Cause
-------

The clock tree of pbgr-384a read 288.5 to 329.5 ps on the ``clk``
registers with the tree stage's estimated parasitics, but 460.8 ps after
its first global route and 552.5 ps routed (runs/routed_pbgr.rst). The
same sinks are the latest at every stage, arbiter flops such as
``u_arb.staged_inverted[1031]``. Their clock path on the global route's
parasitics (scripts/check_clock_tree.tcl, SS, ``func``) loses its time on
two trunk nets, not in the leaves::

    clkbuf_0_clk_regs/Y        24.4   118.6
    clkbuf_1_0_0_clk_regs/Y   119.2   237.8   (49.9 ps on the twin branch)
    clk_delay_buf_671/Y        57.5   295.3
    clkbuf_6_14__f_clk_regs/Y  21.2   357.5
    clk_delay_buf_410/Y       116.3   473.8

The guides of the root net ``clknet_0_clk_regs`` cover 336 um for a
bounding box of 116 um, and those of ``clknet_6_14__leaf_clk_regs`` 224 um
for 96 um, mostly on M4 and M5. The global router routes the trunk nets
together with the signal nets, and its congestion passes detour them
through the arbiter band like any other net. The tree's nets carry no
non-default rule (flow/config.mk, clock tree section), and their layers
are M4 to M7.

2 Runs
------

The tree database of pbgr-384a was routed globally three times by one
script that differs from the committed stage only in the clock layer
range and in writing the global route's SPEF, at one thread. The
following table gives the result of each, with the clock figures from
scripts/check_clock_tree.tcl at SS in ``func`` on that SPEF and the
slacks from the stage's own report. The M4 run reproduces the first
global route of pbgr-384a exactly.

================================ ========= ========= =========
Quantity                         M4 to M7  M5 to M7  M6 to M7
================================ ========= ========= =========
Latest clk sink (ps)             460.8     417.7     372.4
Spread over clk and clk_csr (ps) 151.0     120.2     84.2
Overflow, total                  1,121     1,545     1,793
Overflow on M4                   413       398       423
Overflow on M6                   560       993       968
Overflow on M7                   6         4         241
Setup WNS (ps)                   -706.6    -625.0    -698.1
Setup TNS (ns)                   -997.4    -1,076.3  -1,025.1
Hold WNS (ps)                    -65.8     -51.2     -20.6
================================ ========= ========= =========

3 Result
--------

Trunks on M6 and M7 take 88.4 ps off the latest sink and bring the
spread to within 4.2 ps of the 80 ps target at this stage, and the hold
miss from the late arbiter leaves falls to -20.6 ps. The clock wire then
competes on M6, the only horizontal layer left over the staging row, and
the overflow rises by 60%, nearly all of it on M6 in the centre column
where the route already overflows. Since the overflow is what the
detailed route fails on (runs/open_items.rst section 6), the flow keeps
M4 to M7 for the clock. The change is recorded as an attempt on the
clock insertion item.

4 Not done
----------

Only the first global route was run, without the slew repair and second
route of the committed stage, and only ``func`` at SS was measured. No
database with the trunk layers was routed in detail. A layer range for
the top trunk levels alone, leaving the branch nets on M4 to M7, needs a
per-net layer rule that the global router does not offer in this
installation and was not tried.
