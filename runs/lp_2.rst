lp-2: the low-power derivative's layout revision 2
==================================================

Revision 2 is a new layout of the low-power derivative's RTL (``lp/rtl.patch`` as in release 1.5), with the
trees below the clock gates placed with their registers (doc/plan.rst, section "Low-power derivative: clock
trees and crossing"). This record sets it beside the compact derivative and release 1.5's layout, row for row as in
``lp.rst``. Runs:

- signoff-16 and signoff-18: the compact derivative's and release 1.5's whole sign-offs with ``--record``
  (``lp.rst``); power-1 and lp-3 their phase measurements;
- signoff-20: ``signoff run signoff/milksnake_lp.toml -j 8 --record`` on revision 2 (final DEF md5
  35b307eea059691a2d7ca8a3de590e3c), SIGNOFF PASS with 29 checks passed;
- lp-4: the phase measurement of revision 2 (``make lp-phase-power``), with ``scripts/power_units.py`` and
  ``scripts/register_activity.py``;
- lp-tree-1 and lp-tree-2: ``make lp-gate-branches`` on release 1.5's layout (``lp_tree_1.rst``) and on
  revision 2's;
- the own clock-tree check (``make lp-clock-tree-check``) and the route afresh of ``make lp-global-route``.

.. image:: milksnake_lp_layout.png

The picture below shows revision 2's clock nets below the gates, each gate's branch with its clones in a
colour of its own over the macro outlines (lp-tree-2, ``make lp-gate-branches``). The core gates' branches
(strong colours) stay within their parts; the pale ones are the template gates' trees, which are not cloned
and draw almost nothing in either phase. Release 1.5's picture is ``lp_tree_1.png``.

.. image:: lp_2_branches.png

Targets
-------

=========================================  ========  ===========  ==========  ===============
figure                                     target    release 1.5  revision 2  run
=========================================  ========  ===========  ==========  ===============
clock network, streaming                   5.24 mW   11.502 mW    5.350 mW    lp-4, missed
clock network and registers, streaming     14.67 mW  20.931 mW    14.701 mW   lp-4, missed
streaming power                            26.2 mW   30.853 mW    24.673 mW   lp-4
idle power                                 4.0 mW    3.674 mW     3.914 mW    lp-4
power over the workload run                13.0 mW   14.448 mW    11.867 mW   signoff-20
global route afresh, edges over            0         27           2           r2-25, missed
clock-path slew, every tree pin, slow      0.178 ns  0.178 ns     0.169 ns    own clock check
skew, registers and SRAM clock pins, slow  0.553 ns  0.553 ns     0.301 ns    own clock check
=========================================  ========  ===========  ==========  ===============

The phase measurement's windows, weighted by their durations, reproduce sign-off's whole-run figure for the
clock network and the other cells within 0.1%, but not for the registers (-4.5%, as on release 1.5's
layout) or the macros (+71.8%). Without the macros they read 2.3% apart, over the 2% that the consistency
check allows, so ``make lp-phase-power`` fails on revision 2 (it read 1.8% on release 1.5, whose larger
clock network hid the same register figure). The figures above are the windows' own.

Power by group, over the whole workload run (sign-off's figure)
---------------------------------------------------------------

===================  ==============  =============  =============
group (mW)           compact         release 1.5    revision 2
                     (signoff-16)    (signoff-18)   (signoff-20)
===================  ==============  =============  =============
clock network        5.239           6.163          3.587
registers            11.436          5.036          4.999
other cells          1.515           1.319          1.346
macros               6.181           1.930          1.935
total                24.370          14.448         11.867
===================  ==============  =============  =============

Power by phase (phase measurement)
----------------------------------

===================  ==========  ==========  ==========  ==========  ==========  ==========
group (mW)           idle,       idle,       idle,       streaming,  streaming,  streaming,
                     compact     rel. 1.5    rev. 2      compact     rel. 1.5    rev. 2
===================  ==========  ==========  ==========  ==========  ==========  ==========
clock network        5.239       1.983       2.207       5.239       11.502      5.350
registers            11.813      1.191       1.191       11.735      9.429       9.351
other cells          0.481       0.288       0.304       2.831       2.634       2.674
macros               0.875       0.212       0.212       26.004      7.288       7.298
total                18.408      3.674       3.914       45.808      30.853      24.673
===================  ==========  ==========  ==========  ==========  ==========  ==========

Streaming falls by 6.18 mW (20.0%) from release 1.5, of which 6.15 mW in the clock network; idle rises by
0.24 mW, of which 0.22 mW in the clock network (86 more gate clock pins and the taps' trees that reach them).

Clock network by part
---------------------

From ``make lp-gate-branches`` (lp-tree-1, lp-tree-2). The core gates' part counts each gate, its clones and
every cell below them; the taps' trees every cell from the clock ports down to the gates, the ungated
registers and the SRAM clock pins.

==========================================  =============  =============
figure                                      release 1.5    revision 2
==========================================  =============  =============
core gates and clones                       38, 0          38, 86
cells below the core gates                  516            565
clock wire below the core gates             104.3 mm       47.6 mm
core gates' branches, streaming             9.601 mW       3.366 mW
core gates' branches, idle                  0.082 mW       0.223 mW
taps' trees (both clocks), both phases      1.836 mW       1.919 mW
template gates' branches                    0.065 mW       0.064 mW
sg13g2_buf_16 on clock paths, streaming     10.107 mW      0.786 mW
core gates that cost more than they save    3              0
nets below the core gates over a macro      0 of 554       0 of 565
==========================================  =============  =============

No net below a core gate runs over a macro on either layout; release 1.5's went round the macros, which is
where much of its wire lay, while revision 2's clones keep each net on one side.

A gate's cost is its branch open in every cycle less an ungated tree over the same clock pins (2.064 uW a pin,
the compact derivative's tree below its trunk); its saving is the register clock power and branch power that
its enable saves in each phase, both weighted by the phases' durations without macros (P3). No core gate of
revision 2 costs more than it saves; on release 1.5's layout lane 1's stage 5 and stage 1 gates and the line
buffer's input gate did, by 0.005 to 0.025 mW.

Power by unit
-------------

====================================  ==========  ==========  ==========  ==========  ==========  ==========
unit (mW)                             idle                                streaming
------------------------------------  ----------------------------------  ----------------------------------
\                                     compact     rel. 1.5    rev. 2      compact     rel. 1.5    rev. 2
====================================  ==========  ==========  ==========  ==========  ==========  ==========
clock network                         5.239       1.983       2.207       5.239       11.502      5.350
line buffer                           3.102       0.089       0.101       3.025       1.368       1.314
window                                2.380       0.041       0.041       3.126       3.021       3.037
lane 0                                2.183       0.126       0.119       2.876       2.741       2.731
lane 1                                2.156       0.088       0.102       2.922       2.767       2.739
modulator                             0.448       0.166       0.167       0.550       0.525       0.556
stream control                        0.435       0.127       0.131       0.530       0.521       0.551
template match 0 and 1                0.402       0.001       0.000       0.667       0.596       0.606
register file                         0.393       0.393       0.389       0.071       0.070       0.071
counters                              0.264       0.016       0.017       0.256       0.018       0.017
table port                            0.237       0.132       0.130       0.260       0.112       0.109
AXI slave                             0.244       0.249       0.247       0.226       0.229       0.226
curve banks (8)                       0.064       0.064       0.064       14.120      1.565       1.576
exposure tables (2)                   0.150       0.150       0.150       7.052       0.974       0.974
line-buffer RAMs (5)                  0.663       0.000       0.000       4.829       4.749       4.749
====================================  ==========  ==========  ==========  ==========  ==========  ==========

The RTL is release 1.5's, so the share of register clock pins gated (94.3% idle, 59.2% streaming) and the SRAM
reads (4.155 a streaming cycle, sram-2) are as in ``lp.rst``; ``register_activity.py`` reads the same shares
on revision 2.

Clock tree, timing, size and supply
-----------------------------------

=========================================  ============  ============  ============  ==================================
figure                                     compact       release 1.5   revision 2    run
=========================================  ============  ============  ============  ==================================
core clock insertion, latest pin           1.865 ns      2.493 ns      2.242 ns      own clock check, slow
skew, registers and SRAM clock pins        0.441 ns      0.553 ns      0.301 ns      own clock check, slow
clock-path slew, every tree pin            0.181 ns      0.178 ns      0.169 ns      own clock check, slow
SRAM read-data load                        12.3 fF       16.0 fF       37.5 fF       own clock check, slow
setup slack                                +1.096 ns     +0.951 ns     +0.730 ns     signoff-16, -18, -20
hold slack                                 +0.058 ns     +0.054 ns     +0.073 ns     signoff-16, -18, -20
placed cells                               30,190        30,218        30,020        signoff-16, -18, -20
cell area                                  544,367 um2   568,637 um2   538,938 um2   signoff-16, -18, -20
wire length                                2,137,555 um  2,238,579 um  2,203,210 um  signoff-16, -18, -20
global route, edges over reduced capacity  0             27            2             compact-place-2, signoff-19, r2-25
static IR drop, VDD                        0.109%        0.060%        0.050%        signoff-16, -18, -20
static IR drop, VSS                        0.078%        0.077%        0.050%        signoff-16, -18, -20
coverage, lines and branches               99.7%, 99.2%  99.7%, 98.1%  99.7%, 98.1%  signoff-16, -18, -20
mutants caught, standard draw              29/30, 20/20  28/30, 19/20  28/30, 19/20  signoff-16, -18, -20
=========================================  ============  ============  ============  ==================================

The SRAM read-data load rises because lane 1's capture registers now stand in the channel's region by
placement rather than by their pins alone; it stays under the 64 fF limit. The sign-off's proof of the RTL
against the final netlist, the project's own proof of the final netlist with the clones folded
(``make lp-final-equivalence``, 86 clones), the clone check (86 of 86) and its bad case, the scan shift
through the final netlist (8 chains) and every other own check of the derivative pass on revision 2, apart
from the phase consistency above.

What stays open: the clock network while streaming (5.350 against 5.24 mW), the clock network with the
registers (14.701 against 14.67 mW), both over by under 2.1% where alike layouts scattered by 4%, and the two
gcell edges of the route afresh (``lp_trials.rst``).
