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

Low-power derivative
--------------------

- tool: the phase measurement's check on the total does not hold: the idle and streaming windows weighted by
  duration give 30.440 mW against the compact layout's whole-run 24.370 mW (+24.9%, power-1) and 15.609
  against 14.448 mW on the low-power layout (+8.0%, lp-3). The cause is sign-off's macro figure, which takes
  the SRAM clock pin's energy for each state of A_MEN, A_WEN and A_REN from the pins' duties over the
  window as if they were independent, so it is not linear in the window; over the whole run it counts
  about 42% of a curve bank's read energy. ``make phase-power-check`` stays failing and out of ``make
  signoff``; the check without the macro group stands in (1.9% and 1.8%, at most 2%).
- The global route afresh leaves 27 gcell edges one track over the reduced capacity, all with free tracks,
  where the plan allows none before detailed routing: 18 Metal2 edges in the channel between the west edge
  and lane 1's exposure table and 9 Metal3 edges at the north-east corner of lane 0's; tightest area 106%
  (signoff-19's build, the final DEF of signoff-18). Detailed routing is clean and sign-off passes. The
  derivative's clock settings are not the cause (lp-t9, lp-t10), and lower density at the tables' ends
  moved the edges without removing them (lp-t11, lp-t12; ``lp_trials.rst``).
- The clock network draws more while streaming than the compact derivative's: 11.50 against 5.24 mW
  (lp-3). The trees below the 38 new gates are built separately over the same area as the one tree before,
  and the tree builder drives their clusters with sg13g2_buf_16 cells (727 of them) whatever its buffer
  list says (lp-t2 to lp-t4, runs/lp_trials.rst). Gate clones and registers of a gate placed together,
  the plan's clock-network lever, were not tried.
- Skew over registers and SRAM clock pins is 0.553 ns of the 0.6 ns limit at the slow corner (own clock
  check), and the register-file trees' worst slew 0.178 ns; the trials show both moving by 0.1 ns between
  layouts that the flow sees as alike, so any change must be judged by the own check on the routed layout.
- Two mutants of the low-power RTL survive in sign-off's draw. ``bank_held_next`` stuck at 0 in the
  curve banks' skip only costs reads, which no output shows; ``make lp-sram-reads``, which holds each curve
  bank and exposure table to 0.35 reads a streaming cycle, catches it (0.873 with the mutant), but sign-off
  does not run that check. ``engine_start`` stuck at 0 leaves the held flag's clear at engine start, which
  every reachable rewrite of a held word already clears by its table request; no test can catch it.
- The line-buffer input gate's enable comes from the pix_valid port with ready_q, and the counters' and
  table port's from an AXI-domain register with axi_edge_next, not from a core register next to the gate;
  sign-off's timing passes them at the slow corner.
- The modulator's copies of JOIN_EDGE and CARRY (12 registers) and the valid chains stay ungated.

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
