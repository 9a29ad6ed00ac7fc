power-1: the compact derivative's power, by phase, before any change
=====================================================================

The measurement behind the low-power derivative (doc/plan.rst, section "Low-power derivative"), made
on release 1.4's compact layout (final DEF md5 880ad5b32afbe7acd78c84c754d0f0e5, built at 26862a9)
before any RTL or flow change.

Runs
----

- ``signoff run signoff/milksnake_compact.toml --only power``: sign-off's own power check over the whole
  workload run (test=workload, seed 1, 0 to 633,910 ns).
- The same check over each phase window, through configurations that ``scripts/phase_config.py`` writes
  from signoff/milksnake_compact.toml with only the ``[power]`` window added (idle: ``to_ns =
  "stream_start_ns"``, 0 to 355,544 ns; streaming: ``from_ns = "stream_start_ns"``, 355,544 to
  633,910 ns). Same final netlist, extraction, typical corner and tool; each window's own activity.
  ``make compact-phase-power`` repeats the three runs.
- ``scripts/power_units.py`` sums each run's ``power/instances.tsv`` by unit; ``scripts/register_activity.py``
  reads each run's activity file for the registers; ``make sram-reads`` runs the locked workload on
  revision A's RTL with a monitor bound to the SRAM wrappers.

Groups and phases
-----------------

=================  =========  =========  ==========  ==========================
group (mW)         idle       streaming  whole run   windows weighted by time
=================  =========  =========  ==========  ==========================
clock network      5.239      5.239      5.239       5.239 (0.0%)
registers          11.813     11.735     11.436      11.779 (+3.0%)
other cells        0.481      2.831      1.515       1.513 (-0.1%)
macros             0.875      26.004     6.181       11.909 (+92.7%)
total              18.408     45.808     24.370      30.440 (+24.9%)
total less macros  17.533     19.805     18.189      18.531 (+1.9%)
=================  =========  =========  ==========  ==========================

The idle window is 56.1% of the run and the streaming window 43.9%.

Consistency. The two windows weighted by duration give 30.440 mW against sign-off's whole-run 24.370 mW,
24.9% apart, so the check on the total (``make phase-power-check``) fails. The cause is in the macro group.
The SRAMs' Liberty gives the clock pin an energy for each state of A_MEN, A_WEN and A_REN together (a read
of a 512x16 bank is 19.57 pJ), and the power check takes the probability of each state from the pins'
duties over the window as if the pins were independent. Over the whole run a curve bank's A_MEN and A_REN
are high 39.0% and 38.3% of the time, so it counts 0.39 x 0.38 of the read energy per cycle, where the
bank reads in 38.3% of cycles; within the streaming window it counts 0.873 x 0.873 against 0.873. For
bank u_lane_0.u_bank_00 that gives 0.381 mW over the whole run, 1.765 mW streaming and 0.008 mW idle, where
the counted reads times the Liberty energy give 0.904, 2.015 and 0.034 mW. A figure built that way is not
linear in the window, so no split into windows reproduces the whole run's macro figure. Without the macro
group the windows give 18.531 mW against 18.189 mW, 1.9% apart: ``make phase-power-report`` holds that to
2% as the stand-in check, and the total's check is listed open in runs/open_points.rst. Both checks fail on
a planted input with the windows' durations swapped (``make phase-power-check-bad``: 27.3% and 15.3%).

So the phase figures are each window's own, and the streaming target is taken on the streaming window's
figure. The whole-run figure under-counts the macros' reads by about half, which makes its 18.3 mW goal
easier than the reads' real energy would.

By unit
-------

``scripts/power_units.py`` gives each cell the unit of its hierarchical name, a cell without one the unit
of most of its loads (or its driver), and traces the clock network from the clock pins; its rows add up to
sign-off's total in every run.

