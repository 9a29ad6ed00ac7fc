# milksnake

milksnake is the dot-gain compensating tone reproduction engine of a laser
press controller, one per colour separation. It takes a screened contone
stream of two pixels per clock, corrects dot gain by tone, local coverage
(a 5x5 window with 36 programmable templates) and screen, and sends two
12-bit laser pulse codes per clock to the imaging head. It is a flat block
in IHP SG13G2 at 118 MHz, with a 140 MHz speed grade, a compact
derivative in 20% less die and a low-power derivative of that, 15 SRAM
macros and an AXI4-Lite port for its tables and registers.

![routed layout of revision A](runs/milksnake_layout.png)

Revision A is the design as built by the flow. Revision B adds a residual
clamp as a functional ECO on revision A's routed layout, and revision C
makes ERROR_COUNT saturate and CONFIG read REVISION 2 as a metal-only ECO
on revision B's. The 140 MHz grade (`milksnake_140`) is revision A's RTL
laid out anew at 7.142 ns on the same floorplan. The compact derivative
(`milksnake_compact`) is revision A's RTL at 118 MHz laid out anew in a die
of at most 2,400,000 um2 (`runs/compact.rst`). The low-power derivative
(`milksnake_lp`) is the compact derivative with clock gates and skipped
SRAM reads added by a patch to a copy of revision A's RTL, with the same
outputs on every cycle (`runs/lp.rst`); its layout revision 2 places the
clock trees below the gates with their registers (`runs/lp_2.rst`), and
its column below gives revision 2's figures. `doc/plan.rst` describes
each, and `doc/interface.rst` gives the ports and registers.

## Targets and results

Each figure names its run. signoff-11 to signoff-14 are the whole
sign-offs of revisions A, B and C and the grade with `--record`, at
commit a43e934 (`runs/release_1_3.rst`), and signoff-16 that of the
compact derivative at dd4b7bb (`runs/compact.rst`), and signoff-20 that
of the low-power derivative's layout revision 2 at 786fb74 (`runs/lp_2.rst`); the other runs are
listed in `runs/README.rst`. Slack is sign-off's, with its own
extraction, 5% OCV and 250 ps of setup uncertainty, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold.

