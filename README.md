# sqs: NVMe-over-Fabrics submission queue scheduler

`sqs` schedules the submission queues of one network port of a storage
offload NIC. It stages up to four 128-bit command descriptors per queue in
single-port SRAM banks, picks one queue a cycle by NVMe weighted round robin
with an urgent class, sends the picked descriptor to the capsule builder, and
returns credits from completion entries, so that no queue ever holds more
outstanding commands than its depth. Idle remote controllers get keep-alive
commands on their admin queues. Configuration and status use AXI4-Lite. The
block has full scan, memory BIST on every macro and an IEEE 1149.1 TAP, and is
built flat in ASAP7 at 900 MHz with OpenROAD-flow-scripts.

![Routed sqs, QUEUES = 384: signal wires on M2 to M7, with the six staging banks along the south edge](runs/sqs_route_384.png)

The block is built with `QUEUES` = 384 (six staging banks, ten macros), the
accepted value nearest the planned 50,000 cells. It is **not signed off**.
RTL freeze is declared at commit c8c35a9 (runs/rtl_freeze.rst), with the
outline of runs/outline.txt. After the freeze, commits 0cb1efc, abe27e8 and
15aeb5a changed the arbiter for placed timing, each with the placed paths
that called for it (runs/placed_trees.rst, runs/placed_next_state.rst), and
the outline stays frozen. The current RTL places within five percent of the
period at SS in func, capture and bist (run nextstate-384a), with 20 ps of
margin that depends on placement. The RTL passes
its bench, coverage and mutant checks. The frozen RTL has been routed and signed off once in all four
modes (runs/routed_pass.rst), from a global route that still overflowed.
That run gave SIGNOFF FAIL: 20 checks passed, and rtl, routing, ir, drc,
lvs, slack, clocks and electrical failed. Each miss is now listed in
signoff/pending with its figure. The picture shows the routed block.

## Targets and results

The following table gives each target with the figure measured so far and the
run that measured it. The figures come from the frozen RTL (commit c8c35a9)
unless the run says otherwise, and those of the routed pass from the flow of
commit 9ea0aab. The placed figures of trees-384c come from the RTL of
commit abe27e8, and those of nextstate-384a from the current RTL (the
arbiter of commit 15aeb5a) and flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Completion rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Bench | 12 runs pass | 12 of 12 (17 of 17 items) | `make test` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `make test` |
| Credit counts at arbitration | 6 cycles after the completion register | 5 by design (C5) | bench `+test=limits`, `+test=forward` |
| BIST report | within 20,000 cycles | 6,661 cycles | tests/unit/bist_tb.sv, bench `+test=bist` |
| Placed cells | about 50,000, an estimate | 127,337 synthesized, 135,026 placed logic cells at `QUEUES` = 384 (nextstate-384a; 108,586 and 113,224 at the freeze) | runs/placed_next_state.rst |
| Outline | 3:2 at 52%, fixed at freeze | core 264.492 by 176.310 um, 51.99% at floorplan at the freeze; 55.63% for the current netlist, open | runs/rtl_freeze.rst, runs/placed_next_state.rst |
| Clock, core | 900 MHz at SS | WNS -36.1 ps in func, capture and bist at detailed placement (nextstate-384a, estimated parasitics, ideal clocks), within the -56 ps set for the placed netlist, while four related netlists placed 100 to 163 ps worse (nextstate-384b to e); the routed pass of the frozen RTL gave -1,759.8 ps with extracted parasitics; not met at sign-off | runs/placed_next_state.rst, runs/routed_pass.rst |
| Hold | SS and FF, 8 ps uncertainty | -70.9 ps at SS, -170.7 ps at FF (lockup latch into a scan input) in the routed pass; the lockup latches are now clocked from clk, not yet routed; not met | runs/routed_pass.rst, runs/placed_trees.rst |
| Insertion delay, skew | 350 ps, 80 ps | 552.4 ps and 200.8 ps at SS, 442.1 and 256.9 ps at FF in func, on the routed tree of the frozen RTL; 372.8 and 71.3 ps at SS in func on the tree of trees-384c-grt (estimated parasitics); clk registers at 343.0 to 464.9 ps in the tree report of nextstate-384a-grt; not met | runs/routed_pass.rst, runs/placed_trees.rst |
| Scan | 16 chains, lengths within one | 16 chains of 923 and 924 flops and 6 lockup latches, traced from the final netlist of the routed pass; shift, capture, BIST through the TAP and TAP simulations pass on that netlist | runs/routed_pass.rst, runs/netlist_test.rst |
| Modes | func, shift, capture, bist | every mode timed at SS, TT and FF in the routed pass; constraints, exceptions and corners checks pass | runs/routed_pass.rst |
| Routing | no overflow, M1 to M7 | 54,652 overflowing edges in global route, 249,142 detailed-route violations after four passes and 778 shorts at LVS in the routed pass; 20,138 overflowing edges in the global route of trees-384c-grt and 80,163 in that of the current netlist (nextstate-384a-grt), not routed in detail; not met | runs/routed_pass.rst, runs/placed_trees.rst, runs/placed_next_state.rst |
| Power | workload at full rate | 67.45 mW at SS, an estimate (macro power as stated) | runs/routed_pass.rst |
| Static IR drop | 3% at 1.25x power (2.4% at the workload) | 9.24% on VDD, 9.61% on VSS in the routed pass; the new grid gives an estimated 2.21% and 1.98% on that layout, not yet signed off; not met | runs/routed_pass.rst, runs/power_grid.rst |
| SLVT share | at most 35% of cells | 9.83% of final logic cells (12,390 of 126,019) | scripts/check_slvt.tcl on the final database |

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
checks of `signoff`, then the BIST background check, the queue-count check and
the four-state check. CI runs `make ci`, which adds synthesis, floorplan and
global placement, `signoff --early` on the placed database, and the
floorplan and scan check after detailed placement.

