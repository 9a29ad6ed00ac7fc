mend-2: the compact and low-power layouts brought back, signoff-30 and release-9
===================================================================================

The layouts of mend-1 (``mend_1.rst``) missed figures that the layouts before the reset mend met: the
compact derivative's global route left 6 gcell edges over the reduced capacity (none before), and the
low-power derivative read 4.31 mW idle (3.91 mW on layout revision 2), 5.81 mW of clock network while
streaming (5.35 mW), 15.21 mW of clock network and registers while streaming (14.70 mW) and 4 edges over
in its route afresh (2). Revision A's modulator loop kept 1.93 ns in the flow against the plan's 2 ns
(2.08 ns before the mend). This record gives the trials, the layouts taken, the clean ``make signoff``
(signoff-30) and the release runs (release-9).

Runs:

- ct-1, ct-2: trials of the compact derivative, and mt-1 to mt-24 of the low-power derivative, each from
  the stage its change touched, at 3 to 6 threads, in a build of its own; each ran the own clock-tree check
  (slow corner figures below) and the phase measurement (``make lp-phase-power``, ``make
  compact-phase-power``); their final DEFs rebuild byte for byte in the main build at other thread counts;
- r2-25 rebuilt: ``make lp-gds``, the phase measurement and ``make lp-gate-branches`` in a clean checkout
  of d46c421, which gave layout revision 2's final DEF (35b307ee) and its figures again (idle 3.914 mW,
  clock network while streaming 5.350 mW), for the comparison of the trees;
- elec-1 to elec-3: ``signoff run signoff/milksnake_lp.toml -j 14 --only slack,electrical`` on mt-18's
  layout and on two repairs of its routes (below);
- signoff-29: ``make signoff NUM_THREADS=14`` in a fresh clone of 3d986b5, with mt-18's layout: the low-power
  derivative's whole run failed (below);
- mt-24: mt-18 with the slew limit on the routes, built in the main build at 14 threads, with the own
  clock-tree check, the phase measurement and ``make lp-gate-branches``; record-1: its whole sign-off with
  ``--record``;
- signoff-30: ``make signoff NUM_THREADS=14`` in a fresh clone of the final flow commit;
- release-9: ``signoff run signoff/NAME.toml --release`` on each configuration after it.

Compact derivative
------------------

The 6 edges lay at the south-west corner of the east column of line buffers, (1,137.6 to 1,166.4,
676.8 to 741.6) um, where the corridor's vertical traffic turns into the band below the column. Of the 263
nets that the global route took through those gcells, 92 pass through, 23 of them nets of the template
registers' clock trees, which span the band 1,000 um and more and carry the tree builder's non-default
rule (about twice the spacing) on their upper levels. The template trees toggle only when a template is
written.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - edges over
     - skew, slew (ns)
     - idle, streaming (mW)
     - setup, hold (ns)
   * - mend-1
     - the layout before
     - 6
     - 0.520, 0.181
     - 18.35, 45.77
     - 0.990, 0.100
   * - ct-1
     - template trees built in a pass of their own without the rule
     - 0
     - 0.485, 0.173
     - 18.33, 45.74
     - 1.063, 0.101
   * - ct-2
     - the rule taken off the template trees' 170 nets once all trees stand: taken
     - 0
     - 0.525, 0.190
     - 18.39, 45.79
     - 1.000, 0.102

ct-1's separate pass changed how the builder balanced the low-power derivative's core trees (mt-11: skew
0.648 ns), so the rule is taken off after the trees are built, which leaves every tree as the builder made
it (``flow/cts.tcl``, ``ndr_free_gates``). Its congestion after the route:

.. image:: mend_2_compact_congestion.png
   :alt: global route congestion of the compact derivative with the template trees' rule taken off

Low-power derivative
--------------------

The rebuilt layout revision 2 against mend-1, from ``make lp-gate-branches`` (mW, the taps' trees toggle in
both phases):

