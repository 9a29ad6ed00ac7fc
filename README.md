# milksnake

milksnake is the dot-gain compensating tone reproduction engine of a laser
press controller, one per colour separation. It takes a screened contone
stream of two pixels per clock, corrects dot gain by tone, local coverage
(a 5x5 window with 36 programmable templates) and screen, and sends two
12-bit laser pulse codes per clock to the imaging head. It is a flat block
in IHP SG13G2 at 118 MHz, with 15 SRAM macros and an AXI4-Lite port for its
tables and registers.

![routed layout](runs/milksnake_layout.png)

## Targets and results

The layout figures come from the whole sign-off run signoff-2
(`runs/signoff_2.rst`), which gave SIGNOFF PASS on the layout route-3,
built by commit 64e7d7c from the RTL of commit 209d123, with the testbench
of commit 758c879. Slack is sign-off's, with its own extraction, 5% OCV and
250 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| line period, source always valid | <= 2,079 cycles | 2,050 | bench `test=workload` |
| latency, last input pixel of a window to its pulse code | <= 18 cycles | 16, equal for every window | bench `test=workload` |
| core clock, setup at the slow corner (1.08 V, 125 C) | 118 MHz (8.474 ns), slack >= 0 | +0.959 ns | signoff-2 |
| hold, fast corner, both modes | slack >= 0 | +0.044 ns (shift), +0.071 ns (func) | signoff-2 |
| modulator loop reserve for revision B | >= 2 ns | 2.13 ns routed, 1.49 ns left with revision B placed | signoff-2, revision-b-1 |
| core clock insertion delay | <= 3.0 ns | 1.757 ns (1.876 ns by the own check) | signoff-2 |
| core clock skew | <= 0.6 ns | 0.157 ns (0.331 ns by the own check, with derates) | signoff-2 |
| utilization at floorplan | 53% | 52.9% | place-2 |
| outline | near 1.6:1 | core 2,162.4 x 1,353.2 um (1.598:1), die 2,182.56 x 1,375.92 um | place-2 |
| size | 30,000 cells planned, 60,000 ceiling | 22,818 synthesized at TEMPLATE_COUNT 36 | synthesis-1 |
| static IR drop | <= 3% per rail | 0.05%, fed over all 26 TopMetal1 pins of each rail | signoff-2 |
| DRC, LVS, antennas, router | clean | 0 markers, LVS clean, 0, 0 | signoff-2 |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | as required | signoff-2, own GDS check |
| line and branch coverage | >= 90% | 99.7% and 99.2% | signoff-2 |
| mutants caught | >= 85% and 70% | 28 of 30, 20 of 20 | signoff-2 |

## Status

Revision A is signed off: `make signoff` from a clean checkout rebuilt the
design to GDS and gave SIGNOFF PASS, and the project's own checks
(floorplan, clock tree, scan shift, reset, GDS) passed with their bad
cases failing (signoff-3, `runs/signoff_3.rst`). Closed: the specification
and reference model, the full RTL (frozen at commit 209d123), the
testbench with twelve runs, the flow to GDS and the hand-off views (`make
handoff`). Open: revision B, the functional ECO. It is prepared as
`eco/revision_b.patch` and trialled by re-synthesis
(`runs/revision_b_trial.rst`), but not yet applied to the routed database,
and it has no sign-off configuration yet.

## Using it

You need the machine's tools: `signoff` (the sign-off command, which the
project does not copy or wrap), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys
and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform
in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and the floorplan check (also on a bad case) |
| `make synth`, `make place` | synthesis, and the layout through detailed placement |
| `make signoff` | rebuilds everything from a clean checkout and runs the whole sign-off |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | runs table, run records and pictures |
| `tests/cases/` | inputs that the project's own checks must fail on |
