grade-cts and grade-route: closing the 140 MHz grade
====================================================

The 140 MHz grade (``milksnake_140``) lays out revision A's RTL, unchanged, at core_clk 7.142 ns. Its
first placement (grade-place-1, ``grade_140_place_1.rst``) showed that only the SRAM reads bind, so
the closure was the clock tree's work: an early clock for every 512-word SRAM, inside the 0.6 ns
skew that ``make clock-tree-check`` measures over registers and SRAM clock pins. Each run below is
``make grade-gds`` (under a minute from synthesis to GDS), then the own clock-tree check and
sign-off's slack and electrical checks, and last the whole sign-off.

The grade's routed layout (signoff-140) has revision A's floorplan, with its own placement and
routing:

.. image:: milksnake_140_layout.png
   :alt: routed layout of the 140 MHz grade

SRAM clock
----------

The tree was first built as at 118 MHz, and each SRAM's clock pin was then moved off its leaf.

- grade-cts-1 to -4 moved each clock pin onto a buffer fed from a net higher up its own branch of
  the tree. One level up gave 0.10 to 0.19 ns, and no more, because the nets above were long wires
  whose slew at the SRAM reached 0.28 to 0.45 ns. A second buffer beside the SRAM mended the slew,
  but the buffers on the tap net used up its fanout of 8, so the last two line buffers stayed on their
  leaves and the 512x64 read was still -0.243 ns.
- grade-cts-5 and -6 gave each group of SRAMs (line and tag buffers, lane 0's banks, lane 1's
  banks) a branch of its own, launched beside the core trunk's tap from one of the trunk's nets and
  repeated every 450 um. The trunk nets step by about 0.1 ns, and the group's driver and tap sizes
  fill in between. After the tree, every SRAM read was positive (+0.070 ns for the 512x64).

Routing then showed the flow's estimate and the extraction apart. The flow priced the branches'
wide upper-layer wires at its default clock wire on the lower layers, 2.5 ohm/um, and read them
0.2 ns late. In grade-route-6 the check saw 0.742 ns of skew where the flow had aimed at 0.52 ns.
Estimating from the extraction rules (a hook of the layout tool) narrowed the gap. The rest was
taken as a calibration of the skew budget. A star of five long wires from one driver still moved
the line buffers' clocks by 0.2 ns between two routings that the flow saw as equal (grade-route-8
and -9: skew 0.594 and 0.419 ns, sign-off setup +0.085 and -0.041 ns). So each SRAM got a spoke
buffer of its own beside the group's driver, and the branch was kept from repair.

Three more faults came up on the way and were fixed at their cause:

- Repair put a 0.12 ns sg13g2_buf_1 into every SRAM read, to meet the platform Liberty's A_DOUT
  limit of "6.4e-14" pF. The read data of the 512-word SRAMs is kept out of repair from global
  placement on. The first try also took in the 64x64 tables, whose read data then reached 84.7 fF
  against 64 fF, so the exposure tables were left to repair.
- Three axi_clk clock-gate pins had 0.205 to 0.214 ns of slew against 0.2 ns, on gates that drove one
  tree buffer far away. A buffer beside each such gate (26 of them) is put in before the tree's
  second pass.
- A branch buffer and its net had one name, which is legal in the layout but not in a Verilog
  module, and sign-off's netlist reader stopped. The nets were renamed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup, slow (ns)
     - check skew, slow (ns)
     - sign-off setup (ns)
   * - grade-route-1
     - group branches
     - +0.036
     -
     - +0.221
   * - grade-route-6
     - read data kept out of repair
     - +0.080
     - 0.742, failed
     -
   * - grade-route-7
     - estimates from the extraction rules
     - +0.006
     - 0.722, failed
     - +0.297, electrical failed (64x64 read data)
   * - grade-route-8
     - skew budget 0.36 ns, gate buffers
     - -0.064
     - 0.594
     - +0.085
   * - grade-route-9
     - nets renamed
     - -0.064
     - 0.419
     - -0.041
   * - grade-route-10
     - spokes, register tree skew 0.1 ns, budget 0.48 ns
     - +0.099
     - 0.538
     - see below

Intended and built advance
--------------------------

From ``reports/sram_clock.rpt`` of grade-route-10. The slack and arrivals are the flow's estimate
at the slow corner when the branches were sized. The read slack on the leaf is the SRAM's worst
read with its clock pin still on its leaf of the tree, the intended advance is what that slack lacks
of 0.2 ns, and the built advance is the arrival on the leaf less the arrival on the branch. The
floor was 1.296 ns, 0.48 ns before the latest register.

.. list-table::
   :header-rows: 1

   * - SRAM
     - read slack on leaf
     - intended
     - built
     - arrival
     - read slack
   * - tag buffer (512x32)
     - -0.156
     - 0.356
     - 0.346
     - 1.349
     - +0.144
   * - tone 0 (512x64)
     - -0.292
     - 0.492
     - 0.451
     - 1.301
     - +0.141
   * - tone 1
     - -0.290
     - 0.490
     - 0.397
     - 1.317
     - +0.121
   * - tone 2
     - -0.325
     - 0.525
     - 0.457
     - 1.295
     - +0.117
   * - tone 3
     - -0.273
     - 0.473
     - 0.410
     - 1.303
     - +0.151
   * - lane 0 banks (512x16)
     - -0.054 to -0.017
     - 0.217 to 0.254
     - 0.248 to 0.256
     - 1.422 to 1.427
     - +0.186 to +0.214
   * - lane 1 banks
     - -0.019 to +0.007
     - 0.193 to 0.219
     - 0.199 to 0.213
     - 1.453 to 1.459
     - +0.147 to +0.159

