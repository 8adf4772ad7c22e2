Global route of the frozen netlist
==================================

1 Runs
------

The frozen netlist (commit c8c35a9, 384 queues) was placed on the frozen
outline and routed globally in the following runs. Each global route ran
in a session of its own on the named database, with the reserves of
flow/fastroute.tcl and four congestion iterations, and parasitics were
estimated from placement for the slack. Slack is the worst setup slack of
the func mode at SS before the clock tree.

=========================== ========= ========== ============== ========= =========
Placement                   Overflow  Usage      Wirelength     Nets      WNS
=========================== ========= ========== ============== ========= =========
Timing-driven, kept repair  153,717   62.5%      2,830,002 um   135,154   -599 ps
Wirelength-driven, 0.60     53,785    52.0%      2,358,872 um   114,696   -1,227 ps
Wirelength-driven, 0.52     72,978    54.8%      2,485,372 um   115,985   -1,283 ps
Timing-driven, repair not   54,445    51.6%      2,346,123 um   114,445   -1,198 ps
kept
=========================== ========= ========== ============== ========= =========

The first row is the placement of the frozen run (runs/first_full_pass.rst).
The wirelength-driven runs left timing-driven placement off and removed the
synthesis buffers before placing, at target densities of 0.60 and 0.52. The
last row kept timing-driven placement but not the buffering it does on the
way (GPL_KEEP_OVERFLOW = 0). The earlier trial netlist overflowed by 139,893
edges with the stock reserves (runs/backend_trial.rst).

2 Cause
-------

The overflow is global rather than local. In the timing-driven placement the
horizontal layers were 72 to 77% used on average (M2, M4 and M6), and the
overflow covers the middle third of the die from the staging row to the
north edge. The half-perimeter wirelength of the placed nets was traced back
through the placement buffers to the nets that drive them. The arbiter's
per-queue state outputs carry about a fifth of it, because each bit also
feeds the staging, completion and register lookups in other parts of the
die:

==================== ==========
Root net             Share
==================== ==========
``q_credits``        10.4%
``q_class``          3.3%
``q_staged``         2.2%
``q_enable``         1.5%
``q_head_slot``      1.4%
staging read data    1.5%
staging write data   1.5%
==================== ==========

Anonymous logic nets carry the other three quarters, and 55% of the length
is in nets longer than 50 um.

Timing-driven placement buffers long nets while it places. It kept 2,803 um2
of such buffers (+17.6%), after which the placer raised its target density
from 0.60 to 0.86::

    [INFO GPL-0110] Timing-driven: new target density: 0.8618307
    [INFO GPL-1005] Routability final weighted congestion: 1.4412

Without them the congestion estimate fell to 1.28 and the global route to
54,445 edges of overflow, but the pick loop's slack fell from -599 ps to
-1,198 ps. The buffering then happens after placement (3_4_place_resized,
14,830 buffers), and the worst path is the same loop:

    u_arb.g_choice[1].correct_copy$_DFF_P_/D  1048.90  2246.97  -1198.07 (VIOLATED)

3 Tree database
---------------

A global route of the tree database of the frozen run did not end. The
tree builder gives the root nets of every tree a non-default rule (double
spacing), and the router dropped the rule from the clock nets one at a time
to relieve congestion, restarting its iterations after each round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ka.g_last\[18\].gclk
    [INFO GRT-0102] Start extra iteration 1/4

After 13 rounds, 191 such drops and an hour it was stopped, with no final
report. The tree is now built without the rule (-apply_ndr none).

4 Decision
----------

No placement reached zero overflow, so detailed routing starts from an
overflowing global route, with its passes bounded, to reach a first routed
database and GDS. The flow places with timing-driven weights and without
the kept buffering, which gives the least overflow and the best slack of
the low-overflow runs. The price is the pick loop's slack before the tree
(-1,198 ps against -599 ps). Routing without overflow needs less wire
between the arbiter's state and the other units, which is a change of the
frozen RTL.

5 Not run
---------

The placements of section 1 were run at four threads in scratch folders,
and the flow repeats them at eight, so the committed flow's own figures are
in the run table. No detailed routing was run on these databases.
