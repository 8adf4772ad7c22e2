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
off**. Release 1.0 (section "Release 1.0") is built from the routed
database of run rowbus-384a (RTL of commit addb85e), whose sign-off leaves
setup, hold, clocks, electrical rules, routing, DRC and LVS open. Every
open item is listed with its best figure and cause in section "Open items"
below, and runs/open_items.rst gives the attempts made on each.

![Routed sqs, QUEUES = 384, run rowbus-384a: signal wires on M2 to M7, with the six staging banks along the south edge](runs/sqs_route_rowbus_384.png)

The block is built with `QUEUES` = 384 (six staging banks, ten macros).
The statement estimated about 50,000 placed cells. At 384 queues, the
accepted value nearest that estimate, synthesis gives 112,737 cells and the
final database holds 121,241 placed cells (run rowbus-384a). RTL freeze is
declared at commit c8c35a9 (runs/rtl_freeze.rst), with the outline of
runs/outline.txt, which stays fixed. After the freeze, commits 0cb1efc,
abe27e8 and 15aeb5a changed the arbiter for placed timing, commit f36318d
returned it to the state of commit abe27e8, and commit addb85e laid the
staging row's buses out along the bank pairs and passed the winner's
number from the arbiter (runs/congestion.rst sections 6 and 7). Commit
f7a687b, after release 1.0, loads the keep-alive time flops through an
enable instead of 64 clock gates, because their gated leaves caused the
routed clock misses; that RTL has been taken through global route only (run
ungated-384a, runs/ungated_times.rst). Port behaviour is unchanged
throughout. The picture shows the routed database of commit addb85e.

## Targets and results

The following table gives each target with the figure measured so far and the
run that measured it. Unless stated, figures come from run rowbus-384a: the
RTL and flow of commit addb85e, routed in detail and measured by the
`signoff` command and the own checks on its final database
(runs/routed_rowbus.rst). The routed pass is the frozen RTL (commit c8c35a9)
with the flow of commit 9ea0aab.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Completion rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Bench | 12 runs pass | 12 of 12 (17 of 17 items) | `make test` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (the last-flag survivor of this draw is caught by `+test=limits`) | `make test` |
| Credit counts at arbitration | 6 cycles after the completion register | 5 by design (C5) | bench `+test=limits`, `+test=forward` |
| BIST report | within 20,000 cycles | 6,661 cycles | tests/unit/bist_tb.sv, bench `+test=bist` |
| Placed cells | about 50,000, an estimate | 112,737 synthesized and 121,241 placed at `QUEUES` = 384 | rowbus-384a |
| Outline | 3:2 at 52%, fixed at freeze | core 264.492 by 176.310 um, 51.14% at floorplan | rowbus-384a, scripts/check_outline.tcl |
| Clock, core | 900 MHz at SS | -887.3 ps at SS and -223.5 ps at FF in func, capture and bist, extracted parasitics, in the pick loop and the correction flag; shift meets by 2,545.3 ps; not met | rowbus-384a |
| Hold | SS and FF, 8 ps uncertainty | -238.0 ps at SS and -241.2 ps at FF, on scan links between keep-alive time flops; 2,180 hold buffers after the tree (1,847 with the current RTL, ungated-384a); not met | rowbus-384a, runs/congestion.rst section 7 |
| Insertion delay, skew | 350 ps, 80 ps | 628.7 ps and 318.9 ps at SS, 471.5 ps at FF, at the keep-alive time flops' gated leaves; 290.5 to 342.5 ps and 37.8 to 53.1 ps with estimated parasitics (balance-384f); not met | rowbus-384a, runs/clock_tree.rst |
| Scan | 16 chains, lengths within one | 16 chains of 928 flops and 4 lockup latches; shift, capture, BIST through the TAP and TAP simulations pass on the final netlist | rowbus-384a, runs/routed_rowbus.rst |
| Modes | func, shift, capture, bist | every mode timed at SS, TT and FF; constraints, exceptions and corners checks pass | rowbus-384a |
| Routing | no overflow, M1 to M7 | 953 overflowing edges at global route, 30,404 router violations after four passes; not met | rowbus-384a |
| Power | workload at full rate | 68.36 mW at SS, an estimate (macro power as stated) | rowbus-384a |
| Static IR drop | 3% at 1.25x power (2.4% at the workload) | 2.10% (13.25 mV) at the workload; by mode 0.65% in shift and 1.37% in bist on VDD (scripts/ir_by_mode.tcl) | rowbus-384a, runs/power_grid.rst |
| Port budgets | 40 to 55% external, by interface | dsp_tready misses setup by 99.2 ps at SS; hold at FF misses on scan_in[9] (-219.9 ps), scan_out[5] (-6.9 ps in shift and capture), rst_n (-10.8 ps) and cpl_tdata[64] (-0.7 ps); every other interface meets, outputs by 310.0 ps or more; port register skew 211.6 ps against 55.6 ps at two keep-alive time flops on scan ends; not met | rowbus-384a, runs/results_by_mode.rst |
| RTL equivalence | every register matched | every register proved on the final database | rowbus-384a |
| SLVT share | at most 35% of cells | 16.77% (20,332 of 121,241) | scripts/check_slvt.tcl on the final database |

## Open items

The following table lists every item that is not met, with its best figure,
the run that gave it, its cause and the number of attempts made on it
(runs/open_items.rst). Each also stands in signoff/pending.

