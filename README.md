# milksnake

milksnake is the dot-gain compensating tone reproduction engine of a laser
press controller, one per colour separation. It takes a screened contone
stream of two pixels per clock, corrects dot gain by tone, local coverage
(a 5x5 window with 36 programmable templates) and screen, and sends two
12-bit laser pulse codes per clock to the imaging head. It is a flat block
in IHP SG13G2 at 118 MHz, with a 140 MHz speed grade and a compact
derivative in 20% less die, 15 SRAM macros and an AXI4-Lite port for its
tables and registers.

![routed layout of revision A](runs/milksnake_layout.png)

Revision A is the design as built by the flow. Revision B adds a residual
clamp as a functional ECO on revision A's routed layout, and revision C
makes ERROR_COUNT saturate and CONFIG read REVISION 2 as a metal-only ECO
on revision B's. The 140 MHz grade (`milksnake_140`) is revision A's RTL
laid out anew at 7.142 ns on the same floorplan. The compact derivative
(`milksnake_compact`) is revision A's RTL at 118 MHz laid out anew in a die
of at most 2,400,000 um2 (`runs/compact.rst`). `doc/plan.rst` describes
each, and `doc/interface.rst` gives the ports and registers.

## Targets and results

Each figure names its run. signoff-11 to signoff-14 are the whole
sign-offs of revisions A, B and C and the grade with `--record`, at
commit a43e934 (`runs/release_1_3.rst`), and signoff-16 that of the
compact derivative at dd4b7bb (`runs/compact.rst`); the other runs are
listed in `runs/README.rst`. Slack is sign-off's, with its own
extraction, 5% OCV and 250 ps of setup uncertainty, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold.

| target | specification | revision A | revision B | revision C | 140 MHz grade | compact | run |
|---|---|---|---|---|---|---|---|
| line period, source always valid | <= 2,079 cycles | 2,050 | 2,050 | 2,050 | 2,050 | 2,050 | bench `test=workload` |
| latency, last input pixel of a window to its pulse code | <= 18 cycles | 16 | 16 | 16 | 16 | 16 | bench `test=workload` |
| ERROR_COUNT past 65,535 framing errors; CONFIG[11:8] REVISION | revision C: holds at 0xFFFF; reads 2 | wraps; 0 | wraps; 0 | 0xFFFF; 2 | wraps; 0 | wraps; 0 | bench `test=counters` of each revision |
| core clock period | 8.474 ns (118 MHz); 7.142 ns (140 MHz) for the grade | 8.474 ns | 8.474 ns | 8.474 ns | 7.142 ns | 8.474 ns | signoff-11, -12, -13, -14, -16 |
| setup slack | >= 0 | +1.068 ns | +0.235 ns | +0.234 ns | +0.101 ns | +1.096 ns | signoff-11, -12, -13, -14, -16 |
| hold slack, both modes | >= 0 | +0.076 ns | +0.054 ns | +0.054 ns | +0.067 ns | +0.058 ns | signoff-11, -12, -13, -14, -16 |
| modulator loop, setup slack | >= 0 (2 ns kept for revision B) | 2.08 ns (flow) | 0.41 ns (flow), 0.235 ns (sign-off) | as revision B (not touched) | 1.47 ns (flow) | 2.41 ns (flow) | closure-1, eco-2, grade-route-10, compact-place-2 |
| SRAM reads at 140 MHz | >= 0 | | | | +0.10 ns (512x64, flow), sign-off setup as above |  | grade-route-10 |
| ECO size | <= 300 cells added or moved (B); none added, removed, resized or moved (C) | | 215 (196 added, 19 moved; 91 removed, 49 resized) | 0 (7 spare gates taken, 36 nets rerouted) |  | | signoff-5, -9 |
| core clock insertion | <= 3.0 ns | 1.76 ns | 1.76 ns | 1.76 ns | 1.75 ns (registers), 1.90 ns (latest pin, own check) | 1.63 ns (registers), 1.87 ns (latest pin, own check) | signoff-11, -12, -13, -14, -16; own clock-tree-check |
| clock skew, registers | <= 0.6 ns | 0.125 ns | 0.125 ns | 0.125 ns | 0.156 ns | 0.267 ns | signoff-11, -12, -13, -14, -16 |
| clock skew, registers and SRAM clock pins, slow | <= 0.6 ns | 0.324 ns | 0.325 ns | 0.324 ns | 0.538 ns (SRAM advance included) | 0.441 ns | own clock-tree-check, each corner's RC |
| clock-path slew, every tree pin, every corner | <= 0.2 ns | 0.175 ns (slow) | 0.175 ns (slow) | 0.175 ns (slow) | 0.162 ns (slow) | 0.181 ns (slow) | own clock-tree-check, each corner's RC |
| SRAM read-data load, slow corner | <= 64 fF | 32.9 fF | 32.9 fF | 32.9 fF | 30.2 fF | 12.3 fF | own clock-tree-check |
| TopMetal1 supply shapes and pins | >= 1.9 um (TopVia2 with enclosure) | 44, all 6 um | 44, all 6 um | 44, all 6 um | 44, all 6 um | 39, all 6 um | own gds-check |
| global routing | no edge over reduced capacity | 0 | not rerouted globally | incremental, touched nets only | 2 edges (1 over each) | 0 | closure-1, metal-1, grade-route-10, compact-place-2 |
| utilization at floorplan | 53%; 66.5% for the compact derivative | 52.9% | same layout | same layout | 52.9% | 66.4% (its own aim 66.5%) | check-floorplan, compact-check-floorplan |
| outline | near 1.6:1, die <= 3,004,000 um2; <= 2,400,000 um2 for the compact derivative | core 2,162.4 x 1,353.2 um (1.598:1), die 3,003,028 um2 | same | same | same | core 1,938.7 x 1,202.0 um (1.613:1), die 2,399,080 um2 (its limit 2,400,000) | signoff-4, -9, -140, -16 |
| size | 30,000 cells planned, 60,000 ceiling | 22,818 synthesized, 29,970 placed | 22,875 synthesized, 30,075 placed | 22,854 synthesized, 30,075 placed | 22,921 synthesized, 30,098 placed | 22,818 synthesized, 30,190 placed | signoff-11, -12, -13, -14, -16 |
| static IR drop, fed at the chip's TopVia2 crossings placed worst | <= 3% per rail | 0.099% | 0.099% | 0.099% | 0.137% | 0.109% | signoff-11, -12, -13, -14, -16 |
| power, workload at the grade's period | recorded | 24.1 mW | 24.1 mW | 24.1 mW | 29.3 mW | 24.4 mW | signoff-11, -12, -13, -14, -16 |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean | signoff-11, -12, -13, -14, -16 |
| line and branch coverage | >= 90% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.2% | 99.7%, 99.2% | signoff-11, -12, -13, -14, -16 |
| mutants caught, standard draw | >= 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | signoff-11, -12, -13, -14, -16 |
| mutants caught, seeds 1 to 5, worst draw | >= 26 of 30 and 14 of 20 | 26 of 30 (seed 5), 15 of 20 (seed 2) | 26 of 30 (seed 5), 15 of 20 (seed 2) | 26 of 30 (seed 5), 15 of 20 (seed 2) | 26 of 30 (seed 5), 15 of 20 (seed 2) | not run (revision A's RTL and bench) | mutants-1 |

## Status

Release 1.4 is commit 26862a9. From a clean checkout beside the locked
limits, `make signoff` rebuilt all five configurations, printed the md5 of
their final DEFs (the four released ones as in release 1.3), and gave
SIGNOFF PASS on each, with every own check passing and each bad case
failing: 74 passed, 0 failed (signoff-17, `runs/release_1_4.rst`).
`signoff run --release` passed on all five (release-6), and `make handoff`
wrote all five sets of views. Continuous integration passed 28 of 28 steps,
in 9 min 22 s at c76b500 and 11 min 12 s at fddedad (`runs/release_1_4.rst`).

Closed: revisions A and B (release 1.0), the 140 MHz grade (release 1.1),
revision C (release 1.2), the mutant answers, the IR drop at the chip's
feed points and CI in lanes (release 1.3), and in release 1.4:

- the compact derivative in a die of 2,399,080 um2 at 118 MHz, signed off
  (signoff-16, -17), with its floorplan record, trials and comparison with
  revision A (`runs/compact_place_1.rst`, `runs/compact_place_2.rst`,
  `runs/compact.rst`);
- the interface timing shifts run again on the release's RTL and bench,
  all 14 caught (bench-shifts-2), and the lines that read the LEF views
  are in one script, `scripts/read_views.tcl`.

Open, with the figures and causes in `runs/open_points.rst`:

- the compact derivative's power (24.4 mW) and wire length came out above
  revision A's, where the plan expected them to fall;
- the grade's SRAM reads close by useful skew with little margin (setup
  +0.101 ns, 0.538 of 0.6 ns skew), and its global route leaves 2 gcell
  edges one track over the reduced capacity;
