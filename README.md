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

The layout of the current RTL is run pass9-384a (runs/route_passes.rst),
built by the committed flow alone (`make final` at commit 1010cf0, whose
stages through the global route had run from an empty build folder), with
no hand edit of a database or a hand-off file. Its sign-off run gives
**SIGNOFF OPEN**: 22 checks pass, gate-level simulation, equivalence, RTL
match and crossings among them, and routing, DRC, LVS, slack, clocks and
electrical rules stand open on the pending list, with the clock tree and
the metal gaps of the project's own checks. Release 1.0 (section "Release 1.0")
is commit 21415df. Every open item is listed with its best figure and cause
in section "Open items" below, and runs/open_items.rst gives the attempts
made on each.

![Routed sqs, QUEUES = 384, run pass9-384a: signal wires on M2 to M7, with the six staging banks along the south edge](runs/sqs_route_pass9_384.png)

The block is built with `QUEUES` = 384 (six staging banks, ten macros).
The statement estimated about 50,000 placed cells. At 384 queues, the
accepted value nearest that estimate, synthesis of the current RTL gives
121,459 cells as the size check counts them (107,885 without buffers and
ties), and the final database of pass9-384a holds 131,279 placed cells,
with the repair buffers of the tree and the global route. RTL freeze is
declared at commit c8c35a9 (runs/rtl_freeze.rst), with the outline of
runs/outline.txt, which stays fixed. The RTL changes after the freeze are
listed with their runs in runs/README.rst. Port behaviour changed only in
the keep-alive, staging, TAP and BIST mends, as the specification and
interface state.

## Targets and results

