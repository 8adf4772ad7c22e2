# sqs: NVMe-over-Fabrics submission queue scheduler

`sqs` schedules the submission queues of one network port of a storage
offload NIC. It stages up to four 128-bit command descriptors per queue in
single-port SRAM banks, picks one queue a cycle by NVMe weighted round robin
with an urgent class, sends the picked descriptor to the capsule builder, and
returns credits from completion entries, so that no queue ever holds more
outstanding commands than its depth. Idle remote controllers get keep-alive
commands on their admin queues. Configuration and status use AXI4-Lite. The
block has full scan, memory BIST on every macro and an IEEE 1149.1 TAP, and is
built flat in ASAP7 at 900 MHz with OpenROAD-flow-scripts. It is **not signed
off**.

The layout of the current RTL is run mend-384a-eco (runs/mend.rst). The
RTL of commit 05f40af, which mends the keep-alive scanner and requests, the
staging ready, the class correction after a keep-alive winner, the TAP
update edge, the prescaler restart, the BIST status held over a core reset
and the storage of test mode 3, was laid out and routed in detail by the
committed flow (run mend-384a). A routed ECO (flow/eco_mend.tcl) then gave
it the one later RTL change, the reset value of the keep-alive unit's copy
of `KA_PRESCALE`, and delayed six `clk_csr` to `clk` paths that missed hold
at FF, or came within 5 ps of it, once the 30 ps phase tolerance between the two clocks was timed with
one corner loaded. Its sign-off run gives **SIGNOFF OPEN**: 21 checks
pass, gate-level simulation, equivalence, RTL match and crossings among
them, and routing, DRC, LVS, slack, clocks and electrical rules stand open
on the pending list.
The class correction after a keep-alive winner put OR trees over every
queue on the correction paths, and the global route of mend-384a overflowed
by 27,683 edges, more than ten times that of the earlier runs, so the
detailed route ended with 102,286 violations and setup misses by
1,203.4 ps at SS. Release 1.0 (section "Release 1.0") is commit 21415df,
built by `make signoff` from an empty build folder, and the earlier routed
database cone-384b-route (the release RTL with the flow of commit bd2507f)
gave SIGNOFF OPEN with six checks open (runs/routed_cone.rst).
Every open item is listed with its best figure and cause in section "Open
items" below, and runs/open_items.rst gives the attempts made on each.

![Routed sqs, QUEUES = 384, run mend-384a-eco: signal wires on M2 to M7, with the six staging banks along the south edge](runs/sqs_route_mend_384.png)

The block is built with `QUEUES` = 384 (six staging banks, ten macros).
The statement estimated about 50,000 placed cells. At 384 queues, the
accepted value nearest that estimate, synthesis of the current RTL gives
122,156 cells (108,284 without buffers and ties, which the size check
counts) and the final database of mend-384a-eco holds 139,195 placed
cells, with the repair buffers of the tree and the global route. Release
1.0 synthesized to 117,673 cells and held 123,678. RTL freeze is
declared at commit c8c35a9 (runs/rtl_freeze.rst), with the outline of
runs/outline.txt, which stays fixed. After the freeze, commits 0cb1efc,
abe27e8 and 15aeb5a changed the arbiter for placed timing, commit f36318d
returned it to the state of commit abe27e8, commit addb85e laid the
staging row's buses out along the bank pairs and passed the winner's
number from the arbiter (runs/congestion.rst sections 6 and 7), and commit
f7a687b loads the keep-alive time flops through an enable instead of 64
clock gates, because their gated leaves caused the routed clock misses
(runs/ungated_times.rst). Port behaviour is unchanged by these. The
commits after the release move the port buffers to their pins and repair
slew on the global route (runs/port_buffers.rst, runs/grt_repair.rst), move
the output registers' input gates to the pins and buffer the scan outputs
(runs/port_buffers.rst section 6), make the dispatch store's read defined
for every pointer value (commit 1d209e6, runs/scan_capture.rst), repair
hold on the global route (commit 8f9de89, runs/grt_hold.rst), and mend
the keep-alive, staging, TAP and BIST faults listed above, which change
port behaviour as the specification and interface now state.