The line buffers were held by the floor, so they got 0.40 to 0.46 ns of the 0.47 to 0.53 ns that
they asked for. The own check on the routed layout, at each corner's own RC:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew over registers and SRAM clock pins (ns)
     - earliest pin
     - worst clock-pin slew (ns)
   * - slow
     - 1.901
     - 0.538
     - tone 2 A_CLK
     - 0.162 (core_clk), 0.151 (axi_clk)
   * - typical
     - 1.234
     - 0.356
     - tone 2 A_CLK
     - 0.122, 0.099
   * - fast
     - 0.862
     - 0.250
     - tone 2 A_CLK
     - 0.100, 0.082

Both modes give the same figures, since the tree is the same. The worst SRAM read-data load is
30.2 fF against 64 fF.

Sign-off
--------

signoff-140 ran ``signoff run signoff/milksnake_140.toml -j 8 --record`` on grade-route-10 at commit
ce2de10, and wrote its figures to ``runs/signoff.csv``::

   PASS  slack        39 of 39 items passed, 212 s
   PASS  electrical   19 of 19 items passed, 211 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  ir           2 of 2 items passed, 689 s
   PASS  lvs          13 of 13 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1170 s
   figures: ... power_mw=29.334 period_ns=7.142 setup_slack_ns=0.10116 hold_slack_ns=0.067026 ...
   SIGNOFF PASS milksnake_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.101 ns at the slow corner, on a 512x64 read, and hold +0.067 ns at the fast corner.
Sign-off's clock figures count registers only: latency 1.753 ns, skew 0.156 ns, clock-pin slew
92 ps at typical. Power with the workload run at 7.142 ns is 29.3 mW (24.1 mW for revision A at
8.474 ns), and the static drop 0.136%. Coverage is 99.7% of lines and 99.2% of branches; 29 of 30
mutants and 20 of 20 control mutants are caught, and the survivor is ``access_write`` without reset,
as in revision A. All eleven own checks passed on this layout (``make grade-clock-tree-check``,
``grade-check-floorplan``, ``grade-scan-shift``, ``grade-reset-check``, ``grade-gds-check`` and each
bad case).

The global route leaves two gcell edges one track over the reduced capacity, one near lane 1's
banks and one at the west edge beside the line buffers, and the router's wiring check lists three
loops that it does not count as violations. Sign-off's routing check passed.

The 118 MHz revisions
---------------------

Both 118 MHz final DEFs were built at commit 28f5429, with every common script parameterized for
the grade, in a fresh clone with an empty build folder (``make gds`` and ``make eco-gds``). Their
md5 equal those that release 1.0 built, and ``make signoff`` prints them again at the release
commit:

.. list-table::
   :header-rows: 1

   * - DEF
     - md5 at df9e3cd
     - md5 at 28f5429
   * - revision A, ``build/flow/12_final.def``
     - 6ab1d7637df2021264aef8c406ede7a2
     - 6ab1d7637df2021264aef8c406ede7a2
   * - revision B, ``build/revision_b/flow/12_final.def``
     - d3f89b929a39c2d1adcd71dfe5e056f4
     - d3f89b929a39c2d1adcd71dfe5e056f4

The release 1.0 figures come from the build of df9e3cd's content (its stage keys equal those of
the recorded build).

Own clock-tree check at each corner's RC
----------------------------------------

The check had extracted once at nominal RC and read that at every corner. It now scales the wire
capacitance by 1.12 at slow and 0.88 at fast with resistance nominal, as sign-off's own corner
parasitics do (they differ from the nominal extraction only in ``*C_UNIT``). Slowest clock-tree pin
at slow, before and after:

.. list-table::
   :header-rows: 1

   * - layout
     - nominal RC (ns)
     - slow RC (ns)
     - skew at slow (ns)
   * - revision A
     - 0.169 (clkbuf_0__00564_/A)
     - 0.175
     - 0.311 to 0.324
   * - revision B
     - 0.169
     - 0.175
     - 0.312 to 0.325
   * - 140 MHz grade
     - not run at nominal RC
     - 0.162
     - 0.538

The tight-limit bad case fails on every limit with the new reading, on all three layouts.

Revision B's frozen table
-------------------------

The except list of ``signoff/milksnake_eco.toml`` now names ``u_registers.clamp$_DFFE_PP0P_`` and
``spare_modulator_sdfrbpq_1_3``. ``signoff run signoff/milksnake_eco.toml --only frozen`` passed
8 of 8 items with two changes allowed in the clock tree, and revision B's whole sign-off runs again
in ``make signoff``.

Not checked
-----------

The skew budget is a calibration of one estimate against one extraction. A change to the flow that
moves the branches can move the check's skew by 0.1 to 0.2 ns, as grade-route-8 and -9 did, and only
the check on the routed layout tells. The figures of this record come from the runs named and were
not repeated at other thread counts.