.. list-table::
   :header-rows: 1

   * - part
     - revision 2 (r2-25)
     - mend-1
     - mt-18
   * - taps' tree core_clk: cells, wire
     - 115, 31.2 mm
     - 128, 38.3 mm
     - 128, 38.3 mm
   * - taps' tree core_clk
     - 1.562
     - 1.942
     - 1.794
   * - taps' tree axi_clk
     - 0.357
     - 0.353
     - 0.340
   * - core gates' branches, streaming
     - 3.366
     - 3.455
     - 2.864
   * - sg13g2_buf_16 in the taps' trees
     - 25
     - 37
     - 27
   * - clock network idle, streaming
     - 2.207, 5.350
     - 2.586, 5.813
     - 2.422, 5.060

The idle rise of mend-1 lies in the core tap's tree: its tap moved from (798.6, 575.7) to (716.4, 484.0) um
with the placement, and its tree took 7 mm more wire and twelve more sg13g2_buf_16 cells, each sized on the
placement's estimate. The trials size the trees again on the global routes.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - edges over
     - skew (ns)
     - slew (ns)
     - idle (mW)
     - streaming (mW)
     - clock, streaming (mW)
     - clock and registers (mW)
     - setup, hold (ns)
   * - mend-1
     - the layout before these trials
     - 4
     - 0.524
     - 0.172
     - 4.311
     - 25.265
     - 5.813
     - 15.21
     - 0.813, 0.101
   * - mt-1
     - taps' trees sized again on the routes to 0.14 ns
     - 8
     - 0.760
     - 0.165
     - 4.120
     - 25.088
     - 5.623
     - 15.02
     - 0.635, 0.102
   * - mt-2
     - taps' trees to 0.12 ns
     - 5
     - 0.566
     - 0.17
     - 4.149
     - 25.110
     - 5.655
     - 15.05
     - 0.717, 0.101
   * - mt-3
     - taps' and gated trees to 0.14 ns
     - 7
     - 0.706
     - 0.176
     - 4.093
     - 24.428
     - 5.013
     - 14.36
     - 0.671, 0.100
   * - mt-4
     - mt-3, template trees in a pass of their own without the rule, no pin later than the latest arrival
     - 2
     - 0.823
     - 0.169
     - 4.012
     - 24.352
     - 4.926
     - 14.28
     - 0.482, 0.101
   * - mt-5
     - mt-4 with the taps' trees to 0.12 ns
     - 1
     - 0.786
     - 0.166
     - 4.045
     - 24.370
     - 4.976
     - 14.33
     - 0.555, 0.103
   * - mt-6
     - mt-4, nets made slow sized up again instead of split
     - 1
     - 0.703
     - 0.167
     - 3.974
     - 24.305
     - 4.898
     - 14.25
     - 0.520, 0.101
   * - mt-7
     - mt-6 with both to 0.12 ns
     - 1
     - 0.748
     - 0.159
     - 4.057
     - 24.563
     - 5.127
     - 14.50
     - 0.525, 0.101
   * - mt-8
     - mt-6 with a budget of 0.05 ns a clock pin
     - 1
     - 0.756
     - 0.16
     - 4.131
     - 24.465
     - 5.063
     - 14.41
     - 0.573, 0.101
   * - mt-9
     - mt-8 with 0.10 ns
     - 1
     - 0.794
     - 0.195
     - 4.069
     - 24.404
     - 4.994
     - 14.35
     - 0.551, 0.100
   * - mt-10
     - mt-8 with the builder's rule kept on the template trees
     - 6
     - 0.556
     - 0.181
     - 4.276
     - 24.609
     - 5.209
     - 14.56
     - 0.715, 0.101
   * - mt-11
     - template trees in a pass of their own, no resize
     - 2
     - 0.648
     - 0.17
     - -
     - -
     - -
     - -
     - 0.620, 0.100
   * - mt-12
     - rule taken off once the trees stand (one pass), and mt-8
     - 2
     - 0.730
     - 0.171
     - -
     - -
     - -
     - -
     - 0.660, 0.101
   * - mt-13
     - mt-12 with sg13g2_buf_4 trunk buffers before the taps
     - 3
     - 0.724
     - 0.163
     - -
     - -
     - -
     - -
     - 0.826, 0.101
   * - mt-14
     - rule taken off once the trees stand, no resize
     - 2
     - 0.536
     - 0.184
     - 4.315
     - 25.269
     - 5.820
     - 15.22
     - 0.768, 0.100
   * - mt-15
     - mt-12 with the transition of every pin below a buffer held
     - 2
     - 0.537
     - 0.163
     - 4.280
     - 24.611
     - 5.220
     - 14.57
     - 0.811, 0.100
   * - mt-16
     - mt-15 with 0.03 ns
     - 3
     - 0.542
     - 0.171
     - 4.304
     - 24.684
     - 5.293
     - 14.64
     - 0.784, 0.101
   * - mt-17
     - mt-15, early branches up to 0.10 ns under the latest arrival
     - 3
     - 0.481
     - 0.173
     - 4.144
     - 24.450
     - 5.067
     - 14.42
     - 0.708, 0.102
   * - mt-18
     - mt-17 with 0.05 ns: taken (final DEF 071d75e0)
     - 1
     - 0.486
     - 0.171
     - 4.137
     - 24.443
     - 5.060
     - 14.41
     - 0.793, 0.100
   * - mt-19
     - mt-17 with 0 ns (the same final DEF)
     - 1
     - 0.486
     - 0.171
     - 4.137
     - 24.443
     - 5.060
     - 14.41
     - 0.793, 0.100
   * - mt-20
     - mt-18 with sg13g2_buf_8 trunk buffers before the taps
     - 9
     - 0.722
     - 0.177
     - 4.144
     - 24.444
     - 5.059
     - 14.41
     - 0.846, 0.101
   * - mt-21
     - mt-18 with clone parts under 20 registers joined
     - 9
     - 0.395
     - 0.203
     - 3.832
     - 24.049
     - 4.703
     - 14.05
     - 0.793, 0.100
   * - mt-22
     - mt-18 with the tree stage's tap resize at 0.12 ns
     - 3
     - 0.516
     - 0.171
     - 4.136
     - 24.471
     - 5.071
     - 14.42
     - 0.877, 0.101
   * - mt-23
     - mt-18 with clone parts under 15 registers joined
     - 1
     - 0.641
     - 0.171
     - 3.959
     - 24.234
     - 4.858
     - 14.21
     - 0.746, 0.100
   * - mt-24
     - mt-18 with the repair on the routes held to a slew limit of 0.85 ns: taken (final DEF 78cf67de)
     - 1
     - 0.486
     - 0.171
     - 4.137
     - 24.443
     - 5.060
     - 14.41
     - 0.793, 0.100


