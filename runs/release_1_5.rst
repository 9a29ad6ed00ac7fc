signoff-19 and release-7: release 1.5 at commit 2388816
=======================================================

Release 1.5 adds the low-power derivative (``milksnake_lp``) beside revisions A, B and C, the 140 MHz grade
and the compact derivative, whose five final DEFs rebuild byte for byte. Commits after 2388816 change only
documents and run records.

Release runs
------------

signoff-19 is ``make signoff NUM_THREADS=8`` in a fresh clone of 2388816 beside the locked limits, with an
empty build folder. It rebuilt all six configurations, printed the md5 of their final DEFs, the five
released ones as in release 1.4 and the derivative's as in signoff-18, and ran each whole sign-off and then
the own checks of that configuration. Once the six GDS files stood, release-7 ran ``signoff run
signoff/NAME.toml -j 12 --release`` on each in the same clone, one after another, and ``make handoff``
followed (a first start of the release runs at ``-j 4`` was stopped after three minutes, to finish sooner
with the machine otherwise idle)::

   6ab1d7637df2021264aef8c406ede7a2  build/flow/12_final.def
   d3f89b929a39c2d1adcd71dfe5e056f4  build/revision_b/flow/12_final.def
   0e1c045167a3ad9f7b08c2ad09266132  build/grade_140/12_final.def
   9645ab4488fdbe6f585bfcb38d19bffa  build/revision_c/flow/12_final.def
   880ad5b32afbe7acd78c84c754d0f0e5  build/compact/12_final.def
   92cae70bbef2057c5c9f9af34b31bb29  build/lp/12_final.def
   SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS milksnake_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   lp-sram-reads-bad: the limit failed on revision A's RTL as it must
   96 passed, 0 failed

   release milksnake          SIGNOFF PASS milksnake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_eco      SIGNOFF PASS milksnake_eco: 31 passed; not applicable: rebuilt, levels, faults
   release milksnake_140      SIGNOFF PASS milksnake_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_metal    SIGNOFF PASS milksnake_metal: 31 passed; not applicable: rebuilt, levels, faults
   release milksnake_compact  SIGNOFF PASS milksnake_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release milksnake_lp       SIGNOFF PASS milksnake_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 96 are the six sign-offs and 90 own checks, each bad case failing as it must: the 55 of release 1.3,
the compact derivative's 14 of release 1.4 and its phase measurement, and the low-power derivative's 20.
``make handoff`` wrote 11 views each to ``build/handoff/revision_a``, ``revision_b``,
``revision_c``, ``grade_140``, ``compact`` and ``lp``. ``make signoff`` ran from 07:26 to 10:30 UTC, the release
runs from 10:33 to 11:45 (11 to 13 minutes each) and ``make handoff`` to 11:46.

The low-power derivative's checks in signoff-19
-----------------------------------------------

The own checks of the low-power derivative, in the order that ``make signoff`` ran them after its whole
sign-off (which gave the same figures as signoff-18: power 14.448 mW, setup +0.951 ns, hold +0.054 ns):

- ``lp-check-floorplan``: 12 of 12, utilization 66.2% against its aim of 66.2%, scan_en reaching 4,495 pins
  through a buffer tree, eight chains of 531 to 563 flops; its bad case (a pin over a macro) fails.
- ``lp-clock-tree-check``: at the slow corner 2,265 sinks, latest insertion 2.493 ns, skew 0.553 ns over
  registers and SRAM clock pins, worst clock-path slew 0.169 ns (core_clk) and 0.178 ns (axi_clk) of
  0.2 ns, worst SRAM read-data load 15.99 fF of 64 fF; the typical and fast corners and the shift mode
  pass too. Its bad case and the stale-extraction case fail.
- ``lp-scan-shift``: 8 of 8 chains shift with the gates' test enable; ``lp-reset-check``: every control
  output known for 32 core_clk cycles after reset; each bad case fails.
- ``lp-gds-check``: 6 of 6, 39 TopMetal1 supply shapes and pins at least 1.90 um wide; its bad cases fail.
- ``lp-feed-points-check``: signoff/feed/milksnake_lp.toml holds the 468 feed points of the final DEF (19
  VDD and 20 VSS straps); a moved point fails.
- ``lp-utilization-bad``: the floorplan check held to revision A's 53% fails on 66.2%.
- ``lp-lockstep``: three seeds pass, 109,704 to 164,164 cycles each, with 8 resets, 10 to 12 engine
  stops, 50 to 62 table reads, 286 to 2,995 stalls and 4 held-word cases each; ``lp-lockstep-bad`` fails at
  core cycle 52,477 on pulse_code.
- ``lp-phase-power``: idle 3.674 mW, streaming 30.853 mW, whole run 14.448 mW, as lp-3; without the macro
  group the windows weighted by duration give 12.289 against 12.518 mW, 1.8% apart (at most 2%).
  ``phase-power-check-bad`` fails on swapped windows.
- ``lp-sram-reads``: every curve bank and exposure table reads at most 0.35 times a streaming cycle;
  ``lp-sram-reads-bad`` fails on revision A's RTL (0.873).

The compact derivative's phase measurement (``compact-phase-power``) gave idle 18.408, streaming 45.808
and whole run 24.370 mW, as power-1.

The layout of signoff-19's low-power build was read for its global route as well: the route afresh
leaves 27 gcell edges one track over the reduced capacity, where the plan allows none before detailed
routing; detailed routing is clean. It is listed open (``lp_trials.rst``, lp-t9 to lp-t12, and
``open_points.rst``).

bench-shifts-3
--------------

``sh tests/cases/bench_timing_shifts.sh`` with three threads (the body of ``make bench-timing-shifts``)
ran in the release clone of 2388816 beside the release runs, in 2,480 s. Each of its 14 cases moves one
interface timing by one core cycle in a copy of revision A's RTL, and each made the testbench fail with the
reason that the case expects, the same as in bench-shifts-2; the script ended with status 0::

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

The shifts were not run on the low-power RTL; ``make lp-lockstep`` compares its outputs with revision A's
on every cycle instead.

Continuous integration
----------------------

``.ci/run`` with an empty HOME, on a clean clone of 2388816 with the machine otherwise idle, passed 37 of
37 steps in 10 min 44 s (the lanes 642 s). It gained nine steps of the low-power derivative in the grade's
lane: its flow through placement, the proof, the early sign-off, the floorplan check with its bad case,
``lp-utilization-bad``, a short lockstep run and its bad case, and the phase check's bad case::

   ci: bench passed after 621 s
   ci: lp-place passed after 37 s
   ci: lp-equivalence passed after 29 s
   ci: lp-early passed after 74 s
   ci: lp-check-floorplan passed after 2 s
   ci: lp-check-floorplan-bad passed after 1 s
   ci: lp-utilization-bad passed after 2 s
   ci: lp-lockstep-short passed after 6 s
   ci: lp-lockstep-bad passed after 5 s
   ci: phase-power-check-bad passed after 2 s
   ci: lanes took 642 s
   37 passed, 0 failed

