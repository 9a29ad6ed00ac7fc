signoff-7 and release-2: release 1.0 at commit df9e3cd
======================================================

Commit df9e3cd adds the exact interface timings to the testbench. ``make signoff NUM_THREADS=7`` ran in
a fresh clone of it, beside the locked limits, with an empty build folder. Both DEFs it built are byte
for byte those of signoff-6. Once both GDS files stood, the two release runs started in the same clone,
with ``-j 4`` each::

   signoff: whole run of revision a
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check: 12 passed, 0 failed
   check-floorplan-bad: the check failed as it must
   clock-tree-check-bad: the check failed as it must
   scan-shift-bad: the shift failed as it must
   reset-check-bad: the check failed as it must
   gds-check-bad: the check failed as it must
   signoff: whole run of revision b
   PASS  frozen       8 of 8 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   eco-unchanged: 5 passed, 0 failed
   ...
   24 passed, 0 failed

   signoff run signoff/milksnake.toml -j 4 --release
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/milksnake_eco.toml -j 4 --release
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, func slow (ns)
     - 1.068
     - 0.235
   * - hold slack (ns)
     - 0.076
     - 0.054
   * - clock skew (ns)
     - 0.125
     - 0.125
   * - power (mW)
     - 24.09
     - 24.11
   * - static IR drop (%)
     - 0.099
     - 0.099
   * - placed cells
     - 29,970
     - 30,075
   * - coverage, lines and branches (%)
     - 99.67, 99.23
     - 99.68, 99.25
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ECO cells added or moved
     -
     - 215

The new testbench catches the phase toggle held constant (mutant 11 of revision A), so revision A
keeps one survivor, ``access_write`` never reset. Revision B keeps that one and
``join_edge_zero_q`` never reset, whose proof of no effect did not end in this run. Both release runs
noted that the kit's extra DRC rules were not run for a design of over 10,000 cells.

``make handoff`` then wrote both sets of views in the same clone, each folder with the GDS, the LEF
abstract, the netlist, Liberty and SPEF for the slow, typical and fast corners, and the func and shift
SDCs.
