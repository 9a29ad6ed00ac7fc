signoff-6: both revisions rebuilt from a clean checkout, SIGNOFF PASS
=====================================================================

``make signoff NUM_THREADS=8`` ran in a fresh clone of commit ffd1896, beside the locked limits, with an
empty build folder. It synthesized and laid out revision A to GDS, applied the patches of ``eco/`` to a
copy of the sources, synthesized revision B, ran the ECO stage on revision A's routed database and
merged revision B's GDS. Both DEFs are byte for byte the ones of the working build from which
signoff-4 and signoff-5 (the recorded runs) came. It then ran each revision's whole sign-off and own
checks, in about 60 minutes::

   signoff: whole run of revision a
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   signoff: whole run of revision b
   PASS  frozen       8 of 8 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   ...
   24 passed, 0 failed

The 24 are the two whole runs and 22 own checks:

.. list-table::
   :header-rows: 1

   * - own check
     - revision A
     - revision B
   * - floorplan (12 items) and its bad case
     - passed, failed as it must
     - not run; eco-unchanged instead
   * - outline, rows, macros, pins and supply wiring equal to revision A's, and a moved SRAM
     -
     - passed (5 of 5), failed as it must
   * - ECO netlist equal to the patched RTL, and a held clamp register
     -
     - EQUIVALENT (exit 0), NOT-EQUIVALENT as it must
   * - clock tree at 3 corners and 2 modes, slew at every tree pin, SRAM read-data load, and tight limits
     - passed, failed on each limit
     - passed, failed on each limit
   * - scan shift through 8 chains, and a cut chain
     - passed, failed
     - passed (chain 4 with 533 flops), failed
   * - no unknown control output after reset, and an AXI slave without reset
     - passed, failed
     - passed, failed
   * - no TopMetal2, TopMetal1 supply at least 1.9 um, and two bad GDS copies
     - 6 of 6, failed as it must
     - 6 of 6, failed as it must

The record check compared every main figure with ``runs/signoff.csv`` (signoff-4 and signoff-5) and
found them within 2%. Revision B's gate-level simulation of its final netlist, stopped by hand in
signoff-5, passed here (24 of 24). ``make handoff`` then wrote both sets of views in the same clone.
