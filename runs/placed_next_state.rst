Placed timing with next-state registers in the arbiter
======================================================

1 Cause
-------

After the buffer trees of runs/placed_trees.rst, detailed placement of the
RTL of commit abe27e8 missed by -190.6 ps in func at SS (run trees-384c).
The worst families were wide selects and decodes that shared one cycle with
a wire across the arbiter band. The following table lists them.

========================================================== ====== ==========
Start to end (trees-384c, func, SS)                        Paths  Worst
========================================================== ====== ==========
u_cpl.crd_qid to u_arb.g_choice[].correct_copy             24     -190.6 ps
u_arb.admin_lines_before to u_arb.g_choice[].plain_copy    48     -175.6 ps
u_arb.ka_group to u_arb.g_choice[].plain_copy              35     -169.6 ps
u_arb.admin_lines_before to u_arb.win_onehot               339    -165.2 ps
u_cpl.c1_sqid to u_cpl.c2_credits_read                     8      -151.2 ps
u_stage.port_user to u_stage.look_enable                   1      -139.7 ps
u_cpl.crd_qid to u_arb.credits_inverted                    216    -131.5 ps
u_csr.addr_q to u_csr.read_value_q                         32     -129.6 ps
u_stage.entry_valid to u_stage.drain1_qid                  4      -126.0 ps
========================================================== ====== ==========

