# milksnake

milksnake is the dot-gain compensating tone reproduction engine of a laser
press controller, one per colour separation. It takes a screened contone
stream of two pixels per clock, corrects dot gain by tone, local coverage
(a 5x5 window with 36 programmable templates) and screen, and sends two
12-bit laser pulse codes per clock to the imaging head. It is a flat block
in IHP SG13G2 at 118 MHz, with a 140 MHz speed grade, 15 SRAM macros and an
AXI4-Lite port for its tables and registers.

![routed layout of revision A](runs/milksnake_layout.png)

Three revisions share one floorplan, power grid, clock tree and pin set.
Revision A is the design as built by the flow. Revision B adds a residual
clamp, enabled by MODULATION_CONTROL bit 1, as a functional ECO on
revision A's routed layout (`doc/plan.rst`, Revision B). Revision C makes
ERROR_COUNT saturate and CONFIG read REVISION 2, as a metal-only ECO on
revision B's routed layout: every cell stays, and seven spare gates and
their wiring on Metal1 to Metal5 carry the change (`doc/plan.rst`,
Revision C: metal-only ECO). The 140 MHz grade
(`milksnake_140`) is revision A's RTL laid out anew at 7.142 ns, on the same
outline, pins, macros and grid, with an early clock branch for every
512-word SRAM (`doc/plan.rst`, 140 MHz grade).

## Targets and results

Figures for revisions A and B come from the whole sign-off runs signoff-4
and signoff-5, recorded in `runs/signoff.csv`, on the layouts that commit
ffd1896 and the release 1.0 commit df9e3cd rebuild byte for byte
(signoff-6, signoff-7). Figures for revision C come from its whole
sign-off signoff-9 (`runs/revision_c.rst`, recorded in `runs/signoff.csv`)
on the layout of metal-1, with the code of commit 03f4cc2, which the
release 1.2 commit ba1ce55 rebuilds byte for byte (signoff-10). Figures
for the 140 MHz grade come from its whole
sign-off, signoff-140 (`runs/grade_140.rst`, recorded in
`runs/signoff.csv`), at commit ce2de10. Slack is sign-off's, with its own
extraction, 5% OCV and 250 ps of setup uncertainty, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold.

| target | specification | revision A | revision B | revision C | 140 MHz grade | run |
|---|---|---|---|---|---|---|
| line period, source always valid | <= 2,079 cycles | 2,050 | 2,050 | 2,050 | 2,050 | bench `test=workload` |
| latency, last input pixel of a window to its pulse code | <= 18 cycles | 16 | 16 | 16 | 16 | bench `test=workload` |
| ERROR_COUNT past 65,535 framing errors; CONFIG[11:8] REVISION | revision C: holds at 0xFFFF; reads 2 | wraps; 0 | wraps; 0 | 0xFFFF; 2 | wraps; 0 | bench `test=counters` of each revision |
| core clock period | 8.474 ns (118 MHz); 7.142 ns (140 MHz) for the grade | 8.474 ns | 8.474 ns | 8.474 ns | 7.142 ns | signoff-4, -5, -9, -140 |
| setup slack | >= 0 | +1.068 ns | +0.235 ns | +0.234 ns | +0.101 ns | signoff-4, -5, -9, -140 |
| hold slack, both modes | >= 0 | +0.076 ns | +0.054 ns | +0.054 ns | +0.067 ns | signoff-4, -5, -9, -140 |
| modulator loop, setup slack | >= 0 (2 ns kept for revision B) | 2.08 ns (flow) | 0.41 ns (flow), 0.235 ns (sign-off) | as revision B (not touched) | 1.47 ns (flow) | closure-1, eco-2, grade-route-10 |
| SRAM reads at 140 MHz | >= 0 | | | | +0.10 ns (512x64, flow), sign-off setup as above | grade-route-10 |
| ECO size | <= 300 cells added or moved (B); none added, removed, resized or moved (C) | | 215 (196 added, 19 moved; 91 removed, 49 resized) | 0 (7 spare gates taken, 36 nets rerouted) | | signoff-5, -9 |
| core clock insertion | <= 3.0 ns | 1.76 ns | 1.76 ns | 1.76 ns | 1.75 ns (registers), 1.90 ns (latest pin, own check) | signoff-4, -5, -9, -140; own clock-tree-check |
| clock skew, registers | <= 0.6 ns | 0.125 ns | 0.125 ns | 0.125 ns | 0.156 ns | signoff-4, -5, -9, -140 |
| clock skew, registers and SRAM clock pins, slow | <= 0.6 ns | 0.324 ns | 0.325 ns | 0.324 ns | 0.538 ns (SRAM advance included) | own clock-tree-check, each corner's RC |
| clock-path slew, every tree pin, every corner | <= 0.2 ns | 0.175 ns (slow) | 0.175 ns (slow) | 0.175 ns (slow) | 0.162 ns (slow) | own clock-tree-check, each corner's RC |
| SRAM read-data load, slow corner | <= 64 fF | 32.9 fF | 32.9 fF | 32.9 fF | 30.2 fF | own clock-tree-check |
| TopMetal1 supply shapes and pins | >= 1.9 um (TopVia2 with enclosure) | 44, all 6 um | 44, all 6 um | 44, all 6 um | 44, all 6 um | own gds-check |
| global routing | no edge over reduced capacity | 0 | not rerouted globally | incremental, touched nets only | 2 edges (1 over each) | closure-1, metal-1, grade-route-10 |
| utilization at floorplan | 53% | 52.9% | same layout | same layout | 52.9% | check-floorplan |
| outline | near 1.6:1, die <= 3,004,000 um2 | core 2,162.4 x 1,353.2 um (1.598:1), die 3,003,028 um2 | same | same | same | signoff-4, -9, -140 |
| size | 30,000 cells planned, 60,000 ceiling | 22,818 synthesized, 29,970 placed | 22,875 synthesized, 30,075 placed | 22,854 synthesized, 30,075 placed | 22,921 synthesized, 30,098 placed | signoff-4, -5, -9, -140 |
| static IR drop | <= 3% per rail | 0.099% | 0.099% | 0.099% | 0.136% | signoff-4, -5, -9, -140 |
| power, workload at the grade's period | recorded | 24.1 mW | 24.1 mW | 24.1 mW | 29.3 mW | signoff-4, -5, -9, -140 |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | signoff-4, -5, -9, -140 |
| line and branch coverage | >= 90% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.2% | signoff-4, -5, -9, -140 |
| mutants caught | >= 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | release-2, signoff-9, -140 |