| Item | Best figure | Run | Cause | Attempts |
|---|---|---|---|---|
| Setup at SS | -887.3 ps routed, -199.1 ps after the tree with the staging valids joined at the root | rowbus-384a, rootlane-384a | The pick loop and the correction flag cross the arbiter band two or three times, and their margin moves by 100 to 160 ps with placement and by up to 300 ps with the clock tree at global route | 4 |
| Hold | -238.0 ps at SS, -241.2 ps at FF | rowbus-384a | Scan links between keep-alive time flops whose gated clock leaves detoured in the route; two post-route ECO trials did not finish their reroute; the current RTL has no gated keep-alive leaves and is not yet routed | 6 |
| Clock insertion and skew | 628.7 ps and 318.9 ps routed, 342.5 ps and 53.1 ps estimated | rowbus-384a, balance-384f | A keep-alive leaf drives 13 flops over 56 by 47 um with 88.7 fF of routed wire, because each controller's time flops are placed by bit; leaves split by span made the global route worse (runs/leaf_span.rst); the current RTL puts these flops on the register tree | 4 |
| Clock slew at TT | 768.2 ps on 120 pins | rowbus-384a | The same keep-alive leaves | 4 |
| Slew, capacitance | 6,486 pins, 38 drivers | rowbus-384a | Nets lengthened by the route; the one repair after a route (ECO trial rowbus-384a-eco2) did not finish its reroute | 1 |
| Global route overflow | 953 | rowbus-384a | One column at x 120 to 140 um above the centre gap; two later placements of the same netlist family overflowed by 11,127 and 11,814 | 5 |
| Detailed route, DRC, LVS | 30,404 violations, 14 rules (1,128 markers), 839 shorts | rowbus-384a | M2 to M4 end-of-line and cut spacing in the arbiter band, where global route asked for 90 to 99% of the M2 tracks | 3 |
| Abstract port timing | 27 of 615 ports beyond 10 ps, up to 14.3 ps | rowbus-384a | The Liberty abstract and the block differ on staging data inputs with slow internal nets | 1 |

## Release 1.0

Release 1.0 is commit d7da33e. Its sign-off verdict is **SIGNOFF FAIL**
with `signoff run signoff/sqs.toml --release`, and SIGNOFF OPEN in the
sign-off run of `make signoff`, where every failed check (routing, drc,
lvs, slack, clocks, electrical) stands on the pending list. Both ran on the
routed database of rowbus-384a, and both passed the other 22 checks, the
record check among them. `make signoff` also failed on the project's clock
tree check, the IR drop of func and capture at their assumed activity
(3.69%) and the abstract port timing check, and passed the netlist
simulations of scan shift, scan capture, BIST through the TAP and the TAP
(runs/release.rst). The results of each mode are in
runs/results_by_mode.rst.

`make signoff` ran as one command on commit d7da33e, with the flow stages
through detailed routing taken from run rowbus-384a, whose content keys
they matched. A run from an empty build folder, which takes about five and
a half hours, has not been made. To rebuild the release:

    git checkout d7da33e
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
checks of `signoff`, then the BIST background check, the queue-count check and
the four-state check. CI runs `make ci`, which adds synthesis, floorplan and
global placement, `signoff --early` on the placed database, and the
floorplan and scan check after detailed placement.

| Target | Action |
|---|---|
| `make test` | Sign-off checks on the sources and the own checks |
| `make ci` | `make test`, the flow through placement, early constraint check, floorplan check |
| `make model` | Murphi models of the credit protocol and pipelines (outside CI) |
| `make formal` | Proofs of two arbiter terms that the bench cannot reach (outside CI): the configuration-load term of the correction flag at 64 and 384 queues, and the left-zero term of a landing last command at 64 and 128 |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Flow stages, each rerun only when its inputs change; `make eco` runs the post-route ECO when config.mk turns it on, then places the filler cells |
| `make placed-timing-check` | Worst setup slack after detailed placement in func, capture and bist at SS with estimated parasitics, against -56 ps (five percent of the period) |
| `make signoff-checks` | Own checks of the final database: SLVT share, outline, clock insertion delay and spread at both corners, the chain order against the scan connections, and the netlist simulations of scan shift, scan capture, BIST through the TAP and the TAP (`CHECK_NETLIST` names another netlist) |
| `make signoff` | Every stage to GDS, the whole `signoff` run, the own checks, the hand-off views and their check, the IR drop by mode and the tables by mode; fails if any of them fails |
| `make results-by-mode` | Writes runs/results_by_mode.rst (setup and hold by mode and corner, port slack by interface, clock arrival by clock, IR drop by rail and mode) from build/signoff and the IR tables of `make ir-modes` |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, Liberty and port timing of each mode and corner, constraints, scan chain order and pin and bump map in build/handoff, from `HANDOFF_ODB` (by default the final database, which is built first) |
| `make check-abstract` | Port slack of the abstract LEF and Liberty against the block's own, in every mode at both corners, within 10 ps |
| `make ir-modes` | Static IR drop of each mode at its own activity on the final database, from VCDs of the shift and BIST netlist simulations (func and capture on an assumed activity) |
| `make bumps` | Regenerates signoff/sqs.bumps.toml, the bump feed points, from the floorplan |

Open items stand in signoff/pending with their figures: the sign-off
command's failed checks of the routed pass under its own keys, and the
clock tree under the project's. Items of the project's own floorplan check
are listed as `floorplan.NAME`, and none is open.

The statement of work estimated about 50,000 placed cells. `QUEUES` is set
to 384, the accepted value nearest that estimate, and the current RTL gives
117,683 synthesized cells (run ungated-384a).
The locked limits give `cells = 100000`, so the size check allows up to
150,000 synthesized cells. The die area of the outline frozen at RTL freeze
(48,556 um2) is a goal of the locked limits.
