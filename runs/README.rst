Runs
====

Each row is a run of the flow on the full design that decided something. Setup slacks are at the
slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty.
Until the clock tree is built, clocks are ideal and wires are estimated from the placement, so the
hold column is given for reference only. From the clock tree on, the hold column is the worst of
the slow and the fast corner, and the routed runs give sign-off's figures over both modes. Overflow
counts the gcell edges over capacity in the global route, which the placement stage runs as an
estimate. DRC counts the detailed router's violations, and route-3 also KLayout's markers. Area is
the standard-cell area without fill and without the 15 macros (1,143,582 um2).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - `synthesis-1 <synthesis_1.rst>`_
     - synthesis
     - -1.139, no wires
     - -23.424
     -
     -
     -
     - 404,796
   * - `grid-1 <power_grid.rst>`_
     - power grid, failed
     -
     -
     -
     -
     -
     -
   * - `views-1 <platform_views.rst>`_
     - placement, early check failed
     -
     -
     -
     -
     -
     -
   * - `scan-1 <scan_ports.rst>`_
     - placement, early check failed
     -
     -
     -
     -
     -
     -
   * - `modulator-1 <modulator_density.rst>`_
     - placement
     - 0.77
     - 0
     - -0.59
     - 243 edges
     -
     - 510,357
   * - `place-1 <line_buffer_corridor.rst>`_
     - placement
     - 0.73
     - 0
     - -0.54
     - 109 edges
     -
     - 507,150
   * - `place-2 <place_2.rst>`_
     - placement
     - 0.84
     - 0
     - -0.59
     - 0
     -
     - 509,056
   * - `clock-1 <clock_tree.rst>`_
     - clock tree
     - 1.00
     - 0
     - 0.094, estimated
     -
     -
     -
   * - `route-1 <route.rst>`_
     - GDS, sign-off electrical failed
     - 1.033
     - 0
     - 0.040
     - over reduced capacity only
     - 0
     - 547,007
   * - `route-2 <route.rst>`_
     - GDS
     - 0.959
     - 0
     - 0.003
     - 18 edges over reduced capacity
     - 0
     - 546,115
   * - `route-3 <signoff_1.rst>`_
     - whole sign-off, layout checks passed
     - 0.959
     - 0
     - 0.044
     - 18 edges over reduced capacity
     - 0 and 0
     - 546,546
   * - `signoff-2 <signoff_2.rst>`_
     - whole sign-off, SIGNOFF PASS
     - 0.959
     - 0
     - 0.044
     - 18 edges over reduced capacity
     - 0 and 0
     - 546,546
   * - `signoff-3 <signoff_3.rst>`_
     - clean rebuild and whole sign-off, SIGNOFF PASS, own checks passed
     - 0.959
     - 0
     - 0.044
     - 18 edges over reduced capacity
     - 0 and 0
     - 546,546
   * - `revision-b-1 <revision_b_trial.rst>`_
     - placement of a copy with revision B's loop
     - 0.99 (loop 1.49)
     - 0
     -
     - 
     -
     -
   * - `closure-1 <closure_1.rst>`_
     - GDS, sign-off slack, electrical, clocks, grid and IR passed
     - 1.068
     - 0
     - 0.076
     - 0
     - 0
     - 540,980
   * - `signoff-4 <signoff_4.rst>`_
     - whole sign-off of revision A, SIGNOFF PASS, recorded
     - 1.068
     - 0
     - 0.076
     - 0
     - 0 and 0
     - 540,980
   * - `eco-1 <eco_1.rst>`_
     - revision B ECO, sign-off electrical failed (fanout)
     - 0.442 (loop, flow)
     - 0
     - 0.100, flow
     - not rerouted globally
     - 0
     - -
   * - `eco-2 <eco_1.rst>`_
     - revision B ECO to GDS
     - 0.411 (loop, flow)
     - 0
     - 0.078, flow
     - not rerouted globally
     - 0
     - -
   * - `signoff-5 <eco_1.rst>`_
     - whole sign-off of revision B, recorded; one simulation build stopped by hand
     - 0.235
     - 0
     - 0.054
     - not rerouted globally
     - 0 and 0
     - 542,244
   * - `signoff-6 <signoff_6.rst>`_
     - clean rebuild of both revisions, both SIGNOFF PASS, 22 own checks passed
     - 1.068 and 0.235
     - 0
     - 0.076 and 0.054
     - 0
     - 0 and 0
     - 540,980 and 542,244
   * - `release-1 <release_1.rst>`_
     - release runs of both configurations
     - 1.068 and 0.235
     - 0
     - 0.076 and 0.054
     - 0
     - 0 and 0
     - 540,980 and 542,244
   * - `signoff-7 and release-2 <signoff_7.rst>`_
     - clean rebuild and release runs of both revisions at df9e3cd, release 1.0
     - 1.068 and 0.235
     - 0
     - 0.076 and 0.054
     - 0
     - 0 and 0
     - 540,980 and 542,244
   * - `grade-place-1 <grade_140_place_1.rst>`_
     - placement, 140 MHz grade
     - -0.013
     - -0.24
     - -0.28
     - 0
     -
     - 509,010
   * - `grade-route-8 <grade_140.rst>`_
     - GDS, own clock-tree check passed
     - 0.085
     - 0
     - 0.071
     -
     - 0
     -
   * - `grade-route-9 <grade_140.rst>`_
     - GDS, sign-off slack failed
     - -0.041
     -
     -
     -
     - 0
     -
   * - `signoff-140 <grade_140.rst>`_
     - whole sign-off of the grade (grade-route-10), SIGNOFF PASS
     - 0.101
     - 0
     - 0.067
     - 2 edges over reduced capacity
     - 0 and 0
     - 545,697
   * - `signoff-8 and release-3 <release_1_1.rst>`_
     - clean rebuild and release runs of revisions A, B and the grade at f638103, release 1.1
     - 1.068, 0.235 and 0.101
     - 0
     - 0.076, 0.054 and 0.067
     - 0, 0 and 2 edges over reduced capacity
     - 0 and 0
     - 540,980, 542,244 and 545,697
   * - `metal-1 <revision_c.rst>`_
     - revision C, metal-only ECO on revision B's routed layout, flow's extraction
     - 0.410
     - 0
     - 0.078
     - incremental, touched nets only
     - 0
     - 542,244
   * - `signoff-9 <revision_c.rst>`_
     - whole sign-off of revision C (metal-1), SIGNOFF PASS, recorded
     - 0.234
     - 0
     - 0.054
     -
     - 0 and 0
     - 542,244
   * - `signoff-10 and release-4 <release_1_2.rst>`_
     - clean rebuild and release runs of revisions A, B, C and the grade at ba1ce55, release 1.2
     - 1.068, 0.235, 0.234 and 0.101
     - 0
     - 0.076, 0.054, 0.054 and 0.067
     - 0, 0, incremental and 2 edges over reduced capacity
     - 0 and 0
     - 540,980, 542,244, 542,244 and 545,697
   * - `ir-1 to ir-4 <power_grid.rst>`_
     - static IR drop of revisions A, B, C and the grade fed at the chip's TopVia2 crossings (``--only ir``)
     -
     -
     -
     -
     -
     -
   * - `mutants-1 <mutants_1.rst>`_
     - sign-off's mutant check with ``--seed`` 1 to 5 on all four configurations, before and after the
       tests of release 1.3
     -
     -
     -
     -
     -
     -
   * - `signoff-11 to signoff-14 <release_1_3.rst>`_
     - whole sign-offs of revisions A, B, C and the grade with ``--record`` at a43e934, SIGNOFF PASS
     - 1.068, 0.235, 0.234 and 0.101
     - 0
     - 0.076, 0.054, 0.054 and 0.067
     - 0, 0, incremental and 2 edges over reduced capacity
     - 0 and 0
     - 540,980, 542,244, 542,244 and 545,697
   * - `signoff-15 and release-5 <release_1_3.rst>`_
     - clean rebuild and release runs of all four at a43e934, release 1.3
     - 1.068, 0.235, 0.234 and 0.101
     - 0
     - 0.076, 0.054, 0.054 and 0.067
     - 0, 0, incremental and 2 edges over reduced capacity
     - 0 and 0
     - 540,980, 542,244, 542,244 and 545,697
   * - `compact-place-1 <compact_place_1.rst>`_
     - compact derivative, first placement and global route, dd4b7bb's flow with 937b3d7's settings
     - 1.02 (placement), 0.608 (global route)
     - 0
     - 0.197 (global route)
     - 11
     - 0
     -
   * - `compact-place-2 <compact_place_2.rst>`_
     - compact derivative, trials and the taken floorplan at dd4b7bb, routed
     - 1.100 (flow)
     - 0
     - 0.101 (flow)
     - 0, in the first route and afresh
     - 0
     - 544,367
   * - `signoff-16 <compact.rst>`_
     - whole sign-off of the compact derivative with ``--record`` at dd4b7bb, SIGNOFF PASS
     - 1.096
     - 0
     - 0.058
     - 0
     - 0
     - 544,367
   * - `signoff-17, release-6 and bench-shifts-2 <release_1_4.rst>`_
     - clean rebuild and release runs of all five at 26862a9, release 1.4; interface timing shifts
     - 1.068, 0.235, 0.234, 0.101 and 1.096
     - 0
     - 0.076, 0.054, 0.054, 0.067 and 0.058
     - 0, 0, incremental, 2 edges and 0
     - 0
     - 540,980, 542,244, 542,244, 545,697 and 544,367
   * - `power-1 <power_1.rst>`_
     - the compact derivative's final layout (signoff-16) by phase, unit, register and SRAM read
     - 1.096
     - 0
     - 0.058
     - 0
     - 0
     - 544,367
   * - `lp-1 to lp-t12 <lp_trials.rst>`_
     - low-power derivative: eight routed layouts and one placement toward b694565's patch and settings;
       lp-t9 to lp-t12 on the global route overflow, to global route, from 2388816
     - 0.152 to 1.177 (flow)
     - 0
     - 0.017 to 0.228 (flow)
     - not recorded to lp-t8; 28 to 60 edges in lp-t9 to lp-t12
     - not recorded
     - not recorded
   * - `signoff-18, lp-3 and sram-2 <lp.rst>`_
     - whole sign-off of the low-power derivative with ``--record`` at b694565, SIGNOFF PASS; its power by
       phase; SRAM reads of its RTL
     - 0.951
     - 0
     - 0.054
     - 27 edges, 1 over each (route afresh, found at signoff-19)
     - 0
     - 568,637
   * - `signoff-19, release-7 and bench-shifts-3 <release_1_5.rst>`_
     - clean rebuild and release runs of all six at 2388816, release 1.5; interface timing shifts
     - 1.068, 0.235, 0.234, 0.101, 1.096 and 0.951
     - 0
     - 0.076, 0.054, 0.054, 0.067, 0.058 and 0.054
     - 0, 0, incremental, 2 edges, 0 and 27 edges
     - 0
     - 540,980, 542,244, 542,244, 545,697, 544,367 and 568,637
   * - `lp-tree-1 <lp_tree_1.rst>`_
     - each clock gate's tree of release 1.5's low-power layout with its power by phase (``make
       gate-branches``); driver size behind 51% of the sg13g2_buf_16 power
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 568,637
   * - `r2-1 to r2-29 <lp_trials.rst>`_
     - low-power derivative, layout revision 2: 27 routed layouts from 2388816's build, flow settings only
     - 0.674 to 1.126 (flow)
     - 0
     - 0.100 to 0.102 (flow, fast)
     - 1 to 119 edges (route afresh)
     - not recorded
     - not recorded
   * - `signoff-20, lp-4 and lp-tree-2 <lp_2.rst>`_
     - whole sign-off of the low-power derivative's layout revision 2 with ``--record`` at 786fb74, SIGNOFF
       PASS; its power by phase (the consistency check without macros fails at 2.3%); its gates' trees
     - 0.730
     - 0
     - 0.073
     - 2 edges, 1 over each (route afresh)
     - 0
     - 538,938
   * - `signoff-21 and release-8 <release_1_6.rst>`_
     - clean rebuild of all six at d46c421 with ``make signoff`` (six SIGNOFF PASS, 98 passed, 1 failed: the
       derivative's phase consistency); release runs of all six, SIGNOFF PASS
     - 1.068, 0.235, 0.234, 0.101, 1.096 and 0.730
     - 0
     - 0.076, 0.054, 0.054, 0.067, 0.058 and 0.073
     - 0, 0, incremental, 2 edges, 0 and 2 edges
     - 0
     - 540,980, 542,244, 542,244, 545,697, 544,367 and 538,938

   * - `mend-1 <mend_1.rst>`_
     - all six configurations laid out again from the RTL with the reset mend (revisions B and C as ECOs
       on the new bases), with the flow changes that the own checks and sign-off asked for
     - 1.086, 0.448, 0.448, 0.042, 0.990 and 0.813 (flow)
     - 0
     - 0.100 to 0.101 (flow, fast)
     - 0, incremental, incremental, 0, 6 edges and 4 edges
     - 0
     - not recorded
   * - `signoff-22 to signoff-28, power-2, lp-5 <mend_1.rst>`_
     - whole sign-offs of mend-1's layouts with ``--record``: signoff-23 grade, -24 revision A, -25
       revision B, -26 revision C, -27 compact, -28 low-power, all SIGNOFF PASS (signoff-22, an earlier
       layout of revision A, superseded); phase measurements of both derivatives
     - 0.033, 1.109, 0.243, 0.243, 0.896 and 0.701
     - 0
     - 0.055, 0.082, 0.082, 0.082, 0.046 and 0.055
     - as mend-1
     - 0
     - not recorded
   * - `ct-1, ct-2, mt-1 to mt-24 <mend_2.rst>`_
     - trials of the compact and low-power derivatives to GDS with the own clock-tree check and the phase
       measurement; ct-2 taken for the compact derivative, mt-24 (mt-18 with the routes' slew limit) for
       the low-power derivative
     - 1.000 (ct-2) and 0.793 (mt-24), flow
     - 0
     - 0.102 and 0.100 (flow, fast)
     - 0 (ct-2) and 1 edge, route afresh (mt-24)
     - 0
     - not recorded
   * - `elec-1 to elec-3, signoff-29, record-1 <mend_2.rst>`_
     - sign-off's slack and electrical checks on mt-18 and two repairs of its routes (1.024 ns of slew
       on one net, then none); make signoff at 3d986b5 (the low-power whole run failed on that slew and
       its record); the low-power derivative's whole sign-off with ``--record`` on mt-24, SIGNOFF PASS
     - 0.738 (record-1)
     - 0
     - 0.009 (record-1)
     - as the trials
     - 0
     - 535,894 (record-1)
   * - `signoff-30, release-9 <mend_2.rst>`_
     - make signoff from a clean checkout of 94d813f: all six rebuilt byte for byte, each whole sign-off
       SIGNOFF PASS, own checks as in the README; the release runs of all six
     - 0.033, 1.109, 0.243, 0.243, 0.928 and 0.738 (grade, A, B, C, compact, low-power)
     - 0
     - 0.055, 0.082, 0.082, 0.082, 0.068 and 0.009
     - as mend-1 and the trials
     - 0
     - not recorded
   * - `gr-1 <mend_2.rst>`_
     - the low-power derivative's global route from an empty build folder at 25e4bb7, to read the depth
       of the route afresh's remaining edge: two tracks over a capacity of 4
     - 0.772 (flow, slow, global route)
     - 0
     - 0.076 (flow, fast, global route)
     - 1 edge two tracks over, route afresh
     - not run
     - not recorded

The layout picture ``milksnake_placed.png`` shows place-2, and ``milksnake_layout.png`` shows the
routed layout of closure-1, which is revision A of signoff-4 and signoff-6. ``mend_1_layout.png`` shows
revision A of mend-1 (signoff-24), and ``mend_1_metal_layout.png`` revision C of mend-1 with only the
patch's nets and taps drawn over the cells (both in ``mend_1.rst``). Revision B differs from revision A
in about 230 cells near the modulator, too few to show at that scale. ``milksnake_140_layout.png`` shows
the 140 MHz grade of signoff-140 (in ``grade_140.rst``). ``milksnake_metal_layout.png`` shows revision C
of metal-1 with only the patch's nets and taps drawn over the cells, Metal4 north-south and Metal5
east-west (in ``revision_c.rst``). ``milksnake_compact_layout.png`` (in ``compact.rst``) shows the
compact derivative of signoff-16, ``milksnake_compact_placed.png`` and ``milksnake_compact_congestion.png``
(in ``compact_place_2.rst``) its placement and global route. ``milksnake_lp_1_5_layout.png`` (in
``lp.rst``) shows the low-power derivative of signoff-18, and ``milksnake_lp_layout.png`` and
``lp_2_branches.png`` (in ``lp_2.rst``) its layout revision 2 of signoff-20 and the clock nets below its
gates; ``lp_tree_1.png`` the latter for release 1.5's layout. ``mend_2_lp_layout.png`` and ``mend_2_compact_congestion.png`` (in ``mend_2.rst``) show the low-power
derivative's final layout (mt-24) and the compact derivative's global route congestion (ct-2). The
grade's layout from mend-1 and the compact derivative's final layout are not drawn. The open and weak points
of the released configurations are listed in ``open_points.rst``.