| target | specification | revision A | revision B | revision C | 140 MHz grade | compact | low-power | run |
|---|---|---|---|---|---|---|---|---|
| line period, source always valid | <= 2,079 cycles | 2,050 | 2,050 | 2,050 | 2,050 | 2,050 | 2,050 | bench `test=workload` |
| latency, last input pixel of a window to its pulse code | <= 18 cycles | 16 | 16 | 16 | 16 | 16 | 16 | bench `test=workload` |
| ERROR_COUNT past 65,535 framing errors; CONFIG[11:8] REVISION | revision C: holds at 0xFFFF; reads 2 | wraps; 0 | wraps; 0 | 0xFFFF; 2 | wraps; 0 | wraps; 0 | wraps; 0 | bench `test=counters` of each revision |
| core clock period | 8.474 ns (118 MHz); 7.142 ns (140 MHz) for the grade | 8.474 ns | 8.474 ns | 8.474 ns | 7.142 ns | 8.474 ns | 8.474 ns | signoff-11, -12, -13, -14, -16, -20 |
| setup slack | >= 0 | +1.068 ns | +0.235 ns | +0.234 ns | +0.101 ns | +1.096 ns | +0.730 ns | signoff-11, -12, -13, -14, -16, -20 |
| hold slack, both modes | >= 0 | +0.076 ns | +0.054 ns | +0.054 ns | +0.067 ns | +0.058 ns | +0.073 ns | signoff-11, -12, -13, -14, -16, -20 |
| modulator loop, setup slack | >= 0 (2 ns kept for revision B) | 2.08 ns (flow) | 0.41 ns (flow), 0.235 ns (sign-off) | as revision B (not touched) | 1.47 ns (flow) | 2.41 ns (flow) | 2.04 ns (flow) | closure-1, eco-2, grade-route-10, compact-place-2, signoff-19, r2-25 |
| SRAM reads at 140 MHz | >= 0 | | | | +0.10 ns (512x64, flow), sign-off setup as above |  |  | grade-route-10 |
| ECO size | <= 300 cells added or moved (B); none added, removed, resized or moved (C) | | 215 (196 added, 19 moved; 91 removed, 49 resized) | 0 (7 spare gates taken, 36 nets rerouted) |  | |  | signoff-5, -9 |
| core clock insertion | <= 3.0 ns | 1.76 ns | 1.76 ns | 1.76 ns | 1.75 ns (registers), 1.90 ns (latest pin, own check) | 1.63 ns (registers), 1.87 ns (latest pin, own check) | 1.98 ns (registers), 2.24 ns (latest pin, own check) | signoff-11, -12, -13, -14, -16, -20; own clock-tree-check |
| clock skew, registers | <= 0.6 ns | 0.125 ns | 0.125 ns | 0.125 ns | 0.156 ns | 0.267 ns | 0.347 ns | signoff-11, -12, -13, -14, -16, -20 |
| clock skew, registers and SRAM clock pins, slow | <= 0.6 ns | 0.324 ns | 0.325 ns | 0.324 ns | 0.538 ns (SRAM advance included) | 0.441 ns | 0.301 ns (SRAM clock lag included) | own clock-tree-check, each corner's RC |
| clock-path slew, every tree pin, every corner | <= 0.2 ns | 0.175 ns (slow) | 0.175 ns (slow) | 0.175 ns (slow) | 0.162 ns (slow) | 0.181 ns (slow) | 0.169 ns (slow) | own clock-tree-check, each corner's RC |
| SRAM read-data load, slow corner | <= 64 fF | 32.9 fF | 32.9 fF | 32.9 fF | 30.2 fF | 12.3 fF | 37.5 fF | own clock-tree-check |
| TopMetal1 supply shapes and pins | >= 1.9 um (TopVia2 with enclosure) | 44, all 6 um | 44, all 6 um | 44, all 6 um | 44, all 6 um | 39, all 6 um | 39, all 6 um | own gds-check |
| global routing | no edge over reduced capacity | 0 | not rerouted globally | incremental, touched nets only | 2 edges (1 over each) | 0 | 2 edges (1 over each), detailed routing clean | closure-1, metal-1, grade-route-10, compact-place-2, r2-25 (`runs/lp_trials.rst`) |
| utilization at floorplan | 53%; 66.5% for the compact derivative, the low-power derivative's own | 52.9% | same layout | same layout | 52.9% | 66.4% (its own aim 66.5%) | 66.2% (its own aim 66.2%) | check-floorplan, compact-check-floorplan, lp-check-floorplan |
| outline | near 1.6:1, die <= 3,004,000 um2; <= 2,400,000 um2 for the compact and low-power derivatives | core 2,162.4 x 1,353.2 um (1.598:1), die 3,003,028 um2 | same | same | same | core 1,938.7 x 1,202.0 um (1.613:1), die 2,399,080 um2 (its limit 2,400,000) | as the compact derivative | signoff-4, -9, -140, -16, -20 |
| size | 30,000 cells planned, 60,000 ceiling | 22,818 synthesized, 29,970 placed | 22,875 synthesized, 30,075 placed | 22,854 synthesized, 30,075 placed | 22,921 synthesized, 30,098 placed | 22,818 synthesized, 30,190 placed | 21,813 synthesized, 30,020 placed | signoff-11, -12, -13, -14, -16, -20 |
| static IR drop, fed at the chip's TopVia2 crossings placed worst | <= 3% per rail | 0.099% | 0.099% | 0.099% | 0.137% | 0.109% | 0.050% | signoff-11, -12, -13, -14, -16, -20 |
| power, mean over the workload run at each configuration's own period, 56% of which is table loading while idle | recorded; <= 18.3 mW for the low-power derivative | 24.1 mW | 24.1 mW | 24.1 mW | 29.3 mW (7.142 ns) | 24.4 mW | 11.9 mW | signoff-11, -12, -13, -14, -16, -20 |
| power by phase: idle (table loading), streaming | low-power streaming >= 10% under the compact derivative's | not measured | not measured | not measured | not measured | 18.4 mW, 45.8 mW | 3.91 mW (-79%), 24.7 mW (-46%) | power-1, lp-4 (`make phase-power`) |
| SRAM reads per streaming cycle, all 15 macros | | 9.98 (revision A's RTL) | | | | 9.98 | 4.16 | power-1, sram-2 |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean | clean | signoff-11, -12, -13, -14, -16, -20 |
| line and branch coverage | >= 90% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 98.1% | signoff-11, -12, -13, -14, -16, -20 |
| mutants caught, standard draw | >= 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | signoff-11, -12, -13, -14, -16, -20 |
| mutants caught, seeds 1 to 5, worst draw | >= 26 of 30 and 14 of 20 | 26 of 30 (seed 5), 15 of 20 (seed 2) | 26 of 30 (seed 5), 15 of 20 (seed 2) | 26 of 30 (seed 5), 15 of 20 (seed 2) | 26 of 30 (seed 5), 15 of 20 (seed 2) | not run (revision A's RTL and bench) | not run (the low-power RTL and the locked bench) | mutants-1 |

## Status

Release 1.5 is commit 2388816. From a clean checkout beside the locked
limits, `make signoff` rebuilt all six configurations, printed the md5 of
their final DEFs (the five released ones as in release 1.4), and gave
SIGNOFF PASS on each, with every own check passing and each bad case
failing: 96 passed, 0 failed (signoff-19, `runs/release_1_5.rst`).
`signoff run --release` passed on all six (release-7), and `make handoff`
wrote all six sets of views.

The low-power derivative's layout revision 2 is commit 786fb74 (final DEF
35b307eea059691a2d7ca8a3de590e3c). Its whole sign-off with `--record`
gave SIGNOFF PASS (signoff-20). It supersedes release 1.5's layout of the
derivative (final DEF 92cae70b), which still rebuilds from 2388816. From a
clean checkout of d46c421 beside the locked limits, `make signoff` rebuilt
all six configurations, the five released final DEFs byte for byte, and
gave SIGNOFF PASS on each, with 98 passed and 1 failed: the derivative's
phase consistency check without the macros, at 2.3% against 2% (signoff-21,
`runs/release_1_6.rst`). `signoff run --release` then passed on all six
(release-8) and all six sets of hand-off views stand. With that one own
check failing, release 1.6 is not closed.
Continuous integration passed 39 of 39 steps in 8 min 50 s at d46c421
with an empty HOME, the derivative's layout and its clone check among them.
Later commits change only documents, run records and the record script of
`make gate-branches`.

Closed: revisions A and B (release 1.0), the 140 MHz grade (release 1.1),
revision C (release 1.2), the mutant answers, the IR drop at the chip's
feed points and CI in lanes (release 1.3), the compact derivative
(release 1.4), the low-power derivative (release 1.5), and in layout
revision 2:

- its clock trees: gate clones at their registers, resized trees and
  SRAM clock lag take the clock network while streaming from 11.50 to
  5.35 mW and streaming from 30.85 to 24.67 mW (lp-4), the workload run
  to 11.87 mW (signoff-20), skew to 0.301 ns and slew to 0.169 ns, with
  idle at 3.91 mW; no gate costs more than it saves
  (`runs/lp_tree_1.rst`, `runs/lp_2.rst`, `runs/lp_trials.rst`);
- proofs after the tree: the final netlist's equivalence with clones
  folded, the clone check and its bad case, and the scan shift through
  the final netlist.

Open, with the figures and causes in `runs/open_points.rst`:

- release 1.6: the phase consistency check above;
- the low-power derivative's clock network while streaming, 5.35 mW
  against 5.24 mW, and with its registers 14.70 mW against 14.67 mW;
- its global route afresh leaves 2 gcell edges one track over the
  reduced capacity, one at the mouth of the channel east of lane 0's
  exposure table, which is full to within a track, and one in the
  corridor between the line buffers' columns; detailed routing is clean;
- tool: sign-off's power over the whole run is not the mean of its
  windows for the macros (+71.8%) and the registers (-4.5% on the
  low-power layouts, +3.0% on the compact one); the check without the
  macros that stood in reads 2.3% on revision 2 against its 2%, and
  fails (`make lp-phase-power`);
- the compact derivative's power (24.4 mW) and wire length came out above
  revision A's, where the plan expected them to fall;
- the grade's SRAM reads close by useful skew with little margin (setup
  +0.101 ns, 0.538 of 0.6 ns skew), and its global route leaves 2 gcell
  edges one track over the reduced capacity;
