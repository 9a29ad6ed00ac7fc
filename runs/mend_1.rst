mend-1 and signoff-22 to signoff-27: the reset mend in every configuration
==========================================================================

Two faults of revision A's RTL reached every configuration built from it. A core reset asserted within
two edges of a transfer lost the counter events of the pairs transferred at those edges, because the
event path in stream control was cleared by the core reset. And registers cleared asynchronously by the
core reset drove A_MEN, A_WEN, A_ADDR and A_BM of the curve banks and exposure tables, and the read-back
selects, through logic alone, so a reset moved those pins at any time inside the macros' setup and hold
windows. The mend is commit ca085c1 (with 29553bc), its scheme is in ``doc/plan.rst``, Clocks and resets,
and its tests in 6dd7a8d. This record gives the tests before and after the mend, the layout runs of all
six configurations from the mended RTL (mend-1), what each layout needed, and their whole sign-offs.

Tests before and after the mend
-------------------------------

The testbench's ``reset_events`` test (chained onto the core_reset run) sweeps the core reset, asserted
half a core_clk period after an edge, from three edges before to two after the transfer of pair 2047
of a page's last line and of a mid-line framing error (pix_line_end, pix_page_end), each on both phases
of s_axi_aclk: 24 points, each with the counts that the transferred pairs earn. On the RTL before the
mend (2132a71), 10 of 24 points failed::

   reset_events: pair 2047 of the last line between axi_clk edges, offset 0, last pair line 1 pair 2047:
       expected 2 1 2 1, read 1 0 1 1, MISMATCH
   reset_events: pix_line_end on line 1 pair 300 on an axi_clk edge, offset +1, ...: expected 1 0 2 1,
       read 1 0 1 1, MISMATCH
   BENCH FAIL cycle 129477: reset_events: 10 of 24 points read counters other than the events of the
   pairs transferred before the core reset

On the mended RTL all 24 agree. The mend also moves the edge before which a reset cancels a table
write, from the third core_clk edge after the edge that accepted its address to that edge itself, so
``check_table_write`` follows the new rule; core_reset, axi_reset and reset_length failed on the mended
RTL under the old rule and pass under the new one.

