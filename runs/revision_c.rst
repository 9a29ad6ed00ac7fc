metal-1 and signoff-9: revision C on revision B's routed layout
===============================================================

The metal-only ECO stage (``make metal-eco``, ``flow/metal_eco.tcl``) ran once on revision B's
released routed database, rebuilt byte for byte (md5 of its DEF d3f89b929a39c2d1adcd71dfe5e056f4),
and that first run (metal-1) is revision C. It reads no netlist: it finds its taps in the layout,
takes spare gates and routes the touched nets. Its netlist was then proved equal to the synthesized
revision C RTL, and sign-off passed on the first whole run apart from the missing record row
(signoff-9a), then in full with ``--record`` (signoff-9).

Revision C's layout is revision B's, cell for cell. The patch's nets and taps, drawn alone over the
cells, run on Metal4 north-south and Metal5 east-west from the spare gates beside the modulator
(south) and the register file (east) to the counters and the AXI read path in the centre:

.. image:: milksnake_metal_layout.png
   :alt: patch nets of revision C

Taps and spares
---------------

The stage printed what it found by query::

   counter: carry of bits 0 to 14 on _05969_, driven by sg13g2_nand2_1
   counter: 5 event loads on the count, common gate _24304_, enable _05933_ with 7 loads, 2 more count loads
   config: select net6985 and qualifier _01494_ at _20097_/A1, read-data bit 9 on net14104
   spare: spare_modulator_mux2_1_0 at (864.48, 73.71) um
   spare: spare_modulator_mux2_1_1 at (857.76, 73.71) um
   spare: spare_modulator_inv_1_0 at (869.52, 39.69) um
   spare: spare_modulator_nor2_1_1 at (864.48, 54.81) um
   spare: spare_modulator_inv_1_2 at (876.72, 43.47) um
   spare: spare_registers_a21oi_1_2 at (1553.04, 742.77) um
   spare: spare_registers_inv_1_2 at (1557.84, 757.89) um

``_24304_`` is the NAND of the event and the clear's inverse, which FRAMING_ERROR and the count both
read. It keeps the raw event, and its two other count loads take ``eco_count_hold``. The 76 spare
gates that revision B left, with their distances to the taps, are in ``reports/metal_spares.txt``,
summed up in the plan; 69 remain free, with the 7 spare flops.

Patch nets
----------

Figures of metal-1 from the stage's own extraction (``reports/metal_eco_table.txt``): routed length
and its layers (pieces under 5 um left out), load with the pins, worst transition on the net, and
the worst slack of a path through the driver, setup at the slow corner and hold at the fast one.
The taps are the nets of the layout that the patch loads.

