Open and weak points
====================

These are the points of the released configurations that are open or weak, each with the run that
shows it. The README keeps a short list and points here.

Timing margins
--------------

- The grade's SRAM reads close by useful skew alone, with little margin: sign-off setup +0.101 ns,
  and 0.538 ns of the 0.6 ns skew over registers and SRAM clock pins (signoff-140). The skew budget
  is set in the flow's estimate and calibrated against the extraction that sign-off and the own
  check read. Two routings that the flow saw as equal differed by 0.2 ns in the check (grade-route-8
  and -9), so any change to the grade's flow must be judged on the routed layout. The two-cycle read
  of the plan was not needed and was not built.
- The ECO leaves the modulator loop 0.235 ns of setup slack at sign-off, against 2.1 ns in revision
  A and 1.49 ns in a full re-synthesis trial (eco-2, signoff-5).

Routing
-------

- The grade's global route leaves 2 gcell edges one track over the reduced capacity (revision A has
  none). Detailed routing is clean (grade-route-10).

ECOs and spares
---------------

- Revision B's ECO used one spare cell (the clamp flop). The spare gates lay too far from the loop,
  spread by global placement, so the patch gates are new (eco-1).
- Revision C's proof bad case with the count gating undone ends with no answer (exit 2, a failure of
  the proof) rather than a counterexample, because the difference lies 65,536 events from reset
  (metal-1).
- Revision C's carry tap is driven by a nand2_1, at 63.4 fF against the 109 fF at which it reaches
  1.0 ns (metal-1).
- 69 spare gates remain, 550 um and more from the counters and the read path, so a further metal
  change there would again need long nets (metal-1).

Verification
------------

- Mutant survivors that no test reaches stay, each with its reason in ``mutants_1.rst``:
  ``access_write`` without reset in the standard draw of all four configurations and
  ``join_edge_zero_q`` without reset in revision B's, which change no output; logic whose only effect
  is a cycle that the specification leaves open (STATUS.IDLE, and BRESP and RRESP while their valid
  is low); and redundant terms of the stream control.
- The interface timings are moved by one cycle only by ``make bench-timing-shifts``, which is outside
  CI and last ran at f638103 (release 1.1), before the tests that release 1.3 added.
- The upper bound of 8 s_axi_aclk cycles on table refusals after a reset is not tested.
