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
off**. Release 1.0 (section "Release 1.0") is commit 21415df, built by
`make signoff` from an empty build folder, and its sign-off leaves setup,
hold, clocks, electrical rules, routing, DRC and LVS open. The latest
routed database, run cone-384b-route (the release RTL with the flow of
commit bd2507f), gives SIGNOFF OPEN with the same six checks open, and
fails the own clock tree check (runs/routed_cone.rst). The RTL of the
current commit mends the keep-alive scanner and requests, the staging
ready, the class correction after a keep-alive winner, the TAP update edge,
the prescaler restart, the BIST status held over a core reset and the
storage of test mode 3, and the constraints time a 30 ps phase tolerance
between `clk` and `clk_csr`. That RTL has been laid out to global route
only (run mend-384a, runs/mend.rst), where it overflows by 27,683 edges,
and it has not been routed in detail or signed off. The figures below
therefore come from earlier RTL.
Every open item is listed with its best figure and cause in section "Open
items" below, and runs/open_items.rst gives the attempts made on each.

![Routed sqs, QUEUES = 384, run cone-384b-route: signal wires on M2 to M7, with the six staging banks along the south edge](runs/sqs_route_cone_384.png)

The block is built with `QUEUES` = 384 (six staging banks, ten macros).
The statement estimated about 50,000 placed cells. At 384 queues, the
accepted value nearest that estimate, synthesis gives 117,673 cells and the
final database holds 123,678 placed cells in release 1.0 and 128,829 in
cone-384b-route, whose flow adds the repair buffers of the global route.
The RTL of commit 1d209e6 synthesizes to 118,508 cells (run store-384a). RTL freeze is
declared at commit c8c35a9 (runs/rtl_freeze.rst), with the outline of
runs/outline.txt, which stays fixed. After the freeze, commits 0cb1efc,
abe27e8 and 15aeb5a changed the arbiter for placed timing, commit f36318d
returned it to the state of commit abe27e8, commit addb85e laid the
staging row's buses out along the bank pairs and passed the winner's
number from the arbiter (runs/congestion.rst sections 6 and 7), and commit
f7a687b loads the keep-alive time flops through an enable instead of 64
clock gates, because their gated leaves caused the routed clock misses
(runs/ungated_times.rst). Port behaviour is unchanged throughout. The
commits after the release move the port buffers to their pins and repair
slew on the global route (runs/port_buffers.rst, runs/grt_repair.rst),
which run pbgr-384a-route routed in detail. The flow of commit bd2507f
also moves the output registers' input gates to the pins and buffers the
scan outputs (runs/port_buffers.rst section 6), which run cone-384b-route
routed in detail. Commit 1d209e6 makes the dispatch store's read defined
for every pointer value, which the scan capture check needs
(runs/scan_capture.rst), and commit 8f9de89 repairs hold on the global
route (runs/grt_hold.rst). The picture shows the routed database of
cone-384b-route.

## Targets and results