A dash: not measured, the trial having failed the clock-tree check first. mt-13 also failed its insertion
(3.181 ns, limit 3.0 ns); mt-21 failed the clock-path slew at one pin (0.203 ns, limit 0.2 ns), and mt-23 the skew (0.641 ns, limit 0.6 ns, from
the first tone RAM's clock pin to a register of the line buffer's input stage). Skew and
slew are the own clock-tree check's at the slow corner; setup and hold the flow's after routing.

Sizing on the routes to the split limit (mt-1 to mt-3) saves up to 0.8 mW while streaming but moves the
latest clock pins later and the skew past 0.6 ns; a guard on the latest arrival in the routes' estimate
(mt-4 to mt-7) still let the splits and the slower leaves of the extraction add 0.2 ns. A budget per clock
pin (mt-8) with the transition at every pin below a buffer held (mt-15) keeps the skew, and letting early
branches arrive up to 0.05 ns under the latest one (mt-18) sizes 655 buffers below the gates and 33 in the
taps' trees, with the skew down to 0.486 ns. Taking the builder's rule off the template trees takes the
route afresh from 4 edges to 1 or 2.

Three well-founded ways at the idle figure, which lies in the taps' trees, were tried besides: smaller trunk
buffers before the taps (mt-13, mt-20: the insertion or the skew broke), the tree stage's own tap resize at
0.12 ns (mt-22: 4.136 mW, 3 edges over), and fewer clones (mt-21: parts under 20 registers joined, 3.832 mW
idle and 4.70 mW of clock network while streaming, but one clock pin at 0.203 ns and 9 edges over; mt-23:
parts under 15 joined, 3.959 mW idle, but 0.641 ns of skew). The
best idle figure that keeps every limit is mt-18's 4.137 mW, against the 4.0 mW target; the cause is the
core tap's tree that the placement gives, which carries 7 mm more wire than revision 2's. It stays listed
in ``signoff/pending`` (lp-idle-power), with the route afresh's remaining edge (lp-global-route), two over
a capacity of 4 at (1,260.0, 921.6) um in the register channel of the line buffers.

