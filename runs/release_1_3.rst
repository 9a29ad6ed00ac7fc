signoff-11 to signoff-15 and release-5: release 1.3 at commit a43e934
======================================================================

Release 1.3 changes no layout. It adds tests to the common bench and to revision C's bench patch,
feeds the static IR drop at the chip's TopVia2 crossings, keys the clock-tree check's extraction to
content and runs continuous integration in lanes. All four final DEFs rebuild byte for byte.

Recorded runs
-------------

signoff-11 to signoff-14 are ``signoff run signoff/NAME.toml -j 7 --record`` on revisions A, B and
C and the grade, two at a time, in the working tree at a43e934 on the layouts of release 1.2. Every
figure written to ``runs/signoff.csv`` equals its row of release 1.2, so the file did not change::

   signoff-11  SIGNOFF PASS milksnake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-12  SIGNOFF PASS milksnake_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-13  SIGNOFF PASS milksnake_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-14  SIGNOFF PASS milksnake_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (signoff-11)
     - revision B (signoff-12)
     - revision C (signoff-13)
     - grade (signoff-14)
   * - setup slack (ns)
     - +1.068
     - +0.235
     - +0.234
     - +0.101
   * - hold slack (ns)
     - +0.076
     - +0.054
     - +0.054
     - +0.067
   * - power (mW)
     - 24.09
     - 24.11
     - 24.11
     - 29.33
   * - static IR drop, VDD and VSS, fed at the crossings
     - 0.0985%, 0.0873%
     - 0.0987%, 0.0873%
     - 0.0987%, 0.0873%
     - 0.1371%, 0.1171%
   * - line and branch coverage
     - 99.67%, 99.23%
     - 99.68%, 99.25%
     - 99.68%, 99.26%
     - 99.67%, 99.23%
   * - mutants of the standard draw, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivors of the standard draw are ``access_write`` without reset in all four and
``join_edge_zero_q`` without reset in revision B (set aside by rule in C); ``mutants_1.rst`` gives the
reason that no test reaches either.

Release runs
------------

signoff-15 is ``make signoff NUM_THREADS=8`` in a fresh clone of a43e934 beside the locked limits,
with an empty build folder. It rebuilt all four configurations, printed the md5 of their final DEFs,
the same as release 1.2's, and ran each whole sign-off and then the own checks of that
configuration. Once the four GDS files stood, release-5 ran ``signoff run signoff/NAME.toml -j 4
--release`` on each in the same clone, one after another, and ``make handoff`` followed::

   6ab1d7637df2021264aef8c406ede7a2  build/flow/12_final.def
   d3f89b929a39c2d1adcd71dfe5e056f4  build/revision_b/flow/12_final.def
   0e1c045167a3ad9f7b08c2ad09266132  build/grade_140/12_final.def
   9645ab4488fdbe6f585bfcb38d19bffa  build/revision_c/flow/12_final.def
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stale-extraction: net _00001_ lengthened; a newer date kept the SPEF, and the changed DEF with an older date was extracted again
   PASS: signoff/feed/milksnake.toml holds the 572 feed points of build/flow/12_final.def
   feed-points-check-bad: the check failed as it must
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   ...
   59 passed, 0 failed

   release milksnake        SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_eco    SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   release milksnake_140    SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_metal  SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults

The 59 are the four sign-offs and 55 own checks, each bad case failing as it must. ``make handoff``
wrote 11 views each to ``build/handoff/revision_a``, ``revision_b``, ``revision_c`` and ``grade_140``.

A first attempt at these runs, started at the same commit, was stopped when the build disk filled
during revision B's sign-off: its bench and three other checks ended in errors. The disk was cleared
of old run folders, and signoff-15 and release-5 ran again from a new clone. Ten of the r2 mutant
runs (``mutants_1.rst``) ended in the same errors and ran again.

Continuous integration
----------------------

``.ci/run`` with an empty HOME, on a clean clone of a43e934, passed 22 of 22 steps in 9 min 49 s
(the lanes 587 s), while signoff-15 and a release run ran on the same machine::

   ci: bench passed after 551 s
   ci: eco-bench passed after 574 s
   ci: metal-bench passed after 587 s
   ci: lanes took 587 s
   22 passed, 0 failed