The class choice path shows where the time went. The presented winner
register drove the mask of every queue through three buffers, the
eligibility decode and the mask took another 220 ps, and the 384-input OR
of each class started at about 420 ps::

       87.2 v u_arb.win_onehot[31]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      201.6 v load_slew75518/Y (BUFx6f_ASAP7_75t_L)
      423.4 v _120858_/Y (AND3x2_ASAP7_75t_SL)
      762.0 v _120913_/Y (OR4x2_ASAP7_75t_SL)
     1185.8 ^ u_arb.g_choice[6].plain_copy[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -147.1   slack (VIOLATED)

The credit load path spent 270 ps looking up the presented winner by the
completion's queue number and subtracting the picked credit, and 400 ps
more sending the result to every queue.

2 Changes
---------

Commit 15aeb5a changes the arbiter without a change of behaviour at its
ports:

* The pickable vector is registered. It is formed from the next-state
  eligibility and from the winner of A0 with its last-command or
  last-credit flag, so the class choice and the search start from one flop
  per queue (R9).
* The keep-alive admin queue's enable and credit flags are formed from its
  next-state values, with the strobes matched against ``ka_qid`` by number,
  and registered. The registered decode lines and their 384-input AND-OR
  ahead of the search are gone.
* The correction flag, which says that the only request of the chosen class
  is masked next, encodes the single request to its number and compares the
  strobes' queue numbers with it. Before, every queue's updated last flag
  was gathered after the strobes had reached it.
* A credit load sends both the value and the value less one to every
  queue, which chooses by its own pick.

The arbiter bench passed at 384 and 512 queues, and the block bench 17 of
17. The arbiter alone, synthesized by Yosys and ABC at SS, grew from 63,520
to 68,002 cells. The whole block grew from 114,354 to 127,337 synthesized
cells.

The staging, completion and register units were then changed in the same
way for their own paths (commits 86ac4ef, a083535 and aee8c50), each with
the same port behaviour cycle for cycle, shown by lock-step simulation
against the old unit, and with the block bench passing. The three
placements that included them missed, and commit 125750c backs them out
(section 3).

3 Results
---------

Each run took the committed flow from synthesis through detailed placement
at 8 threads on the frozen outline. WNS, TNS and the count of endpoints
below -56 ps are scripts/check_placed_timing.tcl on the placed database
(func at SS, ideal clocks, parasitics estimated from placement). The
following table gives the runs.

========================== ============ ============== ============== ==============
Quantity                   trees-384c   nextstate-384a nextstate-384b nextstate-384c
========================== ============ ============== ============== ==============
Arbiter                    abe27e8      15aeb5a        15aeb5a        admin split
Staging, completion, regs  abe27e8      abe27e8        changed        changed
Synthesized cells          114,354      127,337        126,259        126,232
Setup repair, last round   -168.2 ps    -23.8 ps       -198.7 ps      -141.8 ps
func WNS                   -190.6 ps    -36.1 ps       -199.0 ps      -148.5 ps
func TNS                   -131.4 ns    -3.2 ns        -166.4 ns      -73.3 ns
Endpoints below -56 ps     914          0              1,264          648
Placed logic cells         118,990      135,026        134,273        132,419
Placed cell area           16,951 um2   18,849 um2     18,954 um2     18,644 um2
========================== ============ ============== ============== ==============

A fourth run, nextstate-384d, placed the arbiter with the admin split and the
completion and register unit changes, with the old staging unit. It missed
by -189.7 ps (979 endpoints below -56 ps). The admin split registers the
admin queue's current flags and the strobes that land on it, and combines
them after the edge. It passed the arbiter bench at 384 and 512 queues and
the block bench, and it is not in the repository. A fifth run,
nextstate-384e, placed the current RTL with only the admin split added
(125,757 synthesized cells). Its setup repair stalled at -134.7 ps, and
detailed placement ended at -136.6 ps (TNS -116.9 ns, 1,036 endpoints below
-56 ps).

nextstate-384a meets the target in every at-speed mode::

    check_placed_timing: func PASS WNS -36.1 ps, TNS -3.2 ns, 0 endpoints below -56 ps
    check_placed_timing: capture PASS WNS -36.1 ps, TNS -3.2 ns, 0 endpoints below -56 ps
    check_placed_timing: bist PASS WNS -36.1 ps, TNS -3.2 ns, 0 endpoints below -56 ps

A clean clone of commit 51f524b, whose RTL and flow are those of the
current commit, passed ``.ci/run`` with an empty HOME in 46 minutes. Its
placed database is byte for byte that of nextstate-384a, and the placed
timing check on it gives the same figures, so the run repeats at the
flow's fixed thread count. The check is not part of CI, because placement
moves the arbiter's paths by more than their margin when other logic
changes (see below).

In nextstate-384a, setup repair before legalization gained in every round (-95.7, -39.5,
-31.6 and -23.8 ps), and detailed placement lost 12 ps. Its worst families
below 0 ps are the correction flag from the presented winner (15 paths,
-36.1 ps), the copies of the class choice (21 paths, -29.9 ps) and the
search from the registered correction (106 paths, -25.7 ps). The staging
bank inputs of R11 meet by 44.8 ps in func and capture (second drain into a
write data pin) and by 282.4 ps in bist.

The runs that added the other units' changes missed on the arbiter's own
paths, which those changes do not touch: the correction flag, the search
and the keep-alive admission. In nextstate-384b the search path spends 228 ps
in four buffers before its first gate, and its setup repair stalled after
three rounds. The arbiter's global paths cross the arbiter band two or
three times, and how long that is depends on where global placement puts
each queue's slice, so a change elsewhere in the netlist moves them by
more than their margin. The RTL is therefore the one of nextstate-384a.

The layout picture sqs_place_nextstate_384.png shows nextstate-384a after
detailed placement, with macros in blue and standard cells in green, drawn
by scripts/layout_picture.tcl and scripts/layout_picture.py.

The mutant check of the sign-off command on an intermediate netlist left a
survivor in the arbiter's credit load: the term that makes a queue eligible
again when a credit load lands without a pick, stuck at 0 for one queue,
which lets the returned credit count a cycle late. The bench's limits run
allowed that, since it checked only the bound of six cycles. It now
expects exactly the specified latency, 11 cycles from the completion beat
to ``dsp_tvalid``, and walks every queue through one returned credit
(commit f86f231). On the current RTL the mutant check kills 29 of 30
mutants and 20 of 20 in control logic. The survivor is the staging unit's
``entry_same_bank[46]`` stuck at 1, listed in doc/design_review.rst.

nextstate-384a was taken on through the committed clock tree and global
route stages (run nextstate-384a-grt). The following table compares it
with trees-384c-grt. Setup and hold are the flow's report after the tree,
with the flow constraints (scan enable free, so shift paths are timed at
900 MHz), propagated clocks and estimated parasitics.

=============================== ================ ==================
Quantity                        trees-384c-grt   nextstate-384a-grt
=============================== ================ ==================
Setup WNS after repair          -203.8 ps        -154.3 ps
Hold buffers                    11,410           13,078
Worst hold after repair         +13.4 ps         +13.7 ps
clk registers, tree report      301.5-372.8 ps   343.0-464.9 ps
Global route overflow           20,138           80,163
Wire length                     2,430,334 um     2,916,618 um
=============================== ================ ==================

The setup miss after the tree is scan enable into the test enable of the
clock gates (``u_stage.g_entry[7].u_icg.u_cell/SE`` at the start of repair),
a shift path that the flow constraints time at 900 MHz. The global route
overflows on the horizontal layers (M4 42,910, M6 22,404, M2 14,259 edges)
while M7 is used to 29.69%. The netlist has 16,000 more placed cells and
20% more wire than trees-384c, so routing is further off than before.

4 Not done
----------

* Of the five netlists placed, only nextstate-384a met the target. Its
  margin is 20 ps, and the four others, one of which differs from it only
  in the admin split, placed 100 to 163 ps worse on the same arbiter paths.
  The result rests on one placement, which repeats exactly at the flow's
  thread count but not under a change of the netlist. The arbiter needs structural margin before the other units'
  changes can return. Candidates are a region that keeps the arbiter
  compact and a correction flag that does not need the encoded request.
* The netlist grew by 13,000 cells and fills 55.63% of the frozen outline
  at floorplan, against 52 +- 1 (open as floorplan.utilization).
* The runs are estimates: ideal clocks, estimated parasitics, and typical
  SRAM views derated by 10%.
* Two arbiter changes that the arbiter bench cannot fail were found by
  hand: a configuration load on the only request, and a credit load on the
  only request when it is also the presented winner, in the correction
  flag. They pass the arbiter bench when removed. The block bench's
  mutants did not pick them.