Sign-off's electrical check (``signoff run signoff/milksnake_lp.toml --only slack,electrical``) on
mt-18's layout failed: 1.024 ns of slew at the slow corner on rebuffer5225/X and rebuffer5226/A (limit
1.0 ns), a sg13g2_buf_1 that drives 670 um along the north register channel to an inverter before the
second tone RAM's data input. The flow's nominal extraction reads 0.911 ns there; sign-off scales the
slow corner's wire capacitance by 1.12. The repair on the routes had a slew margin of 12% and still left
the net, since it starts repair_design only for pins over a limit (elec-1). With a margin of 20% the
final DEF came out byte for byte unchanged (071d75e0); with 15% and every net extracted in full it
changed (1fb7d34b) but left that net, and sign-off read the same 1.024 ns (elec-2). A slew limit of
0.85 ns held on the design during that repair (``routed_slew_limit``, ``flow/route.tcl``) resized the
buffer, and sign-off's slack and electrical checks pass (elec-3, mt-24). The clock trees and the global
route are mt-18's (global route DEF 02978b5f), and the phase figures equal mt-18's to the last digit.

Final low-power layout (mt-24, drawn by scripts/picture.tcl from its final DEF):

.. image:: mend_2_lp_layout.png
   :alt: routed layout of the low-power derivative, trial mt-24

Revision A's loop
-----------------

Revision A's layout is kept: a new base layout needs revisions B and C laid out again, whose ECOs follow
the base's placement, and holding the loop at 3.2 ns in mend-1's trials left revision B's ECO with 308
cells, over its 300. The 1.93 ns stays a miss of the plan's 2 ns (``signoff/pending``, eco-room).

signoff-29 and record-1
-----------------------