- revision B's modulator loop keeps 0.235 ns of setup slack at sign-off;
- mutant survivors, each with its reason (`runs/mutants_1.rst`,
  `runs/open_points.rst`): `access_write` without reset in every standard
  draw, which no test can catch; in sign-off's draw on the low-power RTL,
  a curve bank's skipped-read flag stuck at 0, which only `make
  lp-sram-reads` catches, and a redundant clear at engine start;
- revision C's proof bad case with the count gating undone ends with no
  answer rather than a counterexample;
- the lockstep bench repeats the locked bench's AXI master, pixel source
  and register map rather than sharing them.

## Using it

You need the machine's tools: `signoff` (the sign-off command, which the
project does not copy or wrap), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys
and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform
in `$FLOW_HOME`.

| command | what it does |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutant checks of revisions A, B and C, the flows of revision A, the grade and both derivatives through placement with their proofs, early sign-off and floorplan checks, the proofs of revisions B and C, the feed-point and extraction checks, a short lockstep run of the low-power RTL against revision A's, the low-power layout to its final netlist with the clone check, and the bad cases, in five lanes side by side |
| `make gds`, `make eco-gds`, `make metal-gds`, `make grade-gds`, `make compact-gds`, `make lp-gds` | revisions A, B and C, the 140 MHz grade, the compact and the low-power derivative to GDS; any other target runs for them as `eco-`, `metal-`, `grade-`, `compact-` or `lp-TARGET` |
| `make handoff` | the views of all six in `build/handoff/` |
| `make signoff` | rebuilds all six from a clean checkout, prints the md5 of their final DEFs, and runs each whole sign-off and the own checks |
| `make feed-points` | writes the IR drop's feed points from revision A's final DEF (`eco-`, `metal-`, `grade-`, `compact-feed-points` for the others) |
| `make compact-floorplan-record`, `make compact-spare-report` | the derivative's region densities, nets across cuts and congestion picture, and its spare cells |
| `make compact-phase-power`, `make lp-phase-power` | sign-off's power check over the idle window, the streaming window and the whole workload run, side by side, summed by unit, with the registers' clock activity |
| `make lp-lockstep`, `make lp-sram-reads` | the low-power RTL against revision A's on the same random stimulus, every output on every cycle; the SRAM reads per streaming cycle by macro |
| `make lp-gate-branches`, `make lp-clone-check`, `make lp-final-equivalence` | each clock gate's tree with its power by phase and picture; the clones traced to their originals; the final netlist proved against the RTL |

Make `build/` a link to a folder outside the checkout if you like; every
generated file goes there.

## Layout of the repository

| folder | contents |
|---|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), design review, integration notes |
| `rtl/`, `model/`, `tb/` | SystemVerilog RTL (top `milksnake`), reference model and self-checking testbench |
| `constraints/`, `flow/` | SDC, and the layout scripts with `settings.tcl` |
| `scripts/` | the project's own checks, the feed-point generator and the layout picture |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `signoff/` | sign-off configurations, their feed points, and the locked limits |
| `eco/` | revisions B and C as patches of the RTL, the testbench and the design file |
| `runs/` | runs table, run records, open points and pictures |
| `tests/cases/` | inputs that the project's own checks must fail on |
