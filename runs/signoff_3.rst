signoff-3: make signoff from a clean checkout
=============================================

``make signoff NUM_THREADS=6`` ran in a fresh clone of commit 7c81b9d with
an empty build folder. It rebuilt the design from the RTL through
synthesis, placement, clock tree, routing and the GDS merge, ran the whole
sign-off and then the own checks with their bad cases. It took about 29
minutes, of which the whole sign-off took 22::

   SIGNOFF PASS milksnake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: check-floorplan        floorplan check: 12 passed, 0 failed
   signoff: scan-shift             8 passed, 0 failed
   signoff: reset-check            1 passed, 0 failed
   signoff: gds-check              2 passed, 0 failed
   11 passed, 0 failed

The record check compared the rebuilt figures with ``runs/signoff.csv``
(written by signoff-2) and passed, so the clean rebuild reproduces route-3
within 2%. The clone stood where no lock folder lies beside it, so the lock
check had nothing to compare there. In the project's own checkout the lock
check passed (signoff-2).
