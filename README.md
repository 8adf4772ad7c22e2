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

![Placed sqs, QUEUES = 384: macros in blue, cells in green](runs/sqs_place_384.png)

The block is built with `QUEUES` = 384 (six staging banks, ten macros), the
accepted value nearest the planned 50,000 cells. It is **not signed off**.
RTL freeze is declared at commit c8c35a9 (runs/rtl_freeze.rst), with the
outline of runs/outline.txt. The RTL passes its bench, coverage and mutant
checks. The flow is written to GDS, but its runs on the frozen RTL have
reached only global route, which still overflows (runs/global_route.rst,
runs/second_pass.rst). No routed database, GDS or full sign-off run exists
yet, so every layout target past placement is open. The picture shows the
placed block of the current flow.

## Targets and results

The following table gives each target with the figure measured so far and the
run that measured it. The figures come from the frozen RTL (commit c8c35a9)
unless the run says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Completion rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Bench | 12 runs pass | 12 of 12 (17 of 17 items) | `make test` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make test` |
| Credit counts at arbitration | 6 cycles after the completion register | 5 by design (C5) | bench `+test=limits`, `+test=forward` |
| BIST report | within 20,000 cycles | 6,661 cycles | tests/unit/bist_tb.sv, bench `+test=bist` |
| Placed cells | about 50,000 | 108,586 synthesized, 113,224 placed logic cells; not met | runs/global_route.rst |
| Outline | 3:2 at 52%, fixed at freeze | core 264.492 by 176.310 um, 51.99% at floorplan | runs/rtl_freeze.rst |
| Clock, core | 900 MHz at SS | WNS -1,198 ps at detailed placement, -675.9 ps after the tree and 600 passes of setup repair (staging strobes and the arbiter's pick loop); not met | runs/second_pass.rst |
| Insertion delay, skew | 350 ps, 80 ps | 417.3 ps and 88.8 ps at SS, 291.1 and 104.5 ps at FF, after the tree with estimated parasitics; not met | runs/second_pass.rst |
| Scan | 16 chains, lengths within one | 16 chains of 923 and 924 flops, 10 lockup latches; shift simulation passed on the second pass's tree netlist (972 shift cycles, 214 s) | runs/second_pass.rst |
| Modes | func, shift, capture, bist | constraints pass `signoff --early` on the placed database | CI |
| Routing | no overflow, M1 to M7 | 54,652 overflowing edges in global route of the frozen netlist's tree database (53.9% usage); not met | runs/second_pass.rst |
| Static IR drop | 3% at 1.25x power (2.4% at the workload) | not measured | |
| SLVT share | at most 35% of cells | 9.21% of placed logic cells (10,428 of 113,224) | scripts/check_slvt.tcl on the second pass's placed database |

## Layout of the tree

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `sqs` |
| tb/, model/ | Self-checking testbench, macro models, reference model, Murphi models |
| doc/ | Specification, interface, design review table (reStructuredText) |
| constraints/ | One SDC per mode, with shared clock and port files |
| flow/ | ORFS configuration and the floorplan, pin, power grid and scan hooks |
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
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Flow stages, each rerun only when its inputs change; `make eco` runs the post-route ECO when config.mk turns it on, then places the filler cells |
| `make signoff-checks` | Own checks of the final database: SLVT share, outline, clock insertion delay and spread at both corners, scan shift simulation |
| `make signoff` | Every stage to GDS, the whole `signoff` run, the own checks and the hand-off views; fails if any of them fails |
| `make handoff` | GDS, netlist, SPEF, constraints, chain order, LEF and Liberty of each corner in build/handoff |
| `make bumps` | Regenerates signoff/sqs.bumps.toml, the bump feed points, from the floorplan |

Open items stand in signoff/pending with their figures, under the
project's own keys until a full sign-off run gives the command's: the clock
tree, the global route overflow, setup and hold after the tree, and the
cell count. Items of the project's own floorplan check would be listed as
`floorplan.NAME`; none is open. The locked limits give `cells = 100000`,
twice the statement of work's 50,000, so the size check allows up to
150,000 synthesized cells. The project holds itself to the statement's
figure, which it misses by a factor of 2.2 in synthesized and 2.3 in placed
cells, and lists that as `cell_count`.
