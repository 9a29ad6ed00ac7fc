release-1: release runs of both configurations
==============================================

In the clone of commit ffd1896 in which signoff-6 ran, and on its build, both configurations ran with
``--release``, side by side with ``-j 7`` each, and ``make handoff`` wrote both sets of views::

   signoff run signoff/milksnake.toml -j 7 --release
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/milksnake_eco.toml -j 7 --release
   PASS  frozen       8 of 8 items passed, 137 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs noted that the kit's extra DRC rules were not run, since the design has over 10,000 cells;
the deck's main rules passed (drc, 3 of 3 items). Nothing is on a pending list, and no check was
waived. The two mutant survivors of each revision are the ones listed in the README.

``make handoff`` wrote 11 views for each revision (GDS, LEF abstract, netlist, Liberty and SPEF for
the slow, typical and fast corners, SDC for the func and shift modes) to ``build/handoff/revision_a``
and ``build/handoff/revision_b``.