| Target | Action |
|---|---|
| `make test` | Sign-off checks on the sources and the own checks |
| `make ci` | `make test`, the flow through placement, early constraint check, floorplan check |
| `make model` | Murphi models of the credit protocol and pipelines (outside CI) |
| `make formal` | Proof that the correction flag's configuration-load term is unreachable, at 64 and 384 queues (outside CI) |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Flow stages, each rerun only when its inputs change; `make eco` runs the post-route ECO when config.mk turns it on, then places the filler cells |
| `make placed-timing-check` | Worst setup slack after detailed placement in func, capture and bist at SS with estimated parasitics, against -56 ps (five percent of the period) |
| `make signoff-checks` | Own checks of the final database: SLVT share, outline, clock insertion delay and spread at both corners, the chain order against the scan connections, and the netlist simulations of scan shift, scan capture, BIST through the TAP and the TAP (`CHECK_NETLIST` names another netlist) |
| `make signoff` | Every stage to GDS, the whole `signoff` run, the own checks, the hand-off views and their check; fails if any of them fails |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, Liberty and port timing of each mode and corner, constraints, scan chain order and pin and bump map in build/handoff, from `HANDOFF_ODB` (by default the final database, which is built first) |
| `make check-abstract` | Port slack of the abstract LEF and Liberty against the block's own, in every mode at both corners, within 10 ps |
| `make bumps` | Regenerates signoff/sqs.bumps.toml, the bump feed points, from the floorplan |

Open items stand in signoff/pending with their figures: the sign-off
command's failed checks of the routed pass under its own keys, and the
clock tree under the project's. Items of the project's own floorplan check
are listed as `floorplan.NAME`, and `floorplan.utilization` is open.

The statement of work estimated about 50,000 placed cells. `QUEUES` is set
to 384, the accepted value nearest that estimate, and the current RTL gives
127,337 synthesized and 135,026 placed logic cells (run nextstate-384a).
The locked limits give `cells = 100000`, so the size check allows up to
150,000 synthesized cells. The die area of the outline frozen at RTL freeze
(48,556 um2) is a goal of the locked limits.
