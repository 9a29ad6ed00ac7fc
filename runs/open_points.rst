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

Compact derivative
------------------

- Power rose to 24.37 mW from revision A's 24.09 mW and the wire by 3%, where the plan expected both
  to fall: the templates spread by window bit as in revision A, and the trees below their clock gates
  took more buffers (clock power +0.30 mW) to keep the 0.2 ns slew (signoff-16, ``compact.rst``).
- Two tree nets stay over 0.15 ns in the global route's estimate after all five rounds of splitting;
  the extraction reads them under the 0.2 ns limit (worst tree pin 0.181 ns at the slow corner), so the
  margin rests on the difference between the estimate and the extraction (``compact_place_2.rst``).
- The channel beside the exposure tables is the one region over the placer's density, 0.607 on
  4,819 um2; it holds the clock trunks' buffers (``compact_place_2.rst``).
- The guides' own count puts 6 Metal2 edges at macro pin rows one or three tracks over the reduced
  capacity where the router's count has none; the router's figure is the one judged
  (``compact_place_2.rst``, ``reports/floorplan_record.txt``).
- The template registers are not in the middle band alone as the plan's region budget first put them:
  the layout tool closes any region to all other cells, so the budget is held by the floorplan and the
  placer without fences, and 311 template registers sit in the strip between the line-buffer columns
  and 345 in the window region.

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
  CI; it runs on each release's RTL and bench (bench-shifts-2, ``release_1_4.rst``).
- The upper bound of 8 s_axi_aclk cycles on table refusals after a reset is not tested.