- revision B's modulator loop keeps 0.235 ns of setup slack at sign-off;
- mutant survivors that no test can catch, each with its reason
  (`runs/mutants_1.rst`), among them `access_write` without reset in every
  standard draw;
- revision C's proof bad case with the count gating undone ends with no
  answer rather than a counterexample.

## Using it

You need the machine's tools: `signoff` (the sign-off command, which the
project does not copy or wrap), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys
and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform
in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutant checks of revisions A, B and C, the flows of revision A, the grade and the compact derivative through placement with their proofs, early sign-off and floorplan checks, the proofs of revisions B and C, and the feed-point and extraction checks, in five lanes side by side |
| `make gds`, `make eco-gds`, `make metal-gds`, `make grade-gds`, `make compact-gds` | revisions A, B and C, the 140 MHz grade and the compact derivative to GDS; any other target runs for them as `eco-`, `metal-`, `grade-` or `compact-TARGET` |
| `make handoff` | the views of all five in `build/handoff/` |
| `make signoff` | rebuilds all five from a clean checkout, prints the md5 of their final DEFs, and runs each whole sign-off and the own checks |
| `make feed-points` | writes the IR drop's feed points from revision A's final DEF (`eco-`, `metal-`, `grade-`, `compact-feed-points` for the others) |
| `make compact-floorplan-record`, `make compact-spare-report` | the derivative's region densities, nets across cuts and congestion picture, and its spare cells |

Make `build/` a link to a folder outside the checkout if you like; every
generated file goes there.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), design review, integration notes |
| `rtl/`, `model/`, `tb/` | SystemVerilog RTL (top `milksnake`), reference model and self-checking testbench |
| `constraints/`, `flow/` | SDC, and the layout scripts with `settings.tcl` |
| `scripts/` | the project's own checks, the feed-point generator and the layout picture |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `signoff/` | sign-off configurations, their feed points, and the locked limits |
| `eco/` | revisions B and C as patches of the RTL, the testbench and the design file |
| `runs/` | runs table, run records, open points and pictures |
| `tests/cases/` | inputs that the project's own checks must fail on |