## Targets and results

The following table gives each target with the figure measured so far and the
run that measured it. Unless stated, figures come from run mend-384a-eco,
the layout of the current RTL, measured by the `signoff` command and the
own checks of `make signoff` on its final database (runs/mend.rst,
runs/results_by_mode.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Completion rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Bench | 12 runs pass | 12 of 12 (17 of 17 items), 26 s of simulation in all | `make test` |
| Coverage | 90% of lines and branches | 100% of lines (1,503), 100% of branches (623, with the scan-only read of the dispatch store excluded) | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 | `make test` |
| Gate-level bench | every run on both netlists, four starts | every bench run passes on the synthesized and the final netlist from three random starts and from all ones (24 of 24 items) | mend-384a-eco |
| Credit counts at arbitration | 6 cycles after the completion register | 4 by design (C4), 5 for a queue alone in its class (class flags a cycle old) | bench `+test=limits`, `+test=forward` |
| BIST report | within 20,000 cycles | 6,661 cycles for a first run, 6,664 for a run that clears a held result (about 6,900 at most, with the wait for the TAP to drop done) | tests/unit/bist_tb.sv, bench `+test=bist` |
| Placed cells | about 50,000, an estimate | 122,156 synthesized (108,284 without buffers and ties) and 139,195 placed at `QUEUES` = 384 (117,673 and 123,678 in release 1.0) | mend-384a-eco |
| Outline | 3:2 at 52%, fixed at freeze | core 264.492 by 176.310 um, 52.33% at floorplan, 61.9% in the final database with macros | mend-384a, scripts/check_outline.tcl |
| Clock, core | 900 MHz at SS | -1,203.4 ps at SS (7,925 of 31,250 endpoints, TNS -1,899 ns), -782.1 ps at TT and -573.0 ps at FF in func, capture and bist, extracted parasitics, from the pick loop into the class correction registers (`u_arb.win_onehot` to `u_arb.g_choice[20].correct_copy`); shift meets by 2,518.0 ps; not met (best routed -812.9 ps in pbgr-384a-route, on earlier RTL) | mend-384a-eco |
| Hold | SS and FF, 8 ps uncertainty | -20.7 ps at SS (6 endpoints) and -75.8 ps at FF (45 endpoints), write buffer slots into the staging drain (`u_stage.g_entry[5].slot[1]` to `u_stage.drain1_slot[1]`); not met | mend-384a-eco |
| Clock phase tolerance | 30 ps between `clk` and `clk_csr`, setup and hold both ways | met in every mode at both corners, one corner loaded: worst setup 60.4 ps at SS and worst hold 9.7 ps at FF, both `clk_csr` to `clk` at scan lockup latches | mend-384a-eco, scripts/check_clock_pair.tcl |
| Insertion delay, skew | 350 ps, 80 ps | 531.9 to 540.1 ps and 212.1 to 220.3 ps at SS, 404.3 to 431.1 ps and 197.0 to 223.8 ps at FF by mode, latest at arbiter and staging flops; not met | mend-384a-eco, scripts/check_clock_tree.tcl |
| Clock slew | 60 ps at TT | 70.4 ps on 17 of 14,916 clock pins (`u_arb.last[95]`); not met | mend-384a-eco |
| Port register skew | 5% of the period from the mean `clk` arrival | 56.9 ps against 55.6 ps on 2 of 402 port registers (`u_cpl.c1_head[0]`) in func, capture and bist; not met | mend-384a-eco |
| Scan | 16 chains, lengths within one | 16 chains of 928 and 929 flops and 8 lockup latches, every link as the chain file lists; shift (977 cycles), capture (2 patterns, 29,712 flops compared), BIST through the TAP and TAP simulations pass on the final netlist | mend-384a-eco |
| Modes | func, shift, capture, bist | every mode timed at SS, TT and FF; constraints, exceptions, corners and SDC checks pass | mend-384a-eco |
| Routing | no overflow, M1 to M7 | 27,683 overflowing edges at the first global route, 102,286 router violations after the ECO's reroute (85,154 as the sign-off run counts them), 15 DRC rules with 3,229 markers, 1,143 LVS shorts; not met (best 953 overflow in rowbus-384a and 25,327 violations in pbgr-384a-route, on earlier RTL) | mend-384a, mend-384a-eco |
| Slew, capacitance | Liberty limits | 764 pins over the slew limit at SS (worst 1.155 ns against 0.32 ns) and one driver over its capacitance (54.2 fF against 46.1 fF); not met | mend-384a-eco |
| Power | workload at full rate | 70.82 mW at SS, an estimate (macro power as stated) | mend-384a-eco |
| Static IR drop | 3% at 1.25x power (2.4% at the workload) | 2.12% (13.3 mV) at the workload; by mode 0.51% in shift and 1.34% in bist on VDD (scripts/ir_by_mode.tcl) | mend-384a-eco |
| Port budgets | 40 to 55% external, by interface | `dsp_tready` misses setup by 59.4 ps at SS; every other interface meets setup, and every interface meets hold at FF (worst 5.8 ps on `stg_tdata[104]`); not met | mend-384a-eco, runs/results_by_mode.rst |
| Abstract port timing | views within 10 ps of the block | 615 ports within 7.0 ps in every mode at both corners (largest on `tdo`) | mend-384a-eco, scripts/check_abstract.tcl |
| RTL equivalence | every register matched | the final netlist proved equal to the synthesized netlist of the current RTL, and matched to the RTL, register by register | mend-384a-eco |
| SLVT share | at most 35% of cells | 13.45% (18,723 of 139,195) | scripts/check_slvt.tcl on the final database |

## Open items

The following table lists every item that is not met, with its best figure,
the run that gave it, its cause and the number of attempts made on it
(runs/open_items.rst). Each also stands in signoff/pending, with the
figures of mend-384a-eco.

| Item | Best figure | Run | Cause | Attempts |
|---|---|---|---|---|
| Setup at SS | -812.9 ps routed on earlier RTL; -1,203.4 ps on the current RTL, whose class correction after a keep-alive winner puts OR trees over every queue on the correction paths (-268.9 ps after the tree with one such tree, -186.3 ps without the correction); dsp_tready -59.4 ps | pbgr-384a-route, mend-384a-eco, arb-trial, x4 | The pick loop and the correction flag cross the arbiter band two or three times, and their margin moves by 100 to 300 ps with placement and with the clock tree at global route | 7 |
| Hold | -20.7 ps at SS and -75.8 ps at FF routed, 45 endpoints, write buffer slots into the staging drain | mend-384a-eco | The hold repair on the global route (commit 8f9de89) took the routed misses from 610 endpoints (cone-384b-route) to 45; those left were repaired against the global route's parasitics only | 8 |
| Clock insertion and skew | 534.8 ps and 236.0 ps routed; 372.4 ps and 84.2 ps at global route with the trunks on M6 and M7 | release 1.0, clkm6-384a | Clock trunks detour at global route in the congested arbiter band (540.1 ps and 220.3 ps in mend-384a-eco); trunks on M6 and M7 raise the overflow by 60% | 5 |
| Clock slew at TT | 70.4 ps on 17 pins | mend-384a-eco | Arbiter leaves on long detoured wires (`u_arb.last[95]`); gated dispatch store leaves in earlier runs (131.8 ps on 22 pins in cone-384b-route) | 4 |
| Port register skew | 56.9 ps against 55.6 ps on 2 of 402 port registers | mend-384a-eco | The completion port registers (`u_cpl.c1_head`) sit on late leaves of the congested tree | 0 |
| Slew, capacitance | 338 pins over the slew limit; no capacitance or port buffer miss | pbgr-384a-route | Nets lengthened by the route beyond the 30% margin of the repair on the global route (764 pins and one driver in mend-384a-eco, whose route overflowed tenfold) | 4 |
| Global route overflow | 953 | rowbus-384a | One column at x 120 to 140 um from the centre gap up through the arbiter band, on M6 and M4; the current RTL overflows by 27,683 over staging banks 0 to 2 and the arbiter band, from its class correction (12,992 with the trial form of runs/patches/arb_admin_mate.patch, 2,746 without the correction) | 6 |
| Detailed route, DRC, LVS | 25,327 violations, 13 rules (957 markers), 905 shorts | pbgr-384a-route | M2 to M4 end-of-line and cut spacing in the arbiter band, from the overflowing global route (102,286 violations, 15 rules with 3,229 markers and 1,143 shorts in mend-384a-eco) | 3 |

The abstract port timing, open on release 1.0, passed on
pbgr-384a-route, cone-384b-route and mend-384a-eco (runs/open_items.rst
section 7).
Scan capture, open on pbgr-384a-route, passes on mend-384a-eco, the first
routed database of the RTL whose dispatch store reads a defined entry for
every pointer value (runs/open_items.rst section 8).

## Layout of the current RTL

The layout of the current RTL, run mend-384a-eco, is built in two steps,
because the later of the two RTL commits it carries changes only a reset
value, and a new layout of the same arbiter would overflow as mend-384a
did (runs/mend.rst):

    git checkout 9b91859
    make route                    # run mend-384a, about five hours
    git checkout main
    make eco-mend                 # about 45 minutes at 8 threads
    make -k -j2 signoff-run signoff-checks check-abstract ir-modes \
      HANDOFF_ODB=build/flow/results/asap7/sqs/base/6_final.odb
    make results-by-mode

`make signoff` at the current commit lays the current RTL out from the
start instead, without the ECO. flow/eco_mend.tcl, flow/eco_mend_route.tcl
and flow/eco_route.tcl run as above on the route of commit 9b91859, from
commit 89107b0 on, and are needed only until a new layout of the current
RTL replaces mend-384a-eco; they stay in the tree, outside `make signoff`
and CI. The routed timing ECO of flow/eco.tcl, which shares
flow/eco_route.tcl, stays off in flow/config.mk.

## Release 1.0

Release 1.0 is commit 21415df. Its sign-off verdict is **SIGNOFF FAIL**
with `signoff run signoff/sqs.toml --release`, on routing, drc, lvs,
slack, clocks and electrical, which stand on the pending list, and on the
record check, because the commit's runs/signoff.csv held the figures of an
earlier database. `make signoff` ran from an empty build folder and built
every stage; its own checks passed the SLVT share, the outline, the chain order, the IR drop
by mode and the netlist simulations of scan shift, scan capture, BIST
through the TAP and the TAP, and failed the clock tree and the abstract
port timing. Its sign-off run was killed for memory while two more runs
shared the machine, and its first repeat with `make signoff-run` stopped
on a full disk. The second repeat gave SIGNOFF FAIL on the record check
alone, with the six other failed checks open on the pending list
(runs/release.rst). The results of each mode are in
runs/results_by_mode.rst. To rebuild the release (about six hours):

    git checkout 21415df
    make signoff

## Layout of the tree

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `sqs` |
| tb/, model/ | Self-checking testbench, macro models, reference model, Murphi models |
| doc/ | Specification, interface, design review table (reStructuredText) |
| constraints/ | One SDC per mode, with shared clock and port files |
| flow/ | ORFS configuration and the floorplan, pin, power grid, scan, clock tree, routing and ECO scripts |
| scripts/, tests/ | The project's own checks and their inputs |
| signoff/ | Sign-off configuration, the specification's locked limits, open items |
| runs/ | Run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. `make
model` also needs rumur (Debian package `rumur`) and gcc.

## Use

The test command is `make test`: the lock, design, bench, coverage and mutant
checks of `signoff`, then the BIST background check, the queue-count check,
the four-state check and the unit testbenches of tests/unit
(scripts/unit_tests.sh). CI runs `make ci`, which adds synthesis, floorplan and
global placement, `signoff --early` on the placed database, the
floorplan and scan check after detailed placement, and the check of the
`clk` to `clk_csr` phase tolerance in every mode's constraints.

| Target | Action |
|---|---|
| `make test` | Sign-off checks on the sources and the own checks |
| `make ci` | `make test`, the flow through placement, early constraint check, floorplan check, clock phase check |
| `make model` | Murphi models of the credit protocol and pipelines (outside CI) |
| `make formal` | Proofs of two arbiter terms that the bench cannot reach (outside CI): the configuration-load term of the correction flag at 64 and 384 queues, and the left-zero term of a landing last command at 64 and 128 |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Flow stages, each rerun only when its inputs change; `make grt` routes globally, repairs slew and capacitance on that route, routes again and repairs hold on the second route; `make eco` runs the post-route ECO when config.mk turns it on, then places the filler cells |
| `make eco-mend` | The routed ECO of run mend-384a (flow/eco_mend.tcl): resynthesizes the current RTL for the equivalence check, changes the detailed route of the RTL of commit 9b91859 as section "Layout of the current RTL" describes, routes the changed nets and writes the final views; `make eco-mend-route` takes up a detailed route that ran out of attempts |
| `make clock-phase-check` | Uncertainty on the paths between `clk` and `clk_csr` in every mode, for setup and hold in both directions, against each clock's own margin plus the 30 ps phase tolerance of integration section 3.1 |
| `make placed-timing-check` | Worst setup slack after detailed placement in func, capture and bist at SS with estimated parasitics, against -56 ps (five percent of the period) |
| `make signoff-checks` | Own checks of the final database: SLVT share, outline, clock insertion delay and spread at both corners, setup and hold between `clk` and `clk_csr` with the phase tolerance at both corners, one corner loaded (scripts/check_clock_pair.tcl), the chain order against the scan connections, and the netlist simulations of scan shift, scan capture, BIST through the TAP and the TAP (`CHECK_NETLIST` names another netlist) |
| `make signoff` | Every stage to GDS from the current RTL (a new layout, not mend-384a-eco), then the whole `signoff` run, the own checks, the hand-off views and their check and the IR drop by mode in four parallel jobs (`SIGNOFF_JOBS`), then the tables by mode; fails if any of them fails. With two more sign-off runs beside it, the 47 GB machine ran out of memory |
| `make signoff-run` | The whole `signoff` run on the final database, into build/signoff |
| `make results-by-mode` | Writes runs/results_by_mode.rst (setup and hold by mode and corner, port slack by interface, clock arrival by clock, IR drop by rail and mode) from build/signoff and the IR tables of `make ir-modes` |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, Liberty and port timing of each mode and corner, constraints, scan chain order and pin and bump map in build/handoff, from `HANDOFF_ODB` (by default the final database, which is built first) |
| `make check-abstract` | Port slack of the abstract LEF and Liberty against the block's own, in every mode at both corners, within 10 ps |
| `make ir-modes` | Static IR drop of each mode at its own activity on the final database, from VCDs of the shift and BIST netlist simulations (func and capture on an assumed activity) |
| `make bumps` | Regenerates signoff/sqs.bumps.toml, the bump feed points, from the floorplan |

Open items stand in signoff/pending with their figures: the sign-off
command's open checks of mend-384a-eco under its own keys, and the
clock tree under the project's. Items of the project's own floorplan check
are listed as `floorplan.NAME`, and none is open.

The statement of work estimated about 50,000 placed cells. `QUEUES` is set
to 384, the accepted value nearest that estimate, and the current RTL gives
122,156 synthesized cells, 108,284 of them without buffers and ties (run
mend-384a-eco; 117,673 in release 1.0). The locked limits give
`cells = 100000`, and the size check, which counts cells without buffers
and ties, allows up to 150,000. The die area of the outline frozen at RTL freeze
(48,556 um2) is a goal of the locked limits.
