# milksnake

milksnake is the dot-gain compensating tone reproduction engine of a laser
press controller, one per colour separation. It takes a screened contone
stream of two pixels per clock, corrects dot gain by tone, local coverage
(a 5x5 window with 36 programmable templates) and screen, and sends two
12-bit laser pulse codes per clock to the imaging head. It is a flat block
in IHP SG13G2 at 118 MHz, with 15 SRAM macros and an AXI4-Lite port for its
tables and registers.

![placed layout](runs/milksnake_placed.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given
under Status. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and
250 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| line period, source always valid | <= 2,079 cycles | 2,050 | bench `test=workload` |
| latency, last input pixel of a window to its pulse code | <= 18 cycles | 16, equal for every window | bench `test=workload` |
| core clock | 118 MHz (8.474 ns) | placed setup WNS +0.84 ns, ideal clocks | `runs/place_2.rst` |
| modulator loop reserve for revision B | >= 2 ns | 2.01 ns placed | `runs/place_2.rst` |
| utilization at floorplan | 53% | 52.9% | `runs/place_2.rst` |
| outline | near 1.6:1 | 2,162.4 x 1,353.2 um core, 1.598:1 | `runs/place_2.rst` |
| size | 30,000 cells planned | 22,818 synthesized at TEMPLATE_COUNT 36 | `runs/synthesis_1.rst` |
| clock insertion, skew | <= 3.0 ns, <= 0.6 ns | not built yet | |
| static IR drop | <= 3% per rail | not measured yet | |
| DRC, LVS | clean | not routed yet | |

## Status

RTL, model and testbench are complete at full size. The flow runs through
placement. The clock tree, routing, GDS and the whole sign-off are open,
and so is revision B. Nothing is signed off yet. Open items stand in
`signoff/pending`.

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
