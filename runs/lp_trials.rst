lp-trials: the low-power derivative's layouts, taken or not
===========================================================

Each trial is a whole layout of the low-power derivative (lp/rtl.patch over revision A's RTL, the compact
derivative's floorplan and settings, then flow/lp.tcl), built from a copy of the layout before it so that
only the changed stages ran, and judged on the routed layout: the flow's own timing at the slow and fast
corners, the floorplan check, the own clock-tree check where it decides, and the phase measurement
(sign-off's power check over the idle window, the streaming window and the whole run; ``make phase-power``)
where power was in question. A layout takes about a minute and a phase measurement about four, so every
trial was routed.

The compact derivative, for reference (power-1): idle 18.408 mW, streaming 45.808 mW, whole run 24.370 mW;
clock network 5.239 mW in every phase.

==========  ===========================================  =========  =======  =========  ==========  ===============================
trial       change                                       setup,     idle     streaming  whole run   verdict
                                                         hold (ns)  (mW)     (mW)       (mW)
==========  ===========================================  =========  =======  =========  ==========  ===============================
lp-1        first patch, compact settings                +0.942,    3.709    31.008     14.536      floorplan check fails
                                                         +0.108                                     scan_enable (fanout 23)
lp-t2       tree buffers up to sg13g2_buf_8              +1.177,    3.402    31.090     14.400      not taken: leaves still
                                                         +0.171                                     sg13g2_buf_16; own clock
                                                                                                    check 0.203 ns slew
lp-t3       clusters driven by sg13g2_buf_4              +1.108,    -        -          -           not taken: 835 leaves of
                                                         +0.218                                     sg13g2_buf_16 (731 before)
lp-t4       clusters at most 40 um across                +0.891,    -        -          -           not taken: 2,175 leaf buffers
                                                         +0.223                                     (865), clock wire +9%
lp-t5       fanout repaired after the setup repair       placement  -        -          -           taken: floorplan check 12 of 12
lp-2        final patch, 66.2%, with lp-t5               +0.861,    -        -          -           own clock check fails: skew
                                                         +0.228                                     0.779 ns, slew 0.254 ns
lp-t6       taps' clusters at most 150 um across         +0.965,    -        -          -           skew 0.565 ns; 2 register-file
                                                         +0.193                                     tree pins at 0.202 ns
lp-t7       and tree nets split above 0.13 ns            +0.978,    -        -          -           not taken: skew 0.699 ns
                                                         +0.175
lp-t8       and tree nets split above 0.14 ns            +0.986,    see      see        see         taken: own clock check passes
                                                         +0.191     lp.rst   lp.rst     lp.rst      (skew 0.553 ns, slew 0.178 ns)
==========  ===========================================  =========  =======  =========  ==========  ===============================

Setup and hold are the flow's, on its extraction, at the slow and the fast corner. The own clock-tree check
is ``make lp-clock-tree-check`` (insertion, skew over registers and SRAM clock pins, clock-path slew at
every tree pin at each corner, SRAM read-data load).

lp-1: the first layout
----------------------

The first patch (38 core clock gates and the skipped reads) with the compact derivative's settings routed
with setup +0.942 ns and hold +0.108 ns. Idle fell from 18.408 to 3.709 mW, streaming from 45.808 to
31.008 mW and the whole run from 24.370 to 14.536 mW, all three under their targets at the first layout.

The groups showed where the rest goes. Idle: clock network 2.020 mW, registers 1.189, other cells 0.287,
macros 0.212. Streaming: clock network 11.662 mW (5.239 before), registers 9.428 (11.735), other cells
2.629, macros 7.289 (26.004). The macros fell by 72% in streaming with two reads in three skipped, but the
clock network more than doubled: its 1,047 sg13g2_buf_16 cells drew 10.18 mW against 1.29 mW for 528 of them
in the compact layout. Of these, 727 drive the clusters of clock pins below the new gates. The tree
builder sizes each cell by its load, and the gated groups each spread over their unit, so the trees below
the gates took 245 mm of clock wire besides the taps' trees (lp-t2's tree builder log, on lp-1's
placement), over the same area as the one tree before.

The floorplan check failed on scan_en: the setup repair had put a buffer with 23 loads on the scan_en tree,
whose new loads are the core gates' test enables. lp-t5 fixes it.

lp-t2 to lp-t4: the trees below the gates
-----------------------------------------

- lp-t2 left sg13g2_buf_16 out of the tree builder's list. The leaves stayed sg13g2_buf_16 (731), so the
  builder picks its cluster drivers apart from the list; power moved by under 0.3 mW in each phase. The own
  clock check read 0.203 ns at two pins of a register-file tree. Not taken.
- lp-t3 named sg13g2_buf_4 as the clusters' driver: 835 leaves of sg13g2_buf_16. Keeping the tree's cells
  from the repair instead was tried first and stopped the global route's split step, which can't buffer
  ahead of a fixed cell. Not taken.
- lp-t4 held clusters to 40 um across: 2,175 leaf buffers against 865, and 564 mm of clock wire against
  518 mm. Not taken.

The clock network's rise in streaming is left as it is: every target is met with it, and the trials found
no setting that takes the cluster drivers down. It stays listed in runs/open_points.rst.

lp-t5: scan_en fanout
---------------------

``fanout_after_setup`` runs the fanout repair again after the setup repair in flow/place.tcl. The
floorplan check then passed all 12 items, scan_en reaching 4,495 pins through a buffer tree.

lp-2 to lp-t8: the taps' trees
------------------------------

The final patch (the same 38 gates, with each stage register in its own variable) and 66.2% at floorplan
(the cells fill less of the core than the compact derivative's 66.4%, since the gates take the place of the
load enables' multiplexers) gave the first layout judged by the own clock check, and it failed: skew
0.779 ns at the slow corner between u_core.u_stream.pair_q[3] (2.653 ns) and the tone RAMs' clock pins, and
0.254 ns of slew at clkbuf_leaf_14_trunk_core_clk_4/A. One net of the core tap's tree drove two modulator
gates at the south-west corner, lane 0's stage 6 gate 390 um east of them and a leaf buffer 330 um north,
and the router took it round the macros between them. The taps' trees now see about 40 gates among their
sinks, where before they saw registers alone.

- lp-t6 held the taps' clusters to 150 um across (``tap_cluster_span``): core slew 0.179 ns and skew
  0.565 ns, but two pins of a register-file tree read 0.202 ns. Its net drives six leaf buffers across
  930 um of the middle band, the templates' registers lying by window bit (K1).
- lp-t7 split the tree nets above 0.13 ns in the routes' estimate, where the compact derivative splits above
  0.15 ns: 100 nets in the first round and 71 left after the fifth; slew 0.172 ns but skew 0.699 ns, the
  splits' buffers making some branches late. Not taken.
- lp-t8 split above 0.14 ns: 47 nets in the first round and 28 left after the fifth; slew 0.178 ns at the
  slow corner, skew 0.553 ns, insertion 2.493 ns. Taken; its layout is the derivative's (final DEF md5
  92cae70bbef2057c5c9f9af34b31bb29).

Global route overflow of the taken layout
-----------------------------------------

The trials above were judged on the routed layout's timing, clock check and power; their global routes'
overflow was not recorded. The release build of 2388816 (signoff-19, the same final DEF as lp-t8) shows that
the route afresh, whose guides detailed routing follows, leaves 27 gcell edges one track over the reduced
capacity, all with free tracks; the first route's report has 23. Its tightest area, (792.0, 230.4) to
(820.8, 259.2) um, is filled to 106% of what detailed routing can fill. The compact derivative's route on
the same floorplan has none (97% at its tightest). Detailed routing of the layout is clean and sign-off
passes, but the plan's rule, no gcell edge over the reduced capacity before detailed routing, is not met,
and it stays listed open.

The edges lie in two places, both at the ends of the two exposure tables, which stand one above the other at
the west edge, each 784 um wide:

- 18 Metal2 edges in the 20 um channel between the core's west edge and lane 1's exposure table (x 7.2 to
  14.4 um, y 280.8 to 345.6 um). Lane 1's word, transport and hint registers and the modulator's start delay
  lie both north and south of the two tables, and their nets, two of the gated trees' nets below the core
  gates and the setup repair's buffers placed in the channel itself go north-south through it.
- 9 Metal3 edges at the north-east corner of lane 0's exposure table (x 777.6 to 820.8 um, y 223.2 to
  266.4 um), where the channel between the tables opens: lane 0's coverage, node and step registers and a
  leaf of the core tap's tree. The cells fill 46.5% of a 60 x 55 um box there, against 40.1% in the compact
  layout.

