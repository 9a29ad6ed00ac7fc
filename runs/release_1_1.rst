signoff-8 and release-3: release 1.1 at commit f638103
=======================================================

Commit f638103 holds the 140 MHz grade, the own clock-tree check at each corner's RC and revision B's
narrowed frozen table. ``make signoff`` ran in a fresh clone of it, beside the locked limits, with an
empty build folder and the default eight threads. It rebuilt revision A, revision B and the grade,
printed the md5 of both 118 MHz final DEFs, ran the three whole sign-offs and then every own check::

   6ab1d7637df2021264aef8c406ede7a2  build/flow/12_final.def
   d3f89b929a39c2d1adcd71dfe5e056f4  build/revision_b/flow/12_final.def
   signoff: whole run of signoff/milksnake.toml
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: whole run of signoff/milksnake_eco.toml
   PASS  frozen       8 of 8 items passed, 107 s
           note: clock_tree: frozen.except allows 2 changes
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: whole run of signoff/milksnake_140.toml
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   35 passed, 0 failed

Both 118 MHz DEFs are byte for byte those of release 1.0, and the grade's DEF is byte for byte that
of signoff-140 (md5 0e1c045167a3ad9f7b08c2ad09266132). The 35 are the three sign-offs and 32 own
checks, each bad case failing as it must.

Once the three GDS files stood, ``signoff run CONFIG -j 3 --release`` ran on each configuration in
the same clone, one after the other, beside ``make signoff``::

   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` then wrote 11 views to each of ``build/handoff/revision_a``, ``revision_b`` and
``grade_140``. The grade's mode SDCs have the 7.142 ns and 14.284 ns clocks and no clock latency.

``make bench-timing-shifts`` ran in the same clone at f638103 with two threads. All 14 cases were
caught by the run and the reason that each expects, for example::

   bench_timing: enable_late caught by workload: BENCH FAIL cycle 41957: pix_ready 0 in a cycle where it must be 1: ENABLE set
   bench_timing: line_clear_late caught by counters: BENCH FAIL cycle 35025: counter at 0020 reads 0 after a clear accepted at cycle 35017, bench counted 1
   bench_timing: phase_held caught by reset_length: BENCH FAIL cycle 14021: table word 20c8 reads 00003980 with a reset 2 cycles after the write's acceptance, expected the old data abae

Continuous integration (``.ci/run`` with an empty home, in another fresh clone of f638103) passed
14 of 14 steps, the grade's placement, equivalence, early sign-off and floorplan check among them.

Commits after f638103 change only documents and run records.
