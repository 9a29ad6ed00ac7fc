# milksnake

milksnake is the dot-gain compensating tone reproduction engine of a laser
press controller, one per colour separation. It takes a screened contone
stream of two pixels per clock, corrects dot gain by tone, local coverage
(a 5x5 window with 36 programmable templates) and screen, and sends two
12-bit laser pulse codes per clock to the imaging head. It is a flat block
in IHP SG13G2 at 118 MHz, with a 140 MHz speed grade, a compact
derivative in 20% less die and a low-power derivative of that, 15 SRAM
macros and an AXI4-Lite port for its tables and registers.

![routed layout of revision A](runs/mend_1_layout.png)

Revision A is the design as built by the flow. Revision B adds a residual
clamp as a functional ECO on revision A's routed layout, and revision C
makes ERROR_COUNT saturate and CONFIG read REVISION 2 as a metal-only ECO
on revision B's. The 140 MHz grade (`milksnake_140`) is revision A's RTL
laid out anew at 7.142 ns on the same floorplan. The compact derivative
(`milksnake_compact`) is revision A's RTL at 118 MHz laid out anew in a die
of at most 2,400,000 um2 (`runs/compact.rst`). The low-power derivative
(`milksnake_lp`) is the compact derivative with clock gates and skipped
SRAM reads added by a patch to a copy of revision A's RTL, with the same
outputs on every cycle (`runs/lp.rst`); its clock trees lie below the gates
with their registers (`runs/lp_2.rst`). The RTL of all six holds the reset
mend (`runs/mend_1.rst`), and the compact and low-power layouts are those of
`runs/mend_2.rst`. `doc/plan.rst` describes each, and `doc/interface.rst`
gives the ports and registers.

## Targets and results

Each figure names its run. signoff-30 is one `make signoff` from a clean
checkout of 94d813f, which rebuilt all six layouts and ran each whole
sign-off and the own checks (`runs/mend_2.rst`); mend-1 and mend-2 are the
flows of the layouts (`runs/mend_1.rst`, `runs/mend_2.rst`), and the other
runs are listed in `runs/README.rst`. Slack is sign-off's, with its own
extraction, 5% OCV and 250 ps of setup uncertainty, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold.