===========================  ======  ======  =========  ======
unit (mW)                    cells   idle    streaming  whole
===========================  ======  ======  =========  ======
clock network                1,096   5.239   5.239      5.239
line buffer                  2,931   3.102   3.025      3.012
window                       3,798   2.380   3.126      2.670
lane 0                       3,475   2.183   2.876      2.401
lane 1                       3,421   2.156   2.922      2.406
modulator                    551     0.448   0.550      0.469
stream control               519     0.435   0.530      0.455
template match 0 and 1       4,160   0.402   0.667      0.511
register file                5,457   0.393   0.071      0.248
counters                     277     0.264   0.256      0.259
table port                   709     0.237   0.260      0.238
AXI slave                    2,703   0.244   0.226      0.229
synchronizers, phase, scan   846     0.049   0.057      0.052
curve banks (8)              8       0.064   14.120     3.048
exposure tables (2)          2       0.150   7.052      1.570
line-buffer tone RAMs (4)    4       0.624   3.824      1.312
line-buffer tag RAM          1       0.039   1.005      0.251
total                                18.408  45.808     24.370
===========================  ======  ======  =========  ======

Registers that keep their value
-------------------------------

For each register, the cycles in which it keeps its value (1 minus its output's changes per clock cycle)
and the cycles with no clock edge at all, from the activity of each window:

==================  ==========  =========  ==================  ==================
unit                clock       registers  idle: keep, gated   streaming: keep, gated
==================  ==========  =========  ==================  ==================
register file       axi_clk     2,007      100.0%, 98.7%       100.0%, 98.7%
line buffer         core_clk    572        98.2%, 0%           95.7%, 0%
window              core_clk    454        100.0%, 0%          89.5%, 0%
lane 0              core_clk    428        100.0%, 0%          85.9%, 0%
lane 1              core_clk    425        100.0%, 0%          85.8%, 0%
modulator           core_clk    89         100.0%, 0%          88.3%, 0%
stream control      core_clk    82         98.8%, 0%           92.8%, 0%
counters            core_clk    52         100.0%, 0%          100.0%, 0%
template match      core_clk    80         100.0%, 0%          97.1%, 0%
all                 both        4,346      99.6%, 45.6%        95.1%, 45.6%
==================  ==========  =========  ==================  ==================

Only the register file's clock pins are ever gated (its 72 write gates). Every core register takes every
edge, in idle and streaming alike, and keeps its value in 86% to 100% of them.

SRAM reads
----------

From the locked workload on revision A's RTL (``make sram-reads``; 41,957 idle and 32,849 streaming cycles):

=========================  ====================  ======================  ====================
macros                     reads per cycle,      reads of the word       writes (idle / stream)
                           streaming             last read, streaming
=========================  ====================  ======================  ====================
curve banks (8)            0.873 each            66.4% to 68.6%          512 each / 0
exposure tables (2)        0.873 each            63.3%, 63.5%            256 each / 0
line-buffer tone RAMs (4)  0.249 each            0%                      0 / 1,536 to 2,048
line-buffer tag RAM        0.249                 0%                      0 / 7,168
=========================  ====================  ======================  ====================

No macro is read while idle; the idle power of the line buffer's RAMs (0.156 mW each) is their address and
data pins toggling behind a disabled macro, from the input registers that load every cycle.

Levers, sized before they were built
------------------------------------

================================  =====================================================  =========  ==========
lever                             what it takes away                                     idle (mW)  streaming
================================  =====================================================  =========  ==========
register gating, idle             the pipeline units' registers (line buffer, window,    about 9.5  -
                                  lanes, modulator, match: 10.67 mW idle, all held)
register gating, streaming        line-buffer capture and staging (484 bits, loaded one  -          about 2
                                  cycle in four), lane and window stages on their valid
                                  (12.7% of streaming cycles carry no pixel)
clock network                     the leaf nets behind the new gates: the tree that      about 2    under 1
                                  reaches the core pipeline's 2,130 registers
SRAM reads                        two reads in three on the curve banks and exposure     about 0.1  12 to 17
                                  tables (21.2 mW streaming)
data toggling                     the line buffer's input registers and RAM pins, which  about 0.6  -
                                  load and toggle every idle cycle
================================  =====================================================  =========  ==========

The SRAM figure is a range because of the pins' independence above: a skipped read drops A_MEN and A_REN
together, so the check counts the read energy in proportion to the square of the read rate, and two reads
in three skipped take the counted read energy to about one ninth, against one third by the reads
themselves. Expected: idle about 6 mW (at least 60% under 18.4 mW), streaming 27 to 33 mW (at least 10%
under 45.8 mW), and sign-off's whole-run figure 12 to 15 mW (under the 18.3 mW goal).
