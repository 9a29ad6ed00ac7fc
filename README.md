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
signoff-5 (revision B), recorded in `runs/signoff.csv`, on the layouts that
commit ffd1896 and the release commit df9e3cd rebuild byte for byte
(signoff-6, signoff-7). Slack is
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
| mutants caught | >= 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | release-2 |

## Status

Release 1.0 is commit df9e3cd. From a clean checkout of it, beside the
locked limits, `make signoff` rebuilt both revisions and gave SIGNOFF PASS
on each, with all 22 own checks passing and each bad case failing
(signoff-7, `runs/signoff_7.rst`). `signoff run --release` passed on both
configurations (release-2), and `make handoff` wrote both sets of views.
Revision A's netlist and routed database are frozen at that commit
(`doc/plan.rst`, Netlist freeze). The commits after it change only
documents and run records.

Closed:

- revision A: specification, reference model, RTL (frozen at 209d123),
  testbench with exact interface timings, flow to GDS, hand-off views;
- the closure items: full-width TopMetal1 straps (no supply shape under
  1.9 um, checked in the GDS and the abstract), no global-routing edge
  over the reduced capacity, a 0.2 ns clock-path slew limit met and
  measured at every tree pin, every SRAM read-data net under 64 fF, the
  outline goal in the lock;
- revision B: the patch, its own testbench, the ECO stage on revision A's
  routed database (215 cells added or moved), the proof of the ECO netlist
  against the patched RTL, its sign-off with the frozen table and its own
  goals, and its views.

Open and weak points:

- Mutant survivors, each with no design change: `access_write` in the AXI
  slave is never reset (it is always written before it is read), in both
  revisions; on revision B also `join_edge_zero_q` without reset, which
  reloads every cycle and is read only on valid pixels. Revision A's run
  proved that one changes no output, and revision B's proof of it ends in
  some runs only (release-1 yes, release-2 no). The phase toggle held
  constant is now caught by `test=reset_length`, through a table write cut
  by a reset; commit df9e3cd's message wrongly credits a counter test.
- The ECO leaves the modulator loop 0.235 ns of setup slack at sign-off,
  against 2.1 ns in revision A and 1.49 ns in a full re-synthesis trial.
  Pixel 1's copied cone and the new cells' places cost the difference.
- The ECO used one spare cell (the clamp flop). The spare gates lay too far
  from the loop, spread by global placement, so the patch gates are new.
- The static IR drop (0.099%) assumes both rails fed over the whole length
  of every TopMetal1 strap. The integration notes give the TopMetal2 strap
  pitch (100 um) that the grid assumes, but no run fed the grid at those
  points alone.
- The own clock tree check extracts once at nominal RC for every corner,
  where sign-off scales it by 1.12 and 0.88.
- `tests/cases/bench_timing_shifts.sh` (each interface timing moved by one
  cycle in a copy of the RTL) is run by hand, not by make.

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
