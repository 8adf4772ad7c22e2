.. ==========================================================================
.. grt_hold.rst
.. Hold repair on the global route
.. ==========================================================================

===============================
Hold repair on the global route
===============================

1 Cause
-------

The routed sign-off of pbgr-384a-route missed hold by -108.4 ps at SS and
-144.0 ps at FF, on two groups of paths (runs/routed_pbgr.rst):

- ``clk_csr`` to ``clk`` paths into the AXI4-Lite bridge
  (``u_csr.req_wdata`` to ``u_csr.wdata_q``), whose ``clk`` leaves arrive
  late after the route.
- Input ports at FF (``stg_tdata[2]`` -76.4 ps, ``cpl_tdata[67]``,
  ``rst_n``), 146 of them. The sign-off constraints count the input delay
  from the register nearest the mean ``clk`` arrival, which on that
  database was ``u_dispatch.g_store[0].data[126]`` at 251.0 ps (FF). The
  clock of ``u_stage.port_data[2]`` arrived at 331.3 ps, 80.3 ps later,
  and the path missed by 76.4 ps.

The flow repairs hold once, in the tree stage on placement parasitics. Its
constraints pick the reference register when they are read there, before
the branch delays of clock_balance.tcl go in, and the written constraints
keep that pin to the end of the flow. In store-384a the pin is
``u_arb.staged_inverted[1151]``, an arbiter flop, and the arbiter holds
the latest sinks after the global route (runs/clock_layers.rst). The
flow's hold repair thus never worked against the reference that the
sign-off uses, and at the tree stage it could not see the late ``clk``
leaves of the bridge either.

2 Fix
-----

flow/grt_hold.tcl runs as the last step of the global route stage, in a
process of its own. It reads the repaired global route, estimates its
parasitics, and only then reads the flow's constraints, so that they pick
the reference register from the global route's arrivals at both corners.
It repairs hold with the tree stage's settings (``HOLD_SLACK_MARGIN``,
15 ps, slow and fast corners), legalizes, routes the changed nets
incrementally and writes the stage's database and constraints. Setup is
not repaired again.

3 Run
-----

Run store-384a-hold applied the step to the global route of store-384a,
with the command line that the stage uses, at 4 threads. The repair found
1,347 endpoints below the margin and inserted 1,856 hold buffers (1.1% of
the cell area)::

    [INFO RSZ-0046] Found 1347 endpoints with hold violations.
    final |       0 |    1856 |            0 |    +1.1% |  15.003 |   0.000 | u_dispatch.a4_limit[3]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1856 hold buffers.

The new reference register is ``u_arb.credits_inverted[2616]``. Both
databases were then timed at FF in ``func`` on the global route's
parasitics with the sign-off constraints read after the parasitics, as
the sign-off reads them (a script outside the repository, one corner
loaded). The following table gives the figures.

============================================= ============ ================
Quantity                                      store-384a   store-384a-hold
============================================= ============ ================
Flow, setup WNS (slow)                        -747.8 ps    -747.8 ps
Flow, hold WNS (both corners)                 -161.1 ps    -14.1 ps
Flow, hold TNS                                -20,670 ps   -135 ps
FF func, hold WNS                             -161.1 ps    -14.1 ps
FF func, endpoints below 0 ps                 667          30
FF func, of which from input ports            64           0
FF func, of which bridge paths from clk_csr   23           1
Hold buffers inserted at the global route     0            1,856
============================================= ============ ================

The 30 endpoints left are staging bank data inputs
(``u_stage.g_bank[1].u_bank.u_macro/wd_in[31]``, -14.1 ps), one bridge
register and scan inputs, which the repair had met by 15.0 ps before the
legalization and the incremental route moved their wires. The incremental
route reports no overflow, so the overflow after the step was not
measured. The step has not been routed in detail, and the shift, capture
and bist modes and the SS corner were not timed separately. The run adds
to the hold buffers of the tree stage (2,348), which stay above the goal
of 2,000.

4 Stage run
-----------

Run store-384b ran the committed global route stage of commit 8f9de89 on
the tree database of store-384a at 4 threads (``make grt``). Its first
two steps wrote a database identical to store-384a's global route, and
its hold step repeated store-384a-hold exactly: 1,856 hold buffers, hold
WNS -14.1 ps and TNS -135 ps, setup WNS -747.8 ps. Its detailed route (run store-384b-route, 12
threads, four passes) ended with more violations than cone-384b-route's
27,693::

    [INFO DRT-0199]   Number of violations = 151020.
    [INFO DRT-0199]   Number of violations = 76539.
    [INFO DRT-0199]   Number of violations = 77306.
    [INFO DRT-0199]   Number of violations = 33924.

Its global route overflowed by 2,018 edges before the hold step, against
1,378 for cone-384b, so the hold buffers' share of the increase is not
known. The routed database has not been signed off or timed.