The own clock-tree check now reads each corner at its own RC. Revisions A
and B read 0.169 ns of clock-path slew and 29.6 fF of read-data load at
nominal RC, and the figures above at slow RC (`runs/grade_140.rst`).

The 140 MHz grade's routed layout (signoff-140) has the same floorplan, with
its own placement and routing:

![routed layout of the 140 MHz grade](runs/milksnake_140_layout.png)

Revision C's layout (metal-1) is revision B's, cell for cell. The patch's
nets and taps, drawn here alone over the cells, run on Metal4 north-south
and Metal5 east-west from the spare gates beside the modulator (south) and
the register file (east) to the counters and the AXI read path in the
centre:

![patch nets of revision C](runs/milksnake_metal_layout.png)

## Status

Release 1.2 is commit ba1ce55. It adds revision C to release 1.1
(f638103), whose revisions A and B and grade it rebuilds byte for byte
(the md5 of their final DEFs is unchanged). From a clean checkout of
ba1ce55, beside the locked limits, `make signoff` rebuilt all four
configurations and gave SIGNOFF PASS on revisions A, B and C and the
grade, with all 45 own checks passing and each bad case failing
(signoff-10, `runs/release_1_2.rst`). `signoff run --release` passed on
all four configurations (release-4), and `make handoff` wrote all four
sets of views. Continuous integration passed at ba1ce55. The commits after
ba1ce55 change only documents and run records.

Closed:

- revision A: specification, reference model, RTL (frozen at 209d123),
  testbench with exact interface timings, flow to GDS, hand-off views;
- revision B: the patch, its own testbench, the ECO stage on revision A's
  routed database (215 cells added or moved), the proof of the ECO netlist
  against the patched RTL, its sign-off with a frozen table that names the
  only two clock-tree cells the ECO changes, and its views;
- the 140 MHz grade: its constraints, settings and stage script for early
  SRAM clock branches, the first placed run by path class
  (`runs/grade_140_place_1.rst`), closure without an RTL change, SIGNOFF
  PASS (signoff-140), every own check on its layout, and its views;
- the own clock-tree check reads each corner at its own RC, as sign-off
  does, on all three layouts, and `make bench-timing-shifts` runs the
  interface-timing cases;
- revision C: the saturating ERROR_COUNT and REVISION 2 as patches of
  revision B's RTL and bench (the saturation test chained onto the
  counters run), the metal-only ECO stage on revision B's routed database
  with taps found by query and 7 spare gates, no cell added, removed,
  resized or moved, the proof of its netlist against the synthesized
  revision C RTL with two bad cases, SIGNOFF PASS (signoff-9) with the base
  layers frozen, every own check on its layout, and its views;