``make signoff NUM_THREADS=14`` in a fresh clone of 3d986b5, with mt-18 as the low-power layout, rebuilt
all six final DEFs (revision A 394346ec, B 19bfe938, C a7d7abfa, grade 272c7660, compact 78994baf,
low-power 071d75e0). Five whole sign-offs gave SIGNOFF PASS (revision A 30 passed, B 31, grade 30, C 31,
compact 30); the low-power derivative's gave SIGNOFF FAIL, 28 passed, failed electrical (the slew above)
and record (power 11.888 mW against the 12.348 mW recorded from mend-1's layout). Of the own checks,
``make lp-phase-power`` alone failed (2.2%, listed): "109 passed, 2 failed, 1 of them listed in
signoff/pending", the other failure being the low-power whole run.

After mt-24, ``signoff run signoff/milksnake_lp.toml -j 8 --record`` (record-1) gave::

   figures: ... power_mw=11.888 period_ns=8.474 setup_slack_ns=0.73828 hold_slack_ns=0.009219 ...
   SIGNOFF PASS milksnake_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote its 17 figures to ``runs/signoff.csv`` (94d813f). The worst hold path is the third tone RAM's
A_ADDR[1] from u_core.u_stream.buffer_address[1] at the fast corner, +0.009 ns in both modes, where the
flow reads +0.100 ns; the worst setup path is lane 1's width_carry[6] from class_stage_q[1] of its
carry stage 8, +0.738 ns.

signoff-30
----------

``make signoff NUM_THREADS=14`` in a fresh clone of 94d813f, beside the project's lock, from 19:00:47 to
21:41:35, with the build folder empty at the start. It rebuilt all six layouts::

   394346ec0d0f277c86598a2813ce313d  build/flow/12_final.def
   19bfe9385a146bbc6383bf558114e314  build/revision_b/flow/12_final.def
   272c766075997b165d4ec3ad21959835  build/grade_140/12_final.def
   a7d7abfa11a1529deadf54bcdec2bef0  build/revision_c/flow/12_final.def
   78994baf62235dc46c327158eadaba59  build/compact/12_final.def
   78cf67de3a6c2b9c7b2446f3c6494c7b  build/lp/12_final.def

and each whole sign-off passed::

   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks, each bad case failing as it must, ended::

   signoff: lp-phase-power failed
   signoff: lp-phase-power is listed in signoff/pending:   tool: sign-off's power over the whole ...
   110 passed, 1 failed, 1 of them listed in signoff/pending

``make lp-phase-power`` read 2.2% again (4.137, 24.443 and 11.888 mW), with sign-off 1.6d. The figures of
the whole runs (setup at the slow corner, hold at the fast corner, power over the workload run):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - static IR drop, VDD and VSS
   * - revision A
     - +1.109
     - +0.082
     - 24.00
     - 0.086%, 0.066%
   * - revision B
     - +0.243
     - +0.082
     - 24.02
     - 0.086%, 0.066%
   * - revision C
     - +0.243
     - +0.082
     - 24.02
     - 0.086%, 0.066%
   * - 140 MHz grade
     - +0.033
     - +0.055
     - 29.46
     - 0.143%, 0.123%
   * - compact
     - +0.928
     - +0.068
     - 24.35
     - 0.137%, 0.074%
   * - low-power
     - +0.738
     - +0.009
     - 11.89
     - 0.074%, 0.085%

The design is not signed off in the requirements' sense while ``make lp-phase-power`` fails and
``signoff/pending`` lists the three target misses (lp-idle-power, lp-global-route, eco-room).

Continuous integration, ``.ci/run`` on a clean clone of 94d813f with an empty HOME, beside signoff-30:
43 passed, 0 failed, its lanes in 832 s.

release-9
---------

Once signoff-30 ended, ``signoff run signoff/NAME.toml --release`` ran on each configuration in the same
build, side by side (``-j 3`` for revisions A, B and C, ``-j 2`` for the others, 21:49 to 22:30), each
writing to its own ``release`` folder::

   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report gives ``"release": true`` with nothing left unrun, and each record check passed against
``runs/signoff.csv``. The figures equal signoff-30's. ``make handoff NUM_THREADS=2`` then wrote the six
sets of views to ``build/handoff/``, each corner's timing view in a session of its own; the GDS md5s:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``milksnake.gds`` md5
   * - revision A
     - fea5f726c8b4410b771a018b70d4f67a
   * - revision B
     - 383835986641924779e0b9f145f6527f
   * - revision C
     - 4530193e5df540d84c4e2233e0457392
   * - 140 MHz grade
     - ce39ad51e234bb4882bb2e617086eee1
   * - compact
     - f890b0155b2674f95cac7a62b614dd05
   * - low-power
     - df3fc550fe1a717c3e56a51dab85083d

signoff-30 and release-9 close release 1.7 at 94d813f. The sign-off command passes the release with ``signoff/pending`` holding its four rows; the requirements'
bar is stricter, and the README says that the design is not signed off.

Depth of the route afresh's remaining edge (gr-1)
--------------------------------------------------

The documents of 25e4bb7 gave the low-power derivative's remaining route-afresh edge as one track over
the reduced capacity. gr-1 ran ``make lp-global-route NUM_THREADS=14`` on a checkout of 25e4bb7 with an
empty build folder; its global-route DEF is 02978b5f, mt-24's. The router's log of the route afresh ends
with 2 tracks of overflow on 1 gcell edge, and ``build/lp/reports/global_route_afresh_congestion.rpt``
holds one entry: vertical congestion at (1,260.0, 921.6) to (1,267.2, 928.8) um, capacity 4, usage 6,
congestion 2. So the edge carries 6 routes against a capacity of 4: two tracks over. The README,
``signoff/pending`` (lp-global-route), ``open_points.rst`` and the paragraph above now say two. The same
stage's first route, before the route afresh, ends with 2 tracks of overflow on 2 edges, one each. gr-1
did not run the detailed route; the count of edges (1), its place and the clean detailed route are as
mt-24 and signoff-30 recorded them.
