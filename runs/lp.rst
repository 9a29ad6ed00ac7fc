lp: the low-power derivative against the compact derivative
===========================================================

The low-power derivative (milksnake_lp) against the compact derivative (milksnake_compact), layout for
layout. Runs:

- signoff-16: the compact derivative's whole sign-off with ``--record`` (final DEF 880ad5b3...);
- signoff-18: ``signoff run signoff/milksnake_lp.toml -j 8 --record`` at b694565, SIGNOFF PASS, 29 checks
  passed (final DEF 92cae70bbef2057c5c9f9af34b31bb29);
- power-1 and lp-3: the phase measurement (``make phase-power``) on the compact layout and on the
  derivative's final layout, and ``scripts/power_units.py`` and ``scripts/register_activity.py`` on them;
- sram-2: ``make lp-sram-reads`` (the derivative's RTL) against power-1's ``make sram-reads`` (revision A's);
- the own clock-tree check (``make compact-clock-tree-check``, ``make lp-clock-tree-check``);
- signoff-19: ``make signoff`` in a clean clone of 2388816 (``release_1_5.rst``), which rebuilt the same
  final DEF and gave the same figures, and whose build was read for the global route.

.. image:: milksnake_lp_1_5_layout.png

Power by group, over the whole workload run (sign-off's figure)
---------------------------------------------------------------

===================  ==============  =============  ========
group (mW)           compact         low-power      change
                     (signoff-16)    (signoff-18)
===================  ==============  =============  ========
clock network        5.239           6.163          +17.6%
registers            11.436          5.036          -56.0%
other cells          1.515           1.319          -12.9%
macros               6.181           1.930          -68.8%
total                24.370          14.448         -40.7%
===================  ==============  =============  ========

The goal is at most 18.3 mW; sign-off's power_mw goal passed at 14.448 mW.

Power by phase (phase measurement)
----------------------------------

===================  ==========  ==========  ========  ==========  ==========  ========
group (mW)           idle,       idle,       change    streaming,  streaming,  change
                     compact     low-power             compact     low-power
===================  ==========  ==========  ========  ==========  ==========  ========
clock network        5.239       1.983       -62.1%    5.239       11.502      +119.5%
registers            11.813      1.191       -89.9%    11.735      9.429       -19.7%
other cells          0.481       0.288       -40.1%    2.831       2.634       -7.0%
macros               0.875       0.212       -75.8%    26.004      7.288       -72.0%
total                18.408      3.674       -80.0%    45.808      30.853      -32.6%
===================  ==========  ==========  ========  ==========  ==========  ========

Streaming is 32.6% under the compact derivative's figure (target: at least 10%) and idle 80.0% under it
(expected: at least 60%). Without the macro group the windows weighted by duration reproduce the whole run
within 1.8% (1.9% on the compact layout); with it they do not, on either layout, for the reason in
power-1, and that check stays open (runs/open_points.rst).

The clock network more than doubles while streaming: the trees below the 38 new gates, each spread over
its unit and driven at the clusters by sg13g2_buf_16 cells, add wire and cells over the area that one
tree covered before (runs/lp_trials.rst, lp-1). Idle, the same trees stand still and the network falls by
62%.

Power by unit
-------------

====================================  ========  ========  ========  ========  ========  ========
unit (mW)                             idle                streaming           whole run
------------------------------------  ------------------  ------------------  ------------------
\                                     compact   low-p.    compact   low-p.    compact   low-p.
====================================  ========  ========  ========  ========  ========  ========
clock network                         5.239     1.983     5.239     11.502    5.239     6.163
line buffer                           3.102     0.089     3.025     1.368     3.012     0.686
window                                2.380     0.041     3.126     3.021     2.670     1.428
lane 0                                2.183     0.126     2.876     2.741     2.401     1.336
lane 1                                2.156     0.088     2.922     2.767     2.406     1.326
modulator                             0.448     0.166     0.550     0.525     0.469     0.324
stream control                        0.435     0.127     0.530     0.521     0.455     0.301
template match 0 and 1                0.402     0.001     0.667     0.596     0.511     0.267
register file                         0.393     0.393     0.071     0.070     0.248     0.248
counters                              0.264     0.016     0.256     0.018     0.259     0.017
table port                            0.237     0.132     0.260     0.112     0.238     0.123
AXI slave                             0.244     0.249     0.226     0.229     0.229     0.233
curve banks (8)                       0.064     0.064     14.120    1.565     3.048     0.447
exposure tables (2)                   0.150     0.150     7.052     0.974     1.570     0.327
line-buffer RAMs (5)                  0.663     0.000     4.829     4.749     1.563     1.155
====================================  ========  ========  ========  ========  ========  ========

Synchronizers, the phase detector and the scan tree draw 0.05 to 0.1 mW in every run and are left out of
the table; the rows with them add up to each run's total.

Registers gated
---------------

The share of register clock pins that get no edge in a cycle, by phase (register_activity.py):

================  =========  ==========================  ==========================
unit              registers  idle: compact, low-power    streaming: compact, low-power
================  =========  ==========================  ==========================
line buffer       572        0%, 100.0%                  0%, 66.3%
window            454        0%, 98.2%                   0%, 5.6%
lane 0            428, 442   0%, 95.9%                   0%, 12.2%
lane 1            425, 439   0%, 96.6%                   0%, 12.3%
modulator         89         0%, 62.9%                   0%, 8.0%
stream control    82, 85     0%, 77.6%                   0%, 0%
template match    80         0%, 100.0%                  0%, 12.7%
counters          52         0%, 94.2%                   0%, 94.2%
register file     2,007      98.7%, 98.7%                98.7%, 98.7%
all               4,346,     45.6%, 94.3%                45.6%, 59.2%
                  4,377
================  =========  ==========================  ==========================

SRAM reads
----------

=========================  ==========================  ===============================
macros                     reads per streaming cycle,  reads of the word last read,
                           compact, low-power          compact, low-power
=========================  ==========================  ===============================
curve banks (8)            0.873, 0.274 to 0.294       66.4% to 68.6%, 0%
exposure tables (2)        0.873, 0.319 and 0.320      63.3% and 63.5%, 0%
line-buffer RAMs (5)       0.249, 0.249                0%, 0%
all 15                     9.975, 4.155                58.4%, 0%
=========================  ==========================  ===============================

No macro is read while idle in either design.

Clock tree, timing, size and supply
-----------------------------------

=========================================  ==================  ==================  ========================
figure                                     compact             low-power           run
=========================================  ==================  ==================  ========================
core_clk arrival at registers, sign-off    1.633 ns            2.140 ns            signoff-16, -18
core clock insertion, latest pin           1.865 ns            2.493 ns            own clock check, slow
skew, registers (sign-off)                 0.267 ns            0.419 ns            signoff-16, -18
skew, registers and SRAM clock pins        0.441 ns            0.553 ns            own clock check, slow
clock-path slew, every tree pin            0.181 ns            0.178 ns            own clock check, slow
SRAM read-data load                        12.3 fF             16.0 fF             own clock check, slow
setup slack                                +1.096 ns           +0.951 ns           signoff-16, -18
hold slack                                 +0.058 ns           +0.054 ns           signoff-16, -18
synthesized cells                          22,818              21,813              signoff-16, -18
placed cells                               30,190              30,218              signoff-16, -18
cell area                                  544,367 um2         568,637 um2         signoff-16, -18
wire length                                2,137,555 um        2,238,579 um        signoff-16, -18
global route, edges over reduced capacity  0                   27, 1 track each    compact-place-2, signoff-19
utilization at floorplan                   66.4%               66.2%               floorplan check
static IR drop, VDD                        0.109%              0.060%              signoff-16, -18
static IR drop, VSS                        0.078%              0.077%              signoff-16, -18
coverage, lines and branches               99.7%, 99.2%        99.7%, 98.1%        signoff-16, -18
mutants caught, standard draw              29 of 30, 20 of 20  28 of 30, 19 of 20  signoff-16, -18
=========================================  ==================  ==================  ========================

The global route's 27 edges lie at the two ends of the exposure tables (``lp_trials.rst``); detailed
routing is clean on both layouts. The cell area grows by 4.5% though synthesis gives 1,005 cells fewer: the
clock gates and the trees below them, and the hold buffers that the later gated clocks ask for. The IR drop is at each run's own whole-run
power.

Mutants of the low-power RTL: three survive in signoff-18's draws, access_write without reset (as in every
release), a curve bank's held flag stuck at 0 in its skip and engine_start stuck at 0; runs/open_points.rst
gives the reasons, and ``make lp-sram-reads`` catches the second (0.873 reads a cycle on the bank with it).