- the floorplan check and its bad case run in the layout tool; the
  clock-tree check stays in OpenROAD, whose figures the layout tool's
  extraction does not reproduce (`tools/README.rst`).

Open and weak points:

- The grade's SRAM reads close by useful skew alone, with little margin:
  sign-off setup +0.101 ns, and 0.538 ns of the 0.6 ns skew over registers
  and SRAM clock pins. The skew budget is set in the flow's estimate and
  calibrated against the extraction that sign-off and the own check read;
  two routings that the flow saw as equal differed by 0.2 ns in the
  check (grade-route-8 and -9), so any change to the grade's flow must be
  judged on the routed layout. The two-cycle read of the plan was not
  needed and was not built.
- The grade's global route leaves 2 gcell edges one track over the reduced
  capacity (revision A has none); detailed routing is clean.
- Mutant survivors, each with no design change: `access_write` in the AXI
  slave is never reset (it is always written before it is read), in
  revisions A, B and C and the grade; on revision B also
  `join_edge_zero_q` without reset, which reloads every cycle and is read
  only on valid pixels, and whose no-effect proof ends in some runs only.
- The ECO leaves the modulator loop 0.235 ns of setup slack at sign-off,
  against 2.1 ns in revision A and 1.49 ns in a full re-synthesis trial.
- The ECO used one spare cell (the clamp flop). The spare gates lay too far
  from the loop, spread by global placement, so the patch gates are new.
- Revision C: the proof's bad case with the count gating undone ends with
  no answer (exit 2, a failure of the proof) rather than a counterexample,
  because the difference lies 65,536 events from reset. The carry tap is
  driven by a nand2_1 (63.4 fF against the 109 fF at which it reaches
  1.0 ns). The two clears with a single error are tested at counts of 492
  and 1, not at the full count, and no sign-off mutant draw reached
  REVISION (its bits were mutated by hand in the simulator and caught).
  69 spare gates remain, 550 um and more from the counters and the read
  path, so a further metal change there would again need long nets.
- Extra mutant draws of revision C's bench (`--seed` 1 to 5, outside the
  sign-off draw) left survivors in the logic that all revisions share
  (stream control, line buffer tags, resets of a few registers); seed 5
  caught 25 of 30, under the bar of 26. The common bench is locked, and no
  test was added for them.
- Continuous integration took 24.5 minutes at ba1ce55, over the 20 aimed
  at; the bench, coverage and mutant checks of the three revisions take
  most of it.
- The static IR drop (0.099% at 118 MHz, 0.136% for the grade) assumes both
  rails fed over the whole length of every TopMetal1 strap. The integration
  notes give the TopMetal2 strap pitch (100 um) that the grid assumes, but
  no run fed the grid at those points alone.

## Using it

You need the machine's tools: `signoff` (the sign-off command, which the
project does not copy or wrap), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys
and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform
in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on the three revisions, the flow through placement for revision A and the grade, equivalence of each placed netlist with the RTL, the early sign-off on each placed DEF, the floorplan check, the ECO's proof against revision B's RTL and the metal-only ECO's against revision C's (each check also on its bad case; revision C's count-gating case only in `make signoff`) |
| `make synth`, `make place`, `make gds` | synthesis, the layout through detailed placement, and revision A to GDS |
| `make eco`, `make eco-gds` | revision B: the ECO stage on revision A's routed database, and its GDS |
| `make metal-eco`, `make metal-gds` | revision C: the metal-only ECO stage on revision B's routed database, and its GDS after the proof (`make metal-equivalence`) |
| `make grade-gds`, `make grade-TARGET` | the 140 MHz grade to GDS, or any other target for it, in `build/grade_140` |
| `make handoff` | the views of the three revisions and the grade, in `build/handoff/revision_a`, `revision_b`, `revision_c` and `grade_140` |
| `make signoff` | rebuilds the three revisions and the grade from a clean checkout, prints the md5 of their final DEFs, runs each whole sign-off and the project's own checks |
| `make bench-timing-shifts` | moves each interface timing by one cycle in a copy of the RTL and expects the testbench to fail (outside CI) |

Make `build/` a link to a folder outside the checkout if you like; every
generated file goes there.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `milksnake` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the flow and for each sign-off mode |
| `flow/` | layout scripts, one per stage, `settings.tcl`, and the grade's `grade_140.tcl` |
| `scripts/` | the project's own checks and the layout picture |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job, versions |
| `signoff/` | sign-off configurations of the three revisions and the grade, and the locked limits |
| `eco/` | revisions B and C as patches of the RTL, the testbench and the design file |
| `runs/` | runs table, run records and pictures |
| `tests/cases/` | inputs that the project's own checks must fail on |