The following table gives each target with the figure measured so far and the
run that measured it. Unless stated, figures come from run pass9-384a, the
layout of the current RTL, measured by the `signoff` command and the own
checks of `make signoff` on its final database (runs/group_flags.rst,
runs/results_by_mode.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Completion rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Bench | 12 runs pass | 12 of 12 (17 of 17 items), 32 s of simulation in all | `make test` |
| Coverage | 90% of lines and branches | 100% of lines (1,516), 100% of branches (623, with the scan-only read of the dispatch store excluded) | `make test` |
| Mutants | 85% of all, 70% in control | 29 of 30 and 20 of 20; the survivor inverts the admin mask of one queue for one class in a group's class flag without the admin queue (rtl/sqs_arb.sv, `class_rest_here`), and no bench run catches it | `make test` |
| Gate-level bench | every run on both netlists, four starts | every bench run passes on the synthesized and the final netlist from three random starts and from all ones (24 of 24 items) | pass9-384a |
| Credit counts at arbitration | 6 cycles after the completion register | 4 by design (C4), 5 for a queue alone in its class (class flags a cycle old) | bench `+test=limits`, `+test=forward` |
| BIST report | within 20,000 cycles | 6,661 cycles for a first run, 6,664 for a run that clears a held result (about 6,900 at most, with the wait for the TAP to drop done) | tests/unit/bist_tb.sv, bench `+test=bist` |
| Placed cells | about 50,000, an estimate | 121,459 synthesized (107,885 without buffers and ties) and 131,279 placed at `QUEUES` = 384 | pass9-384a |
| Outline | 3:2 at 52%, fixed at freeze | core 264.492 by 176.310 um, 52.45% at floorplan; 60.1% in the final database with macros in group-384b, whose cells pass9-384a keeps | pass9-384a, scripts/check_outline.tcl |
| Clock, core | 900 MHz at SS | -659.2 ps at SS (4,908 of 31,004 endpoints, TNS -1,232 ns), -277.8 ps at TT and -97.8 ps at FF in func, capture and bist, extracted parasitics, in the pick loop and into the class correction registers; shift meets by 2,614.1 ps; not met | pass9-384a |
| Hold | SS and FF, 8 ps uncertainty | 8.9 ps at SS; -9.6 ps at TT (4 endpoints) and -37.3 ps at FF (180 endpoints), write buffer data into staging bank 1 (`u_stage.g_entry[2].data[5]`); not met at FF | pass9-384a |
| Clock phase tolerance | 30 ps between `clk` and `clk_csr`, setup and hold both ways | met in every mode at both corners, one corner loaded, after the flow's own repair on the global route: worst hold 15.4 ps at FF (`clk_csr` to `clk`, `u_csr.wdata_q[12]`) and worst setup 74.7 ps at SS (`clk_csr` to `clk`, a scan lockup latch) | pass9-384a, scripts/check_clock_pair.tcl |
| Insertion delay, skew | 350 ps, 80 ps | 416.5 to 430.9 ps and 126.7 to 129.7 ps at SS, 300.0 to 326.7 ps and 119.3 to 141.1 ps at FF by mode, latest at arbiter and dispatch store flops; not met | pass9-384a, scripts/check_clock_tree.tcl |
| Clock slew | 60 ps at TT | 118.2 ps on 106 of 14,912 clock pins (`u_stage.g_entry[6].data[127]`); not met | pass9-384a |
| Port register skew | 5% of the period from the mean `clk` arrival | met (the sign-off run's clocks check); 37.5 ps at most in group-384b | pass9-384a |
| Scan | 16 chains, lengths within one | 16 chains of 928 and 929 flops and 4 lockup latches, every link as the chain file lists; shift (1,130 cycles), capture (2 patterns of 14,856 flops), BIST through the TAP and TAP simulations pass on the final netlist | pass9-384a |
| Modes | func, shift, capture, bist | every mode timed at SS, TT and FF; constraints, exceptions, corners and SDC checks pass | pass9-384a |
| Routing | no overflow, M1 to M7 | 117 overflowing edges at the first global route, 8,540 router violations after the tenth pass (8,554 as the sign-off run counts them), 9 DRC rules with 179 markers in the 103 of 513 windows that the deck read (400 markers in 9 rules with `--seed 2`), 415 LVS shorts; over the whole die 757 metal gaps below the layer's smallest spacing on M1 to M7 (scripts/check_metal_gaps.py, which stands in where the deck drops gaps at short edges and corners); not met | pass9-384a (runs/route_passes.rst) |
| Slew, capacitance | Liberty limits | 346 pins over the slew limit at SS (worst 0.606 ns against 0.32 ns), no driver over its capacitance; slew not met | pass9-384a |
| Power | workload at full rate | 70.49 mW at SS, an estimate (macro power as stated) | pass9-384a |
| Static IR drop | 3% at 1.25x power (2.4% at the workload) | 2.12% (13.3 mV) on VDD and 1.86% on VSS at the workload; by mode on VDD 0.50% in shift and 0.95% in bist from simulation, 1.08% in func and capture on an assumed activity (scripts/ir_by_mode.tcl) | pass9-384a |
| Port budgets | 40 to 55% external, by interface | `dsp_tready` misses setup by 47.5 ps at SS in func, capture and bist, and `cpl_tdata[68]` misses hold by 1.1 ps at FF in every mode; every other interface meets setup and hold (next worst hold 2.1 ps on `stg_tdata[49]`); not met | pass9-384a, runs/results_by_mode.rst |
| Abstract port timing | views within 10 ps of the block | 615 ports within 4.4 ps in every mode at both corners (largest on `tdo`) | pass9-384a, scripts/check_abstract.tcl |
| RTL equivalence | every register matched | the final netlist proved equal to the synthesized netlist of the current RTL, and matched to the RTL, register by register | pass9-384a |
| SLVT share | at most 35% of cells | 14.68% (19,272 of 131,279) | scripts/check_slvt.tcl on the final database |

## Open items

The following table lists every item that is not met, with its best figure,
the run that gave it, its cause and the number of attempts made on it
(runs/open_items.rst). Each also stands in signoff/pending, with the
figures of pass9-384a. The routed figures of the current RTL meet or
better every figure of cone-384b-route, the last layout before the class
correction after a keep-alive winner: setup at SS -659.2 against
-824.7 ps, 8,540 against 27,693 router violations, 179 against 1,051 DRC
markers in the same windows, 415 against 888 LVS shorts, 346 against 389
pins over the slew limit, and no driver over its capacitance in either
(runs/route_passes.rst section 4).

| Item | Best figure | Run | Cause | Attempts |
|---|---|---|---|---|
| Setup at SS | -658.2 ps routed (-659.2 ps in pass9-384a); dsp_tready -47.5 ps | group-384b, pass9-384a | The pick loop and the correction flag cross the arbiter band two or three times, and their margin moves by 100 to 300 ps with placement and with the clock tree at global route | 8 |
| Hold | -37.0 ps at FF routed, 176 endpoints (-37.3 ps, 180 endpoints, in pass9-384a), write buffer data into staging bank 1; meets at SS; the port `cpl_tdata[68]` misses by 1.1 ps at FF in pass9-384a | group-384b, pass9-384a | The hold repair on the global route (15 ps margin) works on that route's parasitics only, and no repair follows the detailed route | 8 |
| Clock insertion and skew | 416.5 ps and 126.7 ps routed at SS in func; 372.4 ps and 84.2 ps at global route with the trunks on M6 and M7 | pass9-384a, clkm6-384a | Clock trunks detour at global route in the congested arbiter band; trunks on M6 and M7 raise the overflow by 60% | 5 |
| Clock slew at TT | 70.4 ps on 17 pins | mend-384a-eco | Staging entry leaves on long detoured wires (118.2 ps on 106 pins in pass9-384a, `u_stage.g_entry[6].data[127]`) | 4 |
| Slew | 338 pins over the slew limit (346 in pass9-384a) | pbgr-384a-route | Nets lengthened by the route beyond the 30% margin of the repair on the global route | 4 |
| Global route overflow | 117 | group-384b, pass9-384a | One column at x 100 to 120 um over staging bank 1 and through the arbiter band, on M4, M6 and M2, filled by the arbiter's reads of the per-queue state | 7 |
| Detailed route, DRC, LVS | 8,540 violations, 179 DRC markers in 9 rules, 415 shorts and 757 metal gaps below the smallest spacing over the whole die | pass9-384a | M2 to M4 end-of-line and cut spacing and shorts, mostly in the arbiter band, left after the route's tenth pass, the last at the same cost of a violation | 5 |
| Mutant survivor | 29 of 30 mutants caught | group-384b, `make test` | The keep-alive class cases put slot 6 of the even groups in the urgent admin role and of the odd groups in the high role, so a mask inverted for one class of one group is caught only in those pairs; the survivor traces to group 8, most likely its high class | 1 |

The abstract port timing, open on release 1.0, has passed since
pbgr-384a-route (runs/open_items.rst section 7), and scan capture since
mend-384a-eco (section 8). Port register skew, open in mend-384a-eco,
meets in group-384b and pass9-384a.

## Layout of the current RTL

The stages of pass9-384a through the global route and its repairs ran
from an empty build folder in run group-384c, and its detailed route,
filler and final stages ran on them at commit 1010cf0. The sign-off run
and own checks read it at the same RTL:

    make final        # about 4 h from an empty folder: 8 threads, detailed route 12
    signoff run signoff/sqs.toml -j 8 --record --out build/signoff
    make -k -j2 signoff-checks check-abstract ir-modes
    make results-by-mode RESULTS_RUN=pass9-384a

`make final` needs 30 GiB of available memory for the detailed route,
which peaked at 27.1 GiB (28,431,180 KiB) with 12 threads; with less, the
route stage stops before it routes and names the memory it needs
(flow/route_memory.sh). The other stages need much less. `make signoff`
runs the same steps in one command. The routed ECO of the earlier layout
mend-384a-eco (flow/eco_mend.tcl, flow/eco_mend_route.tcl and
flow/eco_route.tcl, `make eco-mend`) is not used by this layout. It runs
on the detailed route of commit 9b91859 at commits 89107b0 to 4ba64ff,
whose RTL it matches (runs/mend.rst), and stays in the tree, outside `make
signoff` and CI. The routed timing ECO of flow/eco.tcl, which shares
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
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with
KLayout's module (`klayout`, which CI installs from PyPI where it is
missing). `make model` also needs rumur (Debian package `rumur`) and gcc.

## Use

The test command is `make test`: the lock, design, bench, coverage and mutant
checks of `signoff`, then the BIST background check, the queue-count check,
the four-state check, the unit testbenches of tests/unit
(scripts/unit_tests.sh), the metal gap check on its case
(tests/cases/metal_gaps.txt), whose four gaps it must find, and the route
stage's memory stop on three memory reports (`make check-route-memory-case`). CI runs `make ci`, which adds synthesis, floorplan and
global placement, `signoff --early` on the placed database, the
floorplan and scan check after detailed placement, and the check of the
`clk` to `clk_csr` phase tolerance in every mode's constraints.

| Target | Action |
|---|---|
| `make test` | Sign-off checks on the sources and the own checks |
| `make ci` | `make test`, the flow through placement, early constraint check, floorplan check, clock phase check |
| `make model` | Murphi models of the credit protocol and pipelines (outside CI) |
| `make formal` | Proofs of two arbiter terms that the bench cannot reach (outside CI): the configuration-load term of the correction flag at 64 and 384 queues, and the left-zero term of a landing last command at 64 and 128 |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Flow stages, each rerun only when its inputs change; `make grt` routes globally, repairs slew and capacitance on that route, routes again, repairs hold on the second route and then hold between `clk` and `clk_csr` in each mode (flow/grt_crossing.tcl); `make eco` runs the post-route ECO when config.mk turns it on, then places the filler cells |
| `make eco-mend` | The routed ECO of run mend-384a (flow/eco_mend.tcl), at commits 89107b0 to 4ba64ff only, not used by the current layout: resynthesizes the RTL for the equivalence check, changes the detailed route of commit 9b91859 (runs/mend.rst), routes the changed nets and writes the final views; `make eco-mend-route` takes up a detailed route that ran out of attempts |
| `make clock-phase-check` | Uncertainty on the paths between `clk` and `clk_csr` in every mode, for setup and hold in both directions, against each clock's own margin plus the 30 ps phase tolerance of integration section 3.1 |
| `make placed-timing-check` | Worst setup slack after detailed placement in func, capture and bist at SS with estimated parasitics, against -56 ps (five percent of the period) |
| `make signoff-checks` | Own checks of the final database: SLVT share, outline, clock insertion delay and spread at both corners, setup and hold between `clk` and `clk_csr` with the phase tolerance at both corners, one corner loaded (scripts/check_clock_pair.tcl), the chain order against the scan connections, the netlist simulations of scan shift, scan capture, BIST through the TAP and the TAP (`CHECK_NETLIST` names another netlist), and the gaps on M1 to M7 of the final GDS below each layer's smallest spacing, over the whole die and at any edge length (scripts/check_metal_gaps.py) |
| `make signoff` | Every stage to GDS from the current RTL, then the whole `signoff` run, the own checks, the hand-off views and their check and the IR drop by mode in four parallel jobs (`SIGNOFF_JOBS`), then the tables by mode; fails if any of them fails. With two more sign-off runs beside it, the 47 GB machine ran out of memory |
| `make signoff-run` | The whole `signoff` run on the final database, into build/signoff |
| `make results-by-mode` | Writes runs/results_by_mode.rst (setup and hold by mode and corner, port slack by interface, clock arrival by clock, IR drop by rail and mode) from build/signoff and the IR tables of `make ir-modes` |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, Liberty and port timing of each mode and corner, constraints, scan chain order and pin and bump map in build/handoff, from `HANDOFF_ODB` (by default the final database, which is built first) |
| `make check-abstract` | Port slack of the abstract LEF and Liberty against the block's own, in every mode at both corners, within 10 ps |
| `make ir-modes` | Static IR drop of each mode at its own activity on the final database, from VCDs of the shift and BIST netlist simulations (func and capture on an assumed activity) |
| `make bumps` | Regenerates signoff/sqs.bumps.toml, the bump feed points, from the floorplan |

Open items stand in signoff/pending with their figures: the sign-off
command's open checks of pass9-384a under its own keys, and the clock tree
and the metal gaps under the project's. The metal gap row's reason starts
with 'tool:', because the sign-off deck reads a sample of windows and drops
gaps at short edges, and scripts/check_metal_gaps.py stands in for it. Items of the project's own floorplan check are listed
as `floorplan.NAME`, and none is open.

The statement of work estimated about 50,000 placed cells. `QUEUES` is set
to 384, the accepted value nearest that estimate. The locked limits give
`cells = 100000`, and the size check, which counts cells without buffers
and ties, allows up to 150,000. The die area of the outline frozen at RTL
freeze (48,556 um2) is a goal of the locked limits.
