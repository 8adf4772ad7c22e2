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

![Globally placed sqs, QUEUES = 384](runs/sqs_gpl_384.png)

The block is built with `QUEUES` = 384 (six staging banks, ten macros), the
accepted value nearest the planned 50,000 cells. It is **not signed off**. This tree holds the trial netlist: the
specification, the formal models, the full RTL, the testbench, the
constraints of the four modes and the flow through placement. Routing, the
clock trees and the full sign-off run are the next work. RTL freeze has not
been declared.

## Targets and results

The following table gives each target with the figure measured so far and the
run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Bench | 12 runs pass | 11 of 12 at 384 queues (`+test=wrr` open), 12 of 12 at 512 | `signoff run --only bench` |
| Completion rate | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Credit counts at arbitration | 6 cycles after the completion register | 4 by design (C4); at most 10 edges from handshake to `dsp_tvalid` against a bound of 12 | bench `+test=limits`, `+test=forward` |
| BIST report | within 20,000 cycles | 6,661 cycles (done 6,799 after the TAP start) | tests/unit/bist_tb.sv, bench `+test=bist` |
| Placed cells | about 50,000 | 122,231 synthesized at `QUEUES` = 384 | runs/trial_synthesis.rst |
| Outline | 3:2 at 52% | core 272.16 by 181.44 um, 52.03% at floorplan (not frozen) | runs/trial_synthesis.rst |
| Clock, core | 900 MHz at SS | WNS -443 ps at global placement, not met (arbiter pick loop) | runs/trial_synthesis.rst |
| Insertion delay, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| Modes | func, shift, capture, bist | constraints pass `signoff --early` on the placed database | runs/trial_synthesis.rst |
| Static IR drop | 3% at 1.25x power (2.4% at the workload) | not measured | |
| SLVT share | at most 35% of cells | 16% of synthesized cells | runs/trial_synthesis.rst |
| Mutants | 85% of 30 | 20 of 30 at 512 queues; not run at 384 while `+test=wrr` fails | `signoff run --only mutants` |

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

The test command is `make test`: the lock, design, bench and mutant checks of
`signoff`, then the BIST background check, the queue-count check and the
four-state check. CI runs `make ci`, which adds synthesis, floorplan and
global placement, `signoff --early` on the placed database, and the
floorplan and scan check after detailed placement.

| Target | Action |
|---|---|
| `make test` | Sign-off checks on the sources and the own checks |
| `make ci` | `make test`, the flow through placement, early constraint check, floorplan check |
| `make model` | Murphi models of the credit protocol and pipelines (outside CI) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | Flow stages, each rerun only when its inputs change |

Open items stand in signoff/pending with their figures. Items of the
project's own floorplan check would be listed there as `floorplan.NAME`;
none is open. The locked
limits give `cells = 100000`, twice the statement of work's 50,000, so the
size check allows up to 150,000 synthesized cells. The project holds itself
to the statement's figure, which it misses by a factor of 2.4.