``make table-inputs-check`` traces every input of the ten table macros and the data pins of the AXI
registers that capture their read data back through logic, and fails on any core_clk register with an
asynchronous clear or set on the way. On the synthesized netlist before the mend it failed 642 pins
through 39 registers (the table port's request, write, curve, index, data and strobes, valid_q[0] and
valid_q[5] of both lanes, lane 0's read-back selects)::

   FAIL u_core.u_lane_0.u_bank_00.u_macro/A_MEN: u_table_port.table_request (core_clk) has RESET_B on
       _06012_, from core_rst_n, s_axi_aresetn, test_mode, u_core_reset_sync.second_stage
   table inputs: 10 macros, 669 pins traced, 646 skipped, 240 registers reached, 39 with an asynchronous
   reset, 1093 failures

After the mend it passes on the synthesized netlist (669 pins) and on each final netlist, and its bad
case, a core-reset clear planted on the register that enables a curve bank, fails 8 pins. The
response flag ``u_table_port.idle_at_capture``, which takes IDLE as the core reset clears it, is named
and not traced.

Layouts (mend-1)
----------------

Each configuration was laid out anew from the mended RTL with the same stages, and revisions B and C
as ECOs on the new bases. The first layouts met timing in the flow, and each of the following was found
on them and mended in the flow before the sign-offs below:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - found
     - cause
     - change
   * - crossing check: s_axi_aresetn reached u_table_port.table_request as a first stage feeding 117
       registers
     - synthesis folded the table reset's test_mode bypass into the request's data input in a form that
       case analysis does not cut
     - the table reset has no bypass; scan reaches its two stages (29553bc)
   * - revision C's edit stopped: no gate serving both count and flag, no CONFIG select on an a21oi,
       a fanout buffer on the event, a spare that revision B had taken
     - the new synthesis of revision B has another structure
     - loads through buffers, the CONFIG select and qualifier found by function, spares free only on
       their own tie nets (36c5377, e3e2fd0)
   * - revision C's taps at 1.07 and 1.69 ns of transition (limit 1.0 ns)
     - drive-1 taps 650 to 1,170 um from the spares
     - a third spare group beside the counters, taps chosen by drive and distance; revision B's ECO
       keeps to the other two groups (9115996)
   * - own clock-tree check: 0.241 ns of slew on axi_clk at 14 pins
     - template gates driving their first buffer far away
     - revision A buffers such gates as the grade and the compact derivative do (876df8c)
   * - own clock-tree check on revision B: 0.210 ns at the clamp register's leaf
     - the nearest axi_clk flop to the modulator's spare flops is 312 um away, on a buf_2 leaf
     - the clamp register joins the net above that leaf (1250e20)
   * - sign-off goals: die 3,004,302 um2 (limit 3,004,000)
     - the core sized from 53% of the slightly larger cell area
     - the core fixed at 4,506 sites by 358 rows, die 3,003,688 um2 (233ce07, 64b2ed7)
   * - revision B's loop at -0.190 ns in sign-off (0.003 ns in the flow) with 4,505 sites
     - the ECO's loop slack follows the base's placement
     - 4,506 sites (64b2ed7)
   * - the grade's tag RAM read at -0.005 ns in sign-off
     - the line buffer branch on the skew floor
     - skew budget 0.50 ns and read margin 0.25 ns in the flow's estimate (c650aaf)
   * - the low-power derivative at 1.056 ns of slew on one net (limit 1.0 ns)
     - sign-off's slow-corner wire capacitance is 12% over the nominal extraction
     - a 12% slew margin in its repair on the routes (ff09ca8, 9070f31)
   * - own clock-tree check on the low-power derivative: 0.208 ns at four first buffers of the core tree
     - the core trunk's tap net drives them across the die, and the split of slow nets passed over
       trunk nets
     - the tap net split as well (d32ffc6)
   * - own floorplan check on revision A: a scan_en buffer of 12 loads at placement (limit 8)
     - the placement's setup repair rebuffered the scan_en tree
     - the scan_en tree held through that repair (47e9814)

Ways that were tried and not kept are in the commit messages: revision B's clamp on a register-file
spare flop (loop -0.051 ns, 378 cells), a second repair pass, the repair's finish, rebuilt logic cones
and no spare gates in revision B's ECO (0.033, 0.033, -0.028 and 0.076 ns in the flow), revision A's
loop held to 3.2 ns (revision B 0.156 ns with 308 cells), a second fanout repair after the placement's
setup repair (an exposure table's read data at 73.7 fF), and a corner relief at the compact layout's
south-west corner of the east line buffer column (6 edges over, from 6).

The final layouts, built at commit 47e9814 and rebuilt byte for byte at other thread counts::

   394346ec0d0f277c86598a2813ce313d  build/flow/12_final.def
   19bfe9385a146bbc6383bf558114e314  build/revision_b/flow/12_final.def
   a7d7abfa11a1529deadf54bcdec2bef0  build/revision_c/flow/12_final.def
   272c766075997b165d4ec3ad21959835  build/grade_140/12_final.def
   eeba44dba9b28e85cc771f2140043987  build/compact/12_final.def
   fad59102f7ffcfd858b6c9a2b286cda2  build/lp/12_final.def

(The low-power derivative's is from d32ffc6, which splits its core trunk's tap net.) Revision A's layout
(``make layout-picture LAYOUT_PICTURE=runs/mend_1_layout.png``), and revision C's patch nets and taps
drawn alone over the cells (written by ``make metal-layout-picture`` and kept under this name):

.. image:: mend_1_layout.png
   :alt: routed layout of revision A from the mended RTL

.. image:: mend_1_metal_layout.png
   :alt: patch nets of revision C on the layout from the mended RTL

The flow's own figures of the final layouts (setup at the slow corner, hold at the fast one, on the flow's
nominal extraction; the modulator loop's setup slack; gcell edges over the reduced capacity in the
global route):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, hold (ns)
     - modulator loop (ns)
     - global route
     - other
   * - revision A
     - 1.086, 0.100
     - 1.927
     - no edge over
     - core 4,506 x 358 rows, 53.0% at the floorplan; floorplan check 12 of 12
   * - revision B
     - 0.448, 0.100
     - 0.448
     - incremental, 444 nets
     - 209 cells added, 19 moved, 92 removed, 53 resized; the clamp's spare flop and one o21ai spare
   * - revision C
     - as revision B
     - as revision B
     - incremental, 17 nets (7 on Metal4 and Metal5)
     - no cell added, removed, resized or moved; five spares of the counters' group; every patch net
       under 0.36 ns of transition; proved equal to revision C's synthesis
   * - 140 MHz grade
     - 0.042, 0.101
     - 0.935
     - no edge over
     - line buffer branch target 1.204 ns (skew budget 0.50 ns)
   * - compact
     - 0.990, 0.100
     - 2.196
     - 6 edges over, 1 to 3 tracks
     - unchanged flow apart from the counters' spare group
   * - low-power
     - 0.813, 0.101
     - 1.779
     - 4 edges over (route afresh)
     - core trunk's tap net split; slew repair on the routes with a 12% margin

Sign-off
--------

Each configuration's whole sign-off ran with ``--record`` on the layouts above, from commit 47e9814 on
(the low-power derivative's from d32ffc6): signoff-23 the grade, signoff-24 revision A, signoff-25
revision B, signoff-26 revision C, signoff-27 the compact derivative and signoff-28 the low-power
derivative. signoff-22, revision A's layout before the scan_en tree was held, also gave SIGNOFF PASS
and was superseded by signoff-24. Each ``--record`` run wrote its figures to ``runs/signoff.csv``, so
the record check was not applicable::

   SIGNOFF PASS milksnake_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS milksnake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS milksnake_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS milksnake_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS milksnake_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS milksnake_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A (24)
     - B (25)
     - C (26)
     - grade (23)
     - compact (27)
     - low-power (28)
   * - setup, hold (ns)
     - +1.109, +0.082
     - +0.243, +0.082
     - +0.243, +0.082
     - +0.033, +0.055
     - +0.896, +0.046
     - +0.701, +0.055
   * - power, workload run (mW)
     - 24.00
     - 24.02
     - 24.02
     - 29.46
     - 24.32
     - 12.35
   * - static IR drop
     - 0.086%
     - 0.086%
     - 0.086%
     - 0.143%
     - 0.137%
     - 0.085%
   * - cells synthesized, placed
     - 22,971, 30,260
     - 22,994, 30,377
     - 22,953, 30,377
     - 23,059, 30,176
     - 22,971, 30,365
     - 21,929, 30,415
   * - mutants caught
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - ECO
     -
     - 229 (210 added, 19 moved; 93 removed, 53 resized)
     - no cell added, removed, resized or moved
     -
     -
     -

Sign-off's survivors: ``!axi_toggle`` inverted in ``milksnake_phase.sv`` in the draws of all six,
``join_edge_zero_q`` without reset in revisions B and C's, and in the low-power derivative's a curve
bank's ``bank_held_next`` stuck at 0 and ``engine_start`` stuck at 0 (as in its earlier draws, see
``open_points.rst``) and ``exposure_held_q`` without reset. The first makes axi_edge_next read 1 on every core edge, so an AXI request acts on both core edges
of its cycle; it survived the bench and was not analysed further.

Own checks
----------

Each configuration's own checks of ``make signoff`` ran on these layouts, outside ``make signoff``, one
list per configuration: revision A 15 of 15, revision B 16 of 16, revision C 17 of 17, the grade 15 of
15, the compact derivative 16 of 16 and the low-power derivative 23 of 23, every bad case failing as it
must. The table inputs check passes on all six final netlists. The phase measurements were run as well:

- compact (power-2, ``make compact-phase-power``): idle 18.35 mW, streaming 45.77 mW, whole run
  24.32 mW; the consistency without the macros 1.9% (at most 2%), passes;
- low-power (lp-5, ``make lp-phase-power``): idle 4.31 mW, streaming 25.27 mW, whole run 12.35 mW; clock
  network 2.59 mW idle and 5.81 mW streaming; the consistency without the macros 2.2% (at most 2%), and
  the make target exits 1, as it did at 2.3% on layout revision 2 (the tool: row of
  ``open_points.rst``, tried again with the same outcome: sign-off's register figure over the whole run
  is 4.5% off the mean of its windows and its macro figure 71.9%).

What was not done
-----------------

No ``make signoff`` from a clean checkout and no ``--release`` run were made on these layouts, so no
release is made here. ``make handoff`` wrote the 11 views of each of the six into ``build/handoff/``
after the sign-offs, rebuilding revisions A, B and C and the grade on the way from the committed flow
to the same final DEFs. The mutant seeds 1 to 5 (mutants-1) and
``make bench-timing-shifts`` were not run on the mended RTL. Against the low-power derivative's layout
revision 2 targets, idle power (4.31 mW against 4.0 mW) and the clock network while streaming (5.81 mW
against 5.24 mW) are missed on this layout, and its skew rose to 0.524 ns; the compact derivative's
global route leaves 6 gcell edges over the reduced capacity, where its layout before the mend had none.