| target | specification | revision A | revision B | revision C | 140 MHz grade | compact | low-power | run |
|---|---|---|---|---|---|---|---|---|
| line period, source always valid | <= 2,079 cycles | 2,050 | 2,050 | 2,050 | 2,050 | 2,050 | 2,050 | bench `test=workload` |
| latency, last input pixel of a window to its pulse code | <= 18 cycles | 16 | 16 | 16 | 16 | 16 | 16 | bench `test=workload` |
| ERROR_COUNT past 65,535 framing errors; CONFIG[11:8] REVISION | revision C: holds at 0xFFFF; reads 2 | wraps; 0 | wraps; 0 | 0xFFFF; 2 | wraps; 0 | wraps; 0 | wraps; 0 | bench `test=counters` of each revision |
| counter events of pairs transferred before a core reset | all kept | kept | kept | kept | kept | kept | kept | bench `test=reset_events` (24 points) of each RTL |
| table macro inputs and read data from registers the core reset clears asynchronously | none | none | none | none | none | none | none | own table-inputs-check, each final netlist |
| core clock period | 8.474 ns (118 MHz); 7.142 ns (140 MHz) for the grade | 8.474 ns | 8.474 ns | 8.474 ns | 7.142 ns | 8.474 ns | 8.474 ns | signoff-30 |
| setup slack | >= 0 | +1.109 ns | +0.243 ns | +0.243 ns | +0.033 ns | +0.928 ns | +0.738 ns | signoff-30 |
| hold slack, both modes | >= 0 | +0.082 ns | +0.082 ns | +0.082 ns | +0.055 ns | +0.068 ns | +0.009 ns | signoff-30 |
| modulator loop, setup slack | >= 0; revision A keeps 2 ns for revision B's ECO | 1.93 ns (flow), missed | 0.448 ns (flow), 0.243 ns (sign-off) | as revision B (not touched) | 0.94 ns (flow) | 2.20 ns (flow) | 1.55 ns (flow) | mend-1, mend-2, signoff-30 |
| SRAM reads at 140 MHz | >= 0 | | | | +0.042 ns (512x32, flow), sign-off setup as above |  |  | mend-1 |
| ECO size | <= 300 cells added or moved (B); none added, removed, resized or moved (C) | | 229 (210 added, 19 moved; 93 removed, 53 resized) | 0 (5 spare gates taken, 17 nets rerouted) |  | |  | signoff-30 |
| core clock insertion | <= 3.0 ns | 1.69 ns (registers), 1.84 ns (latest pin, own check) | 1.69 ns (registers), 1.84 ns (latest pin, own check) | 1.69 ns (registers), 1.84 ns (latest pin, own check) | 1.72 ns (registers), 1.83 ns (latest pin, own check) | 1.76 ns (registers), 2.00 ns (latest pin, own check) | 2.15 ns (registers), 2.50 ns (latest pin, own check) | signoff-30; own clock-tree-check |
| clock skew, registers | <= 0.6 ns | 0.150 ns | 0.258 ns | 0.258 ns | 0.152 ns | 0.319 ns | 0.463 ns | signoff-30 |
| clock skew, registers and SRAM clock pins, slow | <= 0.6 ns | 0.299 ns | 0.301 ns | 0.301 ns | 0.520 ns (SRAM advance included) | 0.525 ns | 0.486 ns (SRAM clock lag included) | own clock-tree-check, each corner's RC |
| clock-path slew, every tree pin, every corner | <= 0.2 ns | 0.157 ns (slow) | 0.164 ns (slow) | 0.164 ns (slow) | 0.152 ns (slow) | 0.190 ns (slow) | 0.171 ns (slow) | own clock-tree-check, each corner's RC |
| SRAM read-data load, slow corner | <= 64 fF | 13.3 fF | 13.3 fF | 13.3 fF | 8.1 fF | 12.1 fF | 36.3 fF | own clock-tree-check |
| TopMetal1 supply shapes and pins | >= 1.9 um (TopVia2 with enclosure) | 44, all 6 um | 44, all 6 um | 44, all 6 um | 44, all 6 um | 39, all 6 um | 39, all 6 um | own gds-check |
| global routing | no edge over reduced capacity | 0 | not rerouted globally | incremental, touched nets only | 0 | 0 | 1 edge two tracks over (route afresh), detailed routing clean; missed | mend-1 (A, grade), mend-2, gr-1 (low-power depth) |
| utilization at floorplan | 53%; 66.5% for the compact derivative, the low-power derivative's own | 53.0% (core fixed by the die limit) | same layout | same layout | 52.9% | 66.5% (its own aim 66.5%) | 66.2% (its own aim 66.2%) | check-floorplan, compact-check-floorplan, lp-check-floorplan |
| outline | near 1.6:1, die <= 3,004,000 um2; <= 2,400,000 um2 for the compact and low-power derivatives | core 2,162.9 x 1,353.2 um (1.598:1), die 3,003,688 um2 | same | same | same | core 1,938.7 x 1,202.0 um (1.613:1), die 2,399,080 um2 (its limit 2,400,000) | as the compact derivative | signoff-30 |
| size | 30,000 cells planned, 60,000 ceiling | 22,971 synthesized, 30,260 placed | 22,994 synthesized, 30,377 placed | 22,953 synthesized, 30,377 placed | 23,059 synthesized, 30,176 placed | 22,971 synthesized, 30,349 placed | 21,929 synthesized, 30,247 placed | signoff-30 |
| static IR drop, fed at the chip's TopVia2 crossings placed worst | <= 3% per rail | 0.086% | 0.086% | 0.086% | 0.143% | 0.137% | 0.085% | signoff-30 |
| power, mean over the workload run at each configuration's own period, 56% of which is table loading while idle | recorded; <= 18.3 mW for the low-power derivative | 24.0 mW | 24.0 mW | 24.0 mW | 29.5 mW (7.142 ns) | 24.4 mW | 11.9 mW | signoff-30 |
| power by phase: idle (table loading), streaming | low-power: idle <= 4.0 mW, streaming >= 10% under the compact derivative's | not measured | not measured | not measured | not measured | 18.39 mW, 45.79 mW | 4.14 mW (idle missed), 24.44 mW (-47%) | ct-2, mt-24 (`make compact-phase-power`, `make lp-phase-power`) |
| low-power clock network while streaming; with the registers | <= 5.24 mW; <= 14.67 mW | | | | | | 5.06 mW; 14.41 mW | mt-24 |
| SRAM reads per streaming cycle, all 15 macros | | 9.98 (revision A's RTL before the mend) | | | | 9.98 (before the mend) | 4.16 | power-1, lp-sram-reads of mend-1 |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean | clean | signoff-30 |
| line and branch coverage | >= 90% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 98.1% | signoff-30 |
| mutants caught, standard draw | >= 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | signoff-30 |
| mutants caught, seeds 1 to 5, worst draw | >= 26 of 30 and 14 of 20 | not run on the mended RTL (26 of 30, 15 of 20 before it) | as revision A | as revision A | as revision A | not run | not run | mutants-1 |

## Status

The design is not signed off. One `make signoff` from a clean checkout of
94d813f (signoff-30) rebuilt all six layouts byte for byte, gave SIGNOFF
PASS in each whole sign-off, and ran every own check with its bad cases:
110 passed and one failed, `make lp-phase-power`, which `signoff/pending`
lists (`runs/mend_2.rst`). The release runs (`signoff run signoff/NAME.toml --release`,
release-9) gave SIGNOFF PASS for all six in that build, and `make handoff`
wrote all six sets of views (`build/handoff/`): release 1.7 is 94d813f,
taken with the misses below listed. The final DEFs are

| configuration | final DEF md5 |
|---|---|
| revision A | 394346ec0d0f277c86598a2813ce313d |
| revision B | 19bfe9385a146bbc6383bf558114e314 |
| revision C | a7d7abfa11a1529deadf54bcdec2bef0 |
| 140 MHz grade | 272c766075997b165d4ec3ad21959835 |
| compact | 78994baf62235dc46c327158eadaba59 |
| low-power | 78cf67de3a6c2b9c7b2446f3c6494c7b |

`signoff/pending` lists each miss with its figure:

- lp-phase-power, tool: sign-off's power over the whole workload run is
  not the mean of its idle and streaming windows for the macros (+71.9%)
  and the registers (-4.4%), so the own check without the macros reads
  2.2% against its 2% and fails (tried again with sign-off 1.6d in
  signoff-30);
- lp-idle-power: the low-power derivative idles at 4.14 mW against the
  4.0 mW target, the best of the attempts that keeps every clock limit
  (mt-24);
- lp-global-route: the low-power derivative's global route afresh leaves
  one gcell edge two tracks over the reduced capacity (mt-24); detailed
  routing is clean;
- eco-room: revision A's modulator loop keeps 1.93 ns of setup slack in the
  flow (mend-1) against the 2 ns that the plan keeps for revision B's ECO.

Releases 1.0 to 1.5 and the low-power derivative's layout revision 2
(`runs/release_1_5.rst`, `runs/release_1_6.rst`) hold the RTL before the
reset mend and rebuild from their own commits. Continuous integration
passed 43 of 43 steps, its lanes in 832 s, on a clean clone of 94d813f
with an empty HOME. Commits after 94d813f change only the documents and run records.

Closed: revisions A and B (release 1.0), the 140 MHz grade (release 1.1),
revision C (release 1.2), the mutant answers, the IR drop at the chip's
feed points and CI in lanes (release 1.3), the compact derivative
(release 1.4), the low-power derivative (release 1.5), its clock trees
below the gates and proofs after the tree (`runs/lp_2.rst`), the reset
mend in all six configurations with its testbench sweep and the table
inputs check (`runs/mend_1.rst`), and, on the layouts of release 1.7
(`runs/mend_2.rst`), the compact derivative's global route (no edge over),
the low-power derivative's clock network while streaming (5.06 mW, target
5.24 mW) and with its registers (14.41 mW, target 14.67 mW).