.. list-table::
   :header-rows: 1
   :widths: 16 20 13 8 17 6 6 7 7

   * - net
     - driver
     - tap of
     - length (um)
     - layers (um)
     - load (fF)
     - slew (ns)
     - setup (ns)
     - hold (ns)
   * - eco_count_event
     - mux2_1 (spare)
     - u_counters.error_event
     - 605
     - Metal4 538, Metal5 60
     - 78.6
     - 0.504
     - 2.527
     - 0.627
   * - eco_count_enable
     - mux2_1 (spare)
     - _05933_
     - 658
     - Metal4 559, Metal5 89
     - 89.2
     - 0.570
     - 2.840
     - 0.722
   * - eco_count_hold
     - inv_1 (spare)
     - eco_count_enable
     - 593
     - Metal4 546, Metal5 44
     - 63.8
     - 0.463
     - 2.840
     - 0.900
   * - eco_count_full
     - nor2_1 (spare)
     - count[15], _05969_
     - 30
     - Metal2 22, Metal3 7
     - 12.7
     - 0.252
     - 2.527
     - 0.722
   * - eco_count_top_low
     - inv_1 (spare)
     - count[15]
     - 21
     - Metal2 15, Metal3 6
     - 4.8
     - 0.112
     - 4.775
     - 0.722
   * - eco_revision_read
     - inv_1 (spare)
     - eco_revision_low
     - 746
     - Metal5 526, Metal4 218
     - 78.7
     - 0.498
     - 5.223
     - 0.643
   * - eco_revision_low
     - a21oi_1 (spare)
     - net6985, _01494_, net14104
     - 21
     - Metal2 17
     - 5.1
     - 0.166
     - 5.223
     - 0.643
   * - u_counters.error_event
     - sdfrbpq_1 (event register)
     - tap
     - 632
     - Metal4 545, Metal5 82
     - 72.2
     - 0.464
     - 4.922
     - 0.304
   * - u_counters.error_count[15]
     - sdfrbpq_1 (count register)
     - tap
     - 651
     - Metal4 538, Metal5 106
     - 80.7
     - 0.516
     - 5.880
     - 0.418
   * - _05969_ (carry)
     - nand2_1
     - tap
     - 562
     - Metal4 496, Metal5 63
     - 63.4
     - 0.596
     - 2.527
     - 0.490
   * - _05933_ (count enable)
     - inv_1
     - tap
     - 566
     - Metal4 501, Metal5 63
     - 65.6
     - 0.417
     - 4.469
     - 0.744
   * - net6985 (CONFIG select)
     - buf_2
     - tap
     - 780
     - Metal5 616, Metal4 159
     - 130.2
     - 0.420
     - 10.409
     - 1.041
   * - _01494_ (register read)
     - inv_1
     - tap
     - 714
     - Metal5 540, Metal4 167
     - 94.9
     - 0.605
     - 8.220
     - 1.099
   * - net14104 (read data bit 9)
     - dlygate4sd2_1
     - tap
     - 728
     - Metal5 524, Metal4 202
     - 83.4
     - 0.531
     - 5.223
     - 0.643

Every long net keeps to Metal4 and Metal5 but for a few microns at its pins, the worst transition
is 0.605 ns against the limit of 1.0 ns, and the one tap that a nand2_1 drives, the carry, carries
63.4 fF against the 109 fF at which that cell reaches 1.0 ns. Revision B's worst setup path, the
modulator loop, is not touched: the stage read 0.411 ns before and 0.410 ns after, and hold 0.078 ns
at the fast corner before and after.

Routing and the frozen figures
------------------------------

22 nets were routed again: the 7 patch nets, the 7 taps, the 7 tie nets of the spares taken, and
``_05912_``, which lost two loads. The router's first pass left 32 violations (25 shorts on
Metal3) and its second none; the global router mended one antenna violation with a layer jump, and
no cell was added. Sign-off counts 36 nets rerouted, because the router moved a few neighbours.

.. list-table::
   :header-rows: 1

   * - figure
     - stage
     - sign-off
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 of 116,371
     - 0, 0, 0, 0 (metal_eco_cells = 0)
   * - spare gates taken
     - 7 (5 modulator, 2 register file)
     -
   * - nets rerouted
     - 22
     - 36
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup, slow corner
     - 0.410 ns
     - +0.234 ns (revision B +0.235 ns)
   * - hold, fast corner
     - 0.078 ns
     - +0.054 ns (revision B +0.054 ns)

The md5 of the four final DEFs:

.. list-table::
   :header-rows: 1

   * - layout
     - md5 of ``12_final.def``
   * - revision A
     - 6ab1d7637df2021264aef8c406ede7a2
   * - revision B
     - d3f89b929a39c2d1adcd71dfe5e056f4
   * - 140 MHz grade
     - 0e1c045167a3ad9f7b08c2ad09266132
   * - revision C
     - 9645ab4488fdbe6f585bfcb38d19bffa

Proof
-----

``make metal-equivalence`` proved the stage's netlist equal to the synthesized revision C RTL (exit
0 in 9 s). The proof fails on the two bad cases that ``tests/cases/metal_patch_undone.pl`` writes
from the stage's record of the loads it moved:

- with REVISION undone (the capture register of bit 9 back on its revision B net), exit 1 in 22 s
  (``make metal-equivalence-bad-read``);