Four trials from the release build, each run to global route only (a layout's first stages take a minute),
show that neither of the derivative's clock settings causes it, and that lowering the density at the
tables' ends moves the edges rather than removing them:

=========  ==========================================  ===========  =====================  ==============
trial      change                                      edges over   tightest area          setup, hold
                                                       (afresh)                            (ns, flow)
=========  ==========================================  ===========  =====================  ==============
lp-t9      ``tap_cluster_span`` left to the tree       53           110%, the same place   +0.811, +0.069
           builder (as before lp-t6)
lp-t10     ``clock_net_slew`` 0.15 (the compact        29           107%, the same place   +0.939, +0.017
           derivative's)
lp-t11     density held at 30% in an 80 x 80 um box    60           103%, (792.0, 129.6)   +0.534, +0.053
           on the north-east corner of lane 0's
           table (``corner_relief``)
lp-t12     and no cells in 40 x 140 um boxes on the    28           105%, (1137.6, 590.4)  +0.152, +0.058
           west ends of both tables, where the west
           edge channel runs
=========  ==========================================  ===========  =====================  ==============

None was taken: each left the rule unmet and cost setup slack. The demand at the tables' ends comes from
registers of lane 1 and the modulator that lie on both sides of the two tables, which the floorplan,
locked to the compact derivative's, stands between; a fix would need the placement to keep each gated
group on one side, and a release of its own.

Layout revision 2
-----------------

The trials of the second layout start from release 1.5's build (signoff-19, 2388816) and change only flow
settings; the RTL, constraints and limits stay as released. Each was built from the stage that its change
touched and routed, then judged by the global route afresh (gcell edges over the reduced capacity), the
own clock-tree check at the slow corner (skew over registers and SRAM clock pins, worst clock-path slew)
and the phase measurement. The power columns leave the macros out, as the consistency check does, and give
the clock network while streaming beside them. Targets: global route 0, skew at most 0.553 ns, slew at most
0.178 ns, idle at most 4.0 mW in all (about 3.79 mW without the macros' 0.212 mW), clock network while
streaming at most 5.24 mW. Release 1.5 read 27 edges, 0.553 ns, 0.178 ns, 3.462 and 23.565 mW without
macros, and 11.502 mW of clock network.

=======  ===================================================  ======  =====  ======  ======  ========  =========  ==========================
trial    change                                               clones  edges  skew    slew    idle,     stream,    verdict
                                                                      over   (ns)    (ns)    no macro  no macro
                                                                                             (mW)      (mW), clk
=======  ===================================================  ======  =====  ======  ======  ========  =========  ==========================
r2-1     clones of the core gates, parts of at most 250 um    118     21     0.505   0.170   3.986     22.486,    clock network hardly
                                                                                                       10.458     falls: the leaves stay
                                                                                                                  sg13g2_buf_16
r2-2     and buffers below the gates resized to 0.12 ns       118     10     0.558   0.190   4.260     22.807,    the taps' pass sized
                                                                                                       10.731     them up again
r2-3     and the sizes held through the taps' pass, 0.10 ns   118     12     0.470   0.176   4.181     17.868,    taken; idle over
                                                                                                       5.897
r2-4     as r2-3 at 0.13 ns                                   118     11     0.593   0.198   4.395     17.722,    skew and slew over
                                                                                                       5.754
r2-5     lane 1's late stages held between the tables,        111     35     0.438   0.232   3.956     17.767,    the west channel
         crossing west (two patterns missed their registers)                                           5.757      overflows
r2-6     r2-3 with parts of at most 400 um                    76      10     0.539   0.196   4.176     17.824,    no gain in idle
                                                                                                       5.846
r2-7     r2-3 with the taps' clusters left to the builder     118     9      0.630   0.196   4.172     17.885,    skew over
                                                                                                       5.893
r2-8     r2-3 with parts under 10 registers joined            97      18     0.503   0.176   3.953     17.719,    taken
                                                                                                       5.721
r2-9     lane 1 held between the tables, its exposure value   114     4      0.816   0.187   4.040     17.895,    taken: the west end
         160 um at the east end, the east channel free                                                 5.912      clears
r2-10    and lane 0's curve stages held between its banks     98      66     0.707   0.240   4.192     18.284,    not taken: the region
                                                                                                       6.026      is 79% full
r2-11    r2-9 with r2-8                                       98      2      0.778   0.257   4.324     18.149,    taken
                                                                                                       6.131
r2-12    and the exposure value 240 um wide                   86      1      0.794   0.228   3.925     17.712,    taken
                                                                                                       5.648
r2-14    and the taps' trees resized to 0.10 ns               86      1      0.787   0.239   3.643     17.382,    taken
                                                                                                       5.376
r2-15    r2-12 and a buffer beside a gate whose registers     86      2      0.487   0.173   3.917     17.609,    taken
         lie over 60 um away                                                                           5.551
r2-16    r2-15 and lane 0's corner-to-corrected stages        81      119    0.742   0.180   4.112     18.001,    not taken: the region
         between its banks                                                                             5.788      is 70% full
r2-17    r2-15 with r2-14                                     86      1      0.563   0.169   3.671     17.326,    skew over by 0.010 ns
                                                                                                       5.308
r2-18    r2-17 with the exposure value 320 um wide            -       -      -       -       -         -          stopped: the stages'
                                                                                                                  region over 100%
r2-19    r2-17 with no cells 20 um into the strip below the   91      9      0.461   0.174   3.916     17.671,    not taken
         channel                                                                                       5.678
r2-20    r2-17 resizing only the leaves                       86      1      0.720   0.198   3.891     17.898,    not taken
                                                                                                       5.894
r2-21    r2-17 with the taps' trees at 0.12 ns                86      2      0.738   0.184   3.657     17.324,    skew over
                                                                                                       5.310
r2-22    r2-17 with the builder's skew bound 0.15 ns          86      1      0.529   0.168   4.060     17.745,    idle over
                                                                                                       5.695
r2-23    r2-22 with 150 rounds for the route afresh           86      1      0.529   0.168   4.060     17.745,    the same layout
                                                                                                       5.695
r2-24    r2-17 with the trunks north of the west channel      86      2      0.608   0.176   3.737     17.378,    not taken
                                                                                                       5.384
r2-25    r2-17 and a buffer in front of each SRAM clock pin   86      2      0.301   0.169   3.702     17.375,    taken: revision 2
         that the tree reaches before every register                                                   5.350      (final DEF 35b307ee)
r2-26    r2-25 with 12 of the 31 crossing nets at the west    76      3      0.306   0.172   3.895     17.666,    not taken: both ends
         end                                                                                           5.573      clear, the corridor
                                                                                                                  overflows
r2-27    r2-26 and low density at the corridor's south        78      9      0.827   0.251   4.000     17.870,    not taken
         corners                                                                                       5.746
r2-28    r2-26 below the gates at 0.12 ns                     76      8      0.648   0.187   3.936     17.429,    not taken
                                                                                                       5.331
r2-29    and the taps' trees at 0.12 ns                       76      3      0.685   0.196   3.947     17.457,    not taken
                                                                                                       5.360
=======  ===================================================  ======  =====  ======  ======  ========  =========  ==========================

r2-13 was not built. Every trial ran at 4 threads, and r2-25's settings gave the same final DEF at 8
threads.

Clock trees
~~~~~~~~~~~

The clones alone (r2-1) took each gate to the middle of its registers and cut the skew, but the tree
builder still drove every cluster below a gate with sg13g2_buf_16. Resizing after the builder's pass below
the gates did not last (r2-2): the pass that builds the taps' trees sized every cell below a gate up again,
so the sizes are held by ``set_dont_touch`` through that pass (r2-3), and the clock network while streaming
fell from 10.46 to 5.90 mW with the registers unchanged (9.38 mW). Idle then rose by 0.2 mW: each clone adds
a clock pin that toggles while idle and the taps' trees reach further. Joining parts under 10 registers
(r2-8) and resizing the taps' trees too (r2-14) brought idle back under 4.0 mW. A gate's own weak output
over more than 60 um gave 0.228 ns of slew (r2-12), which a buffer beside the gate removed (r2-15).

The skew moved by up to 0.3 ns between alike trees (r2-17 to r2-24), and its early end was always the
SRAMs' clock pins, which hang on the taps' trees without the gates' delay: in r2-17 the 15 pins arrived at
1.78 to 1.89 ns and the registers at 1.94 to 2.34 ns. A buffer in front of each pin that the tree reaches
before the earliest register, at most three (r2-25, 20 buffers on 15 pins), took the skew to 0.301 ns, for
0.28 ns of setup slack on the SRAM read paths (0.766 ns left at the flow's slow corner).

Crossing of the exposure tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Holding lane 1's late stages between the tables moved the overflow to whichever end carried its exposure
value. At the west end (r2-5) the 20 um channel holds three gcell columns of 21 tracks, 63 in all, and
already carried about 41 nets: the west edge's scan, test and reset ports, which stand below the tables,
table writes to both tables and clock leaves. At the east end the 66 um channel holds 189 tracks; in r2-9 to
r2-25 it carried 175 to 190 nets, of which about 115 are lane 0's own interpolation between its corner
registers by the banks and its lerps in the strip, and the last one or two edges over stay at its mouth
beside the table's south-east corner. Lane 0's interpolator does not fit between its banks with the
logic in front of it (r2-10, r2-16: 70% to 79% of the rows, and 66 to 119 edges over elsewhere). Sending 12
of the 31 nets west (r2-26) cleared both ends, but the corridor between the line buffers' columns, where
the template registers' trees cross, then overflowed by three edges, and low density at its corners made it
worse (r2-27).

The route afresh of revision 2 (r2-25) leaves 2 gcell edges one track over the reduced capacity: one at
the mouth of the passage east of lane 0's table, (820.8, 158.4) um, and one in the corridor at the
south-west corner of the east column of line buffers, (1152.0, 734.4) um, where the tightest area reads
102%. The passage is full to within a track with the traffic that the floorplan puts through it, and the
next step is a change of the macro placement (a wider channel beside lane 0's lower banks, reviewed before
it is built), which was not made in this revision.
