signoff-17, release-6 and bench-shifts-2: release 1.4 at commit 26862a9
========================================================================

Release 1.4 adds the compact derivative (``milksnake_compact``) beside revisions A, B and C and the
140 MHz grade, whose four final DEFs rebuild byte for byte. Commits after 26862a9 change only documents
and run records.

Release runs
------------

signoff-17 is ``make signoff NUM_THREADS=8`` in a fresh clone of 26862a9 beside the locked limits, with
an empty build folder. It rebuilt all five configurations, printed the md5 of their final DEFs, the four
released ones as in release 1.3 and the derivative's as in signoff-16, and ran each whole sign-off and
then the own checks of that configuration. Once the five GDS files stood, release-6 ran ``signoff run
signoff/NAME.toml -j 4 --release`` on each in the same clone, one after another, and ``make handoff``
followed::

   6ab1d7637df2021264aef8c406ede7a2  build/flow/12_final.def
   d3f89b929a39c2d1adcd71dfe5e056f4  build/revision_b/flow/12_final.def
   0e1c045167a3ad9f7b08c2ad09266132  build/grade_140/12_final.def
   9645ab4488fdbe6f585bfcb38d19bffa  build/revision_c/flow/12_final.def
   880ad5b32afbe7acd78c84c754d0f0e5  build/compact/12_final.def
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL utilization: 66.4% of the core at floorplan, aim 53.0%
   utilization-bad: the check failed as it must
   74 passed, 0 failed

   release milksnake          SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_eco      SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   release milksnake_140      SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_metal    SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   release milksnake_compact  SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 74 are the five sign-offs and 69 own checks, each bad case failing as it must: the 55 of release
1.3 and the derivative's 14 (its floorplan, clock-tree, extraction, scan, reset, GDS and feed-point
checks with their bad cases, and ``compact-utilization-bad``, the floorplan check held to revision A's
53% on the derivative's floorplan). ``make handoff`` wrote 11 views each to ``build/handoff/revision_a``,
``revision_b``, ``revision_c``, ``grade_140`` and ``compact``. The runs took from 02:31 to 04:47 UTC.

D2: the LEF views read in one place
-----------------------------------

``scripts/read_views.tcl`` (d44d5bb) reads the technology, cell and SRAM LEF views for the floorplan
check, the clock-tree check and its extraction, the feed-point generator, the picture script and the
floorplan check's bad case. No layout stage reads it. Before and after the change, on revision A and
the grade, every check printed the same lines, the extraction gave the same SPEF (its date line aside)
and the pictures the same bytes; signoff-17 shows the four released DEFs byte for byte.

D1: bench-shifts-2
------------------

``sh tests/cases/bench_timing_shifts.sh`` with three threads (the body of ``make
bench-timing-shifts``) ran in the release clone of 26862a9 beside signoff-17. Each of its 14 cases
moves one interface timing by one core cycle in a copy of the RTL, and each made the testbench fail
with the reason that the case expects; the script ended with status 0::

   enable_late          caught by workload: pix_ready 0 in a cycle where it must be 1: ENABLE set
   enable_early         caught by workload: pix_ready 1 in a cycle where it must be 0: stopped
   stop_early           caught by tables: pix_ready 0 in a cycle where it must be 1: streaming
   stop_turnaround_late caught by tables: pix_ready 1 in a cycle where it must be 0: flush after a stop
   flush_resume_late    caught by workload: pix_ready 0 in a cycle where it must be 1: flush complete
   flush_resume_early   caught by workload: pix_ready 1 in a cycle where it must be 0: flush
   stop_flush_late      caught by tables: page 1 line 1 pair 0: no pulse code 16 cycles after its position
   error_clear_early    caught by counters: counter at 0028 reads 293 after a clear accepted at cycle 27927
   error_clear_late     caught by counters: counter at 0028 reads 291 after a clear accepted at cycle 27927
   line_clear_early     caught by counters: counter at 0020 reads 1 after a clear accepted at cycle 32967
   line_clear_late      caught by counters: counter at 0020 reads 0 after a clear accepted at cycle 35017
   table_write_early    caught by reset_length: table word 20c8 reads 00003980, expected the old data
   table_write_late     caught by reset_length: table word 13fc reads 0000a88e, expected the new data
   phase_held           caught by reset_length: table word 20c8 reads 00003980, expected the old data

The same script had run at 937b3d7, whose RTL, model and bench are those of 26862a9, with the same 14
results.

Continuous integration
----------------------

``.ci/run`` with an empty HOME, on a clean clone of c76b500, whose files differ from 26862a9's only in
``tools/README.rst``, passed 28 of 28 steps in 9 min 22 s (the lanes 560 s), while the release runs
began on the same machine. It gained the six steps of the derivative in the grade's lane: its flow
through placement, the proof, the early sign-off, the floorplan check with its bad case, and
``compact-utilization-bad``::

   ci: compact-place passed after 23 s
   ci: compact-equivalence passed after 17 s
   ci: compact-early passed after 57 s
   ci: compact-check-floorplan passed after 2 s
   ci: compact-check-floorplan-bad passed after 1 s
   ci: compact-utilization-bad passed after 1 s
   ci: lanes took 560 s
   28 passed, 0 failed


At fddedad, the commit that records these runs, ``.ci/run`` on a clean clone passed 28 of 28 steps in
11 min 12 s (the lanes 670 s) with the machine otherwise idle::

   ci: bench passed after 648 s
   ci: eco-bench passed after 661 s
   ci: metal-bench passed after 670 s
   ci: lanes took 670 s
   28 passed, 0 failed
