# milksnake

milksnake is the dot-gain compensating tone reproduction engine of a laser
press controller, one per colour separation. It takes a screened contone
stream of two pixels per clock, corrects dot gain by tone, local coverage
(a 5x5 window with 36 programmable templates) and screen, and sends two
12-bit laser pulse codes per clock to the imaging head. It is a flat block
in IHP SG13G2 at 118 MHz, with 15 SRAM macros and an AXI4-Lite port for its
tables and registers.

![routed layout of revision A](runs/milksnake_layout.png)

Two revisions share one floorplan, power grid, clock tree and pin set.
Revision A is the design as built by the flow. Revision B adds a residual
clamp, enabled by MODULATION_CONTROL bit 1, as a functional ECO on
revision A's routed layout (`doc/plan.rst`, Revision B).

## Targets and results

Figures come from the whole sign-off runs signoff-4 (revision A) and
signoff-5 (revision B), on the layouts built by commit @COMMIT@. Slack is
sign-off's, with its own extraction, 5% OCV and 250 ps of setup
uncertainty, at the slow corner (1.08 V, 125 C) for setup and the fast
corner for hold.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| line period, source always valid | <= 2,079 cycles | 2,050 | 2,050 | bench `test=workload` |
| latency, last input pixel of a window to its pulse code | <= 18 cycles | 16 | 16 | bench `test=workload` |
| core clock 118 MHz (8.474 ns), setup slack | >= 0 | +1.068 ns | +0.235 ns | signoff-4, signoff-5 |
| hold slack, both modes | >= 0 | +0.076 ns | +0.054 ns | signoff-4, signoff-5 |
| modulator loop, setup slack | >= 0 (2 ns kept for revision B) | 2.08 ns (flow) | 0.41 ns (flow), 0.235 ns (sign-off) | closure-1, eco-2 |
| ECO size | <= 300 cells added or moved | | 215 (196 added, 19 moved; 91 removed, 49 resized) | signoff-5 |
| core clock insertion | <= 3.0 ns | 1.76 ns | 1.76 ns | signoff-4, signoff-5 |
| clock skew | <= 0.6 ns | 0.125 ns | 0.125 ns | signoff-4, signoff-5 |
| clock-path slew, every tree pin, every corner | <= 0.2 ns | 0.169 ns (slow) | 0.169 ns (slow) | own clock-tree-check |
| SRAM read-data load, slow corner | <= 64 fF | 29.6 fF | 29.6 fF | own clock-tree-check |
| TopMetal1 supply shapes and pins | >= 1.9 um (TopVia2 with enclosure) | 44, all 6 um | 44, all 6 um | own gds-check |
| global routing | no edge over reduced capacity | 0 | not rerouted globally | closure-1 |
| utilization at floorplan | 53% | 52.9% | same layout | check-floorplan |
| outline | near 1.6:1, die <= 3,004,000 um2 | core 2,162.4 x 1,353.2 um (1.598:1), die 3,003,028 um2 | same | signoff-4 |
| size | 30,000 cells planned, 60,000 ceiling | 22,818 synthesized, 29,970 placed | 22,875 synthesized, 30,075 placed | signoff-4, signoff-5 |
| static IR drop | <= 3% per rail | 0.099% | 0.099% | signoff-4, signoff-5 |
| power, workload | recorded | 24.1 mW | 24.1 mW | signoff-4, signoff-5 |
| DRC, LVS, antennas, router | clean | clean | clean | signoff-4, signoff-5 |
| line and branch coverage | >= 90% | 99.7%, 99.2% | 99.7%, 99.3% | signoff-4, signoff-5 |
| mutants caught | >= 26 of 30 and 14 of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | signoff-4, signoff-5 |

## Status

@STATUS@

## Using it

You need the machine's tools: `signoff` (the sign-off command, which the
project does not copy or wrap), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys
and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform
in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both revisions, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan check, and the ECO's proof against revision B's RTL (each check also on its bad case) |
| `make synth`, `make place`, `make gds` | synthesis, the layout through detailed placement, and revision A to GDS |
| `make eco`, `make eco-gds` | revision B: the ECO stage on revision A's routed database, and its GDS |
| `make handoff` | both revisions' views, in `build/handoff/revision_a` and `build/handoff/revision_b` |
| `make signoff` | rebuilds both revisions from a clean checkout, runs each whole sign-off and the project's own checks |

Make `build/` a link to a folder outside the checkout if you like; every
generated file goes there.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `milksnake` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the flow and for each sign-off mode |
| `flow/` | layout scripts, one per stage, and `settings.tcl` |
| `scripts/` | the project's own checks and the layout picture |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job, versions |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `eco/` | revision B as patches of the RTL, the testbench and the design file |
| `runs/` | runs table, run records and pictures |
| `tests/cases/` | inputs that the project's own checks must fail on |