Open, with the figures and causes in `runs/open_points.rst`:

- the four rows of `signoff/pending` above;
- the low-power derivative's hold slack at sign-off is +0.009 ns (at a
  tone RAM's address input, fast corner), where the flow reads +0.100 ns;
- the compact derivative's power (24.4 mW, signoff-30) and wire length came out above
  revision A's (24.0 mW), where the plan expected them to fall;
- the grade's SRAM reads close by useful skew with little margin (setup
  +0.033 ns, 0.520 of 0.6 ns skew);
- revision B's modulator loop keeps +0.243 ns of setup slack at sign-off;
  the ECO's result follows the base's placement;
- mutant survivors: `!axi_toggle` inverted in sign-off's draws on the
  mended RTL, not analysed further, and those of `runs/mutants_1.rst`;
  the seeds 1 to 5 and `make bench-timing-shifts` were not run on the
  mended RTL;
- revision C's proof bad case with the count gating undone ends with no
  answer rather than a counterexample;
- the lockstep bench repeats the testbench's AXI master, pixel source and
  register map rather than sharing them.

## Using it

You need the machine's tools: `signoff` (the sign-off command, which the
project does not copy or wrap), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys
and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform
in `$FLOW_HOME`.

| command | what it does |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutant checks of revisions A, B and C, the flows of revision A, the grade and both derivatives through placement with their proofs, early sign-off and floorplan checks, the proofs of revisions B and C, the feed-point and extraction checks, a short lockstep run of the low-power RTL against revision A's, the low-power layout to its final netlist with the clone check, the table inputs check on the synthesized netlists of revision A and the low-power derivative, and the bad cases, in five lanes side by side |
| `make gds`, `make eco-gds`, `make metal-gds`, `make grade-gds`, `make compact-gds`, `make lp-gds` | revisions A, B and C, the 140 MHz grade, the compact and the low-power derivative to GDS; any other target runs for them as `eco-`, `metal-`, `grade-`, `compact-` or `lp-TARGET` |
| `make handoff` | the views of all six in `build/handoff/` |
| `make signoff` | rebuilds all six from a clean checkout, prints the md5 of their final DEFs, and runs each whole sign-off and the own checks |
| `make feed-points` | writes the IR drop's feed points from revision A's final DEF (`eco-`, `metal-`, `grade-`, `compact-feed-points` for the others) |
| `make compact-floorplan-record`, `make compact-spare-report` | the derivative's region densities, nets across cuts and congestion picture, and its spare cells |
| `make compact-phase-power`, `make lp-phase-power` | sign-off's power check over the idle window, the streaming window and the whole workload run, side by side, summed by unit, with the registers' clock activity |
| `make lp-lockstep`, `make lp-sram-reads` | the low-power RTL against revision A's on the same random stimulus, every output on every cycle; the SRAM reads per streaming cycle by macro |
| `make table-inputs-check` | every input of the curve banks and exposure tables, and the AXI capture of their read data, traced to registers that the core reset does not clear (`eco-`, `metal-`, `grade-`, `compact-`, `lp-table-inputs-check` for the others) |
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
