signoff-10 and release-4: release 1.2 at commit ba1ce55
=======================================================

Commit ba1ce55 holds revision C, the metal-only ECO of revision B, with the floorplan check run in the
layout tool. ``make signoff`` ran in a fresh clone of it, beside the locked limits, with an empty build
folder and the default eight threads. It rebuilt revision A, revision B, the 140 MHz grade and revision
C, printed the md5 of the four final DEFs, ran the four whole sign-offs and then every own check::

   6ab1d7637df2021264aef8c406ede7a2  build/flow/12_final.def
   d3f89b929a39c2d1adcd71dfe5e056f4  build/revision_b/flow/12_final.def
   0e1c045167a3ad9f7b08c2ad09266132  build/grade_140/12_final.def
   9645ab4488fdbe6f585bfcb38d19bffa  build/revision_c/flow/12_final.def
   signoff: whole run of signoff/milksnake.toml
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: whole run of signoff/milksnake_eco.toml
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: whole run of signoff/milksnake_140.toml
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: whole run of signoff/milksnake_metal.toml
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   49 passed, 0 failed

The DEFs of revisions A and B and of the grade are byte for byte those of release 1.1, and revision
C's that of metal-1 and signoff-9. The 49 are the four sign-offs and 45 own checks, each bad case
failing as it must. Revision C's own checks in that run::

   metal-unchanged-bad: the check failed as it must
   equivalence: exit 2 after 283 s
   metal-equivalence-bad: the proof failed on count_ungated as it must
   equivalence: exit 1 after 15 s
   metal-equivalence-bad: the proof failed on revision_dropped as it must
   metal-bench-bad: the bench failed as it must
   func slow: 2234 sinks, insertion 1.915 ns at u_core.u_line_buffer.tone_capture_q[163]$_DFF_P_/CLK, skew 0.324 ns ...
   func slow axi_clk: 3320 clock pins on 597 nets, worst slew 0.175 ns against 0.200 ns
   func slow: 544 SRAM read-data nets (0 pins open), worst load 32.86 fF against 64.00 fF

The case with the count gating undone ends without an answer (exit 2), because its difference lies
65,536 events from reset, and the case with REVISION undone is found not equivalent (exit 1). The
proof of revision C's netlist itself (``make metal-equivalence``) ran before its GDS was written, as
the GDS target asks.

Once the four GDS files stood, ``signoff run CONFIG -j 4 --release`` ran on each configuration in the
same clone, one after the other, beside ``make signoff``::

   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` then wrote 11 views to each of ``build/handoff/revision_a``, ``revision_b``,
``revision_c`` and ``grade_140``. Revision C's abstract is byte for byte revision B's. Its mode SDCs
name another reference register for the port budgets than revision B's, because the reference is the
register nearest the mean clock arrival, and the rerouting moved the arrivals by a picosecond or so.

Continuous integration (``.ci/run`` with an empty home, in another fresh clone of ba1ce55) passed 17
of 17 steps in 24.5 minutes, over the 20 minutes aimed at: the bench, coverage and mutant checks of
the three revisions take most of it. ``make bench-timing-shifts`` was not run again, since revision
A's RTL and the locked bench are those of release 1.1, where it caught all 14 cases.

Commits after ba1ce55 change only documents and run records.