- with the count gating undone (the 14 count loads back on the raw event, enable and gate output),
  exit 2 after 323 s (``make metal-equivalence-bad``). The difference lies 65,536 events from reset,
  so the checker finds no relation between the registers rather than a counterexample. Exit 2 is no
  pass, so the case fails as it must, but it shows no counterexample.

Bench
-----

Revision C's bench (``eco/revision_c_bench.patch``) chains the saturation test onto the counters
run: 33 lines of framing errors (67,551), reads of 0xFFFE, 0xFFFF and the hold at the full count,
clears on both phases of s_axi_aclk, FRAMING_ERROR after every step, and REVISION read as 2. Over
three runs the counters run took 1.1 to 1.5 s, against 0.22 to 0.26 s in revision B's bench, and all
twelve runs 6.3 to 7.5 s, against 5.7 to 6.2 s. ``make metal-bench-bad`` runs the same bench on
revision B's RTL, and it fails as it must::

   one error past the full count: ERROR_COUNT 00000000 after 65536 framing errors, expected 0000ffff
   REVISION reads 0, expected 2

Coverage is 99.68% of lines and 99.26% of branches, and 29 of 30 mutants and 20 of 20 control
mutants are caught; the survivor is ``access_write`` without reset, as in revisions A and B. No
mutant of the standard draw falls on a patched line. Draws with ``--seed`` 1, 2 and 5 put four
mutants on the saturation's count value, and the counters run caught each; no draw reached
REVISION, whose bits and the full-count compare were mutated by hand in the simulator and caught.
Those extra draws also left survivors in the logic that all three revisions share (stream control,
line buffer tags, resets of a few registers); seed 5 caught 25 of 30, under the bar of 26. They are
listed in the README as a weakness of the common bench, which is locked.

Release 1.3 answered those survivors with tests in the common bench or written reasons
(``mutants_1.rst``). It also chained ``test_error_clear`` onto revision C's axi run: ERROR_COUNT is
filled to 0xFFFF twice (32 lines of 2,048 framing errors each), and a COUNTER_CLEAR is accepted once
on the core_clk edge that carries a single framing error and once on the edge after it, so that the
error falls once on each phase of s_axi_aclk. The test expects 1 with FRAMING_ERROR set, then 0 with it clear. On altered copies of
revision C's RTL it failed with these lines, among others::

   after a clear at the full count with an error on the edge before it: ERROR_COUNT 0000ffff after 0 framing errors, expected 00000000
   after a clear at the full count with an error on its edge: ERROR_COUNT 00000000 after 1 framing errors, expected 00000001

The axi run of revision C now takes 1.5 s of CPU, against 0.15 s.

Sign-off
--------

signoff-9a (``signoff run signoff/milksnake_metal.toml``) passed 30 checks and failed only the
record, since ``runs/signoff.csv`` had no row for milksnake_metal::

   PASS  frozen       8 of 8 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  lvs          13 of 13 items passed, 493 s
   PASS  electrical   19 of 19 items passed, 517 s
   PASS  slack        39 of 39 items passed, 518 s
   PASS  bench        16 of 16 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL milksnake_metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its figures: setup +0.234 ns, hold +0.054 ns, power 24.11 mW on the workload at 8.474 ns, static IR
drop 0.099%, 22,854 synthesized and 30,075 placed cells, cell area 542,244 um2, wire 2,094,501 um
(revision B 2,088,180 um).

signoff-9, the same run with ``--record``, gave the same figures and wrote milksnake_metal's rows
into ``runs/signoff.csv``::

   SIGNOFF PASS milksnake_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks on revision C, each with its bad case failing: ``metal-unchanged`` (116,371 cells, outline,
rows, macros, pins and supply wiring equal to revision B's), ``metal-clock-tree-check`` (insertion
1.915 ns, skew 0.324 ns and clock-pin slew 0.175 ns at the slow corner, read-data load 32.86 fF, against
1.914, 0.325, 0.175 and 32.86 on revision B), ``metal-scan-shift`` (eight chains), ``metal-reset-check``
and ``metal-gds-check``.