The following table gives each target with the figure measured so far and the
run that measured it. Unless stated, figures come from run
cone-384b-route: the RTL of release 1.0 with the flow of commit bd2507f,
routed in detail and measured by the `signoff` command and the own checks
of `make signoff` on its final database (runs/routed_cone.rst,
runs/results_by_mode.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Completion rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Bench | 12 runs pass | 12 of 12 (17 of 17 items), 43 s of simulation in all | `make test` |
| Coverage | 90% of lines and branches | 100% of lines (1,503), 100% of branches (623, with the scan-only read of the dispatch store excluded) | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (the keep-alive step survivor of this draw is caught by `+test=keepalive`) | `make test` |
| Credit counts at arbitration | 6 cycles after the completion register | 4 by design (C4), 5 for a queue alone in its class (class flags a cycle old) | bench `+test=limits`, `+test=forward` |
| BIST report | within 20,000 cycles | 6,661 cycles for a first run, 6,664 for a run that clears a held result (about 6,900 at most, with the wait for the TAP to drop done) | tests/unit/bist_tb.sv, bench `+test=bist` |
| Placed cells | about 50,000, an estimate | 117,673 synthesized and 128,829 placed at `QUEUES` = 384 (123,678 in release 1.0); 118,508 synthesized for the RTL of commit 1d209e6 and 121,323 for the current RTL | cone-384b-route, store-384a, mend-384a |
| Outline | 3:2 at 52%, fixed at freeze | core 264.492 by 176.310 um, 51.66% at floorplan (51.72% for the RTL of commit 1d209e6, 52.33% for the current RTL) | cone-384b-route, mend-384a, scripts/check_outline.tcl |
| Clock, core | 900 MHz at SS | -824.7 ps at SS and -163.0 ps at FF in func, capture and bist, extracted parasitics, in the pick loop (-812.9 ps in pbgr-384a-route); shift meets by 2,638.0 ps; not met | cone-384b-route |
| Hold | SS and FF, 8 ps uncertainty | -92.8 ps at SS on an arbiter scan link and -184.6 ps at FF on write buffer entries into staging bank data inputs; the hold repair on the global route of commit 8f9de89 reads -14.1 ps at FF at global route, not routed; not met | cone-384b-route, store-384a-hold |
| Insertion delay, skew | 350 ps, 80 ps | 609.8 ps and 303.6 ps at SS, 478.0 ps and 279.2 ps at FF, at arbiter flops behind detoured clock trunks (534.8 and 236.0 ps at SS in release 1.0); not met | cone-384b-route, scripts/check_clock_tree.tcl |
| Clock slew | 60 ps at TT | 131.8 ps on 22 of 14,904 clock pins, at gated dispatch store leaves; not met | cone-384b-route |
| Scan | 16 chains, lengths within one | 16 chains of 928 flops and 6 lockup latches; shift, capture, BIST through the TAP and TAP simulations pass on the final netlist; the capture pass rests on loads that did not reach the store read that failed pbgr-384a-route, and the RTL fix passes 26 patterns on the placed netlist of store-384a (runs/scan_capture.rst) | cone-384b-route, store-384a |
| Modes | func, shift, capture, bist | every mode timed at SS, TT and FF; constraints, exceptions and corners checks pass | cone-384b-route |
| Routing | no overflow, M1 to M7 | 1,378 overflowing edges at global route, 27,693 router violations after four passes, 13 DRC rules with 1,051 markers, 888 LVS shorts; not met | cone-384b-route |
| Slew, capacitance | Liberty limits | 389 pins over the slew limit, no driver over its capacitance, every port buffered (5,718 and 26 in release 1.0); not met | cone-384b-route |
| Power | workload at full rate | 70.64 mW at SS, an estimate (macro power as stated) | cone-384b-route |
| Static IR drop | 3% at 1.25x power (2.4% at the workload) | 2.13% (13.39 mV) at the workload; by mode 0.50% in shift and 1.24% in bist on VDD (scripts/ir_by_mode.tcl) | cone-384b-route |
| Port budgets | 40 to 55% external, by interface | dsp_tready misses setup by 201.4 ps at SS; hold at FF misses on cpl_tdata[84] (-14.9 ps), scan_in[12] (-5.4 ps), stg_tdata[9] (-5.1 ps) and scan_out[3] (-0.7 ps); every other interface meets; port register skew 60.4 ps against 55.6 ps on 1 of 418 port registers in capture; not met | cone-384b-route, runs/results_by_mode.rst |
| Abstract port timing | views within 10 ps of the block | 615 ports within 2.9 ps in every mode at both corners | cone-384b-route, scripts/check_abstract.tcl |
| RTL equivalence | every register matched | every register proved on the final database | cone-384b-route |
| SLVT share | at most 35% of cells | 15.91% (20,497 of 128,829) | scripts/check_slvt.tcl on the final database |

## Open items

The following table lists every item that is not met, with its best figure,
the run that gave it, its cause and the number of attempts made on it
(runs/open_items.rst). Each also stands in signoff/pending, with the
figures of cone-384b-route.

| Item | Best figure | Run | Cause | Attempts |
|---|---|---|---|---|
| Setup at SS | -812.9 ps routed, -199.1 ps after the tree with the staging valids joined at the root; dsp_tready -201.4 ps routed with the output registers' input gates at the pins | pbgr-384a-route, rootlane-384a, cone-384b-route | The pick loop and the correction flag cross the arbiter band two or three times, and their margin moves by 100 to 300 ps with placement and with the clock tree at global route (-634.4 and -747.8 ps at global route for two netlists that differ in one read decode) | 6 |
| Hold | -92.8 ps at SS (cone-384b-route) and -144.0 ps at FF (pbgr-384a-route) routed; -14.1 ps at FF at global route with the hold repair on that route | cone-384b-route, pbgr-384a-route, store-384a-hold | Hold was repaired only on placement parasitics, against a port reference register picked before the tree's branch delays; the routed misses are bridge paths from clk_csr, write buffer entries into staging bank data inputs and input ports. The repair on the global route (commit 8f9de89) is routed (store-384b-route) but not yet timed | 7 |
| Clock insertion and skew | 534.8 ps and 236.0 ps routed; 372.4 ps and 84.2 ps at global route with the trunks on M6 and M7 | release 1.0, clkm6-384a | Clock trunks detour at global route in the congested arbiter band (609.8 ps in cone-384b-route); trunks on M6 and M7 raise the overflow by 60% | 5 |
| Clock slew at TT | 75.9 ps on 28 pins | release 1.0 | Gated dispatch store leaves (131.8 ps on 22 pins in cone-384b-route) | 4 |
| Slew, capacitance | 338 pins over the slew limit; no capacitance or port buffer miss | pbgr-384a-route, cone-384b-route | Nets lengthened by the route beyond the 30% margin of the repair on the global route (389 pins in cone-384b-route) | 4 |
| Global route overflow | 953 | rowbus-384a | One column at x 120 to 140 um from the centre gap up through the arbiter band, on M6 and M4; cone-384b overflowed by 1,378 | 5 |
| Detailed route, DRC, LVS | 25,327 violations, 13 rules (957 markers), 905 shorts | pbgr-384a-route | M2 to M4 end-of-line and cut spacing in the arbiter band, from the overflowing global route (27,693, 1,051 and 888 in cone-384b-route) | 3 |
| Scan capture | passes on the routed cone-384b-route and on 26 patterns of the placed store-384a, not yet on a routed database of the fixed RTL | cone-384b-route, store-384a | The release RTL read past the seven-entry dispatch store on an unreachable scan load of its read pointer (153 flops unknown in pbgr-384a-route); commit 1d209e6 reads the last entry instead | 1 |

The abstract port timing, open on release 1.0, passes on
pbgr-384a-route and cone-384b-route (runs/open_items.rst section 7).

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
| `make clock-phase-check` | Uncertainty on the paths between `clk` and `clk_csr` in every mode, for setup and hold in both directions, against each clock's own margin plus the 30 ps phase tolerance of integration section 3.1 |
| `make placed-timing-check` | Worst setup slack after detailed placement in func, capture and bist at SS with estimated parasitics, against -56 ps (five percent of the period) |
| `make signoff-checks` | Own checks of the final database: SLVT share, outline, clock insertion delay and spread at both corners, the chain order against the scan connections, and the netlist simulations of scan shift, scan capture, BIST through the TAP and the TAP (`CHECK_NETLIST` names another netlist) |
| `make signoff` | Every stage to GDS, then the whole `signoff` run, the own checks, the hand-off views and their check and the IR drop by mode in four parallel jobs (`SIGNOFF_JOBS`), then the tables by mode; fails if any of them fails. With two more sign-off runs beside it, the 47 GB machine ran out of memory |
| `make signoff-run` | The whole `signoff` run on the final database, into build/signoff |
| `make results-by-mode` | Writes runs/results_by_mode.rst (setup and hold by mode and corner, port slack by interface, clock arrival by clock, IR drop by rail and mode) from build/signoff and the IR tables of `make ir-modes` |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, Liberty and port timing of each mode and corner, constraints, scan chain order and pin and bump map in build/handoff, from `HANDOFF_ODB` (by default the final database, which is built first) |
| `make check-abstract` | Port slack of the abstract LEF and Liberty against the block's own, in every mode at both corners, within 10 ps |
| `make ir-modes` | Static IR drop of each mode at its own activity on the final database, from VCDs of the shift and BIST netlist simulations (func and capture on an assumed activity) |
| `make bumps` | Regenerates signoff/sqs.bumps.toml, the bump feed points, from the floorplan |

Open items stand in signoff/pending with their figures: the sign-off
command's open checks of cone-384b-route under its own keys, and the
clock tree and the scan capture under the project's. Items of the project's own floorplan check
are listed as `floorplan.NAME`, and none is open.

The statement of work estimated about 50,000 placed cells. `QUEUES` is set
to 384, the accepted value nearest that estimate, and the current RTL gives
121,323 synthesized cells (run mend-384a; 118,508 in store-384a and 117,673
in release 1.0).
The locked limits give `cells = 100000`, so the size check allows up to
150,000 synthesized cells. The die area of the outline frozen at RTL freeze
(48,556 um2) is a goal of the locked limits.
