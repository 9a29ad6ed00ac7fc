signoff-21 and release-8: the low-power derivative's layout revision 2 from a clean checkout of d46c421
=======================================================================================================

Commit d46c421 holds the low-power derivative's layout revision 2 beside revisions A, B and C, the 140 MHz
grade and the compact derivative, whose five final DEFs rebuild byte for byte. Later commits change only
documents, run records and the record script of ``make gate-branches``.

make signoff
------------

signoff-21 is ``make signoff NUM_THREADS=14`` in a fresh clone of d46c421 beside the locked limits, with an
empty build folder, from 14:48 to 17:05 UTC. It rebuilt all six configurations, printed the md5 of their
final DEFs, the five released ones as in release 1.5 and the derivative's as in signoff-20, and ran each
whole sign-off and then the own checks of that configuration::

   6ab1d7637df2021264aef8c406ede7a2  build/flow/12_final.def
   d3f89b929a39c2d1adcd71dfe5e056f4  build/revision_b/flow/12_final.def
   0e1c045167a3ad9f7b08c2ad09266132  build/grade_140/12_final.def
   9645ab4488fdbe6f585bfcb38d19bffa  build/revision_c/flow/12_final.def
   880ad5b32afbe7acd78c84c754d0f0e5  build/compact/12_final.def
   35b307eea059691a2d7ca8a3de590e3c  build/lp/12_final.def
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: lp-phase-power failed
   98 passed, 1 failed

The 99 are the six sign-offs and 93 own checks: release 1.5's 90 and the derivative's final-netlist proof,
clone check and its bad case. Every bad case failed as it must. The one failure is the derivative's phase
consistency without the macros::

   phase_power: weighted 9.706 mW against the whole run's 9.932 mW without the macros, 2.3% apart (at most 2%)
   phase consistency: FAIL

Sign-off's register figure over the whole run is not the mean of its windows (-4.5%, as on release 1.5's
layout, where it read 1.8% in all); ``runs/open_points.rst`` lists it with the tool's macro figure. The
derivative's other checks in signoff-21 give revision 2's figures of ``lp_2.rst``: floorplan check 12 of 12;
clock-tree check at three corners and both modes (latest insertion 2.242 ns, skew 0.301 ns, slew 0.169 ns,
SRAM read-data load 37.5 fF); scan shift through 8 chains of the final netlist; reset check; GDS check; feed
points (468); lockstep of both RTLs on seeds 1 to 3 (109,704 to 164,164 cycles) and its planted difference
failing at core cycle 52,477; SRAM reads; the final netlist proved with 86 clones folded; 86 of 86 clones
traced to their originals and both planted miswirings failing.

Release runs
------------

Once ``make signoff`` ended, release-8 started ``signoff run signoff/NAME.toml -j 14 --release`` on each
configuration in the same clone, the derivative first, then ``make handoff``::

   release milksnake_lp       SIGNOFF PASS milksnake_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake          SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_eco      SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   release milksnake_140      SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_metal    SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   release milksnake_compact  SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs took 17:05 to 17:46 UTC, 6 to 7 minutes each. ``make handoff`` then found all six sets of
11 views in place in ``build/handoff/`` (``revision_a``, ``revision_b``, ``revision_c``, ``grade_140``,
``compact`` and ``lp``) and ended at once.

Every release bar passes on all six, but one own check of ``make signoff`` fails, so release 1.6 is not
closed at d46c421: the phase consistency check stays a listed miss until its cause, sign-off's register and
macro figures over the whole run, is settled or the check is replaced under review.
