Open and weak points
====================

These are the points of the released configurations that are open or weak, each with the run that
shows it. The README keeps a short list and points here.

Timing margins
--------------

- The grade's SRAM reads close by useful skew alone, with little margin: sign-off setup +0.033 ns at the line buffer's tag RAM read, with 0.520 ns of the 0.6 ns skew
  over registers and SRAM clock pins (signoff-23, ``mend_1.rst``, and signoff-30), after the flow's skew budget was
  raised to 0.50 ns and its read margin to 0.25 ns; with 0.48 ns and 0.2 ns it read -0.005 ns. The
  skew budget is set in the flow's estimate and calibrated against the extraction that sign-off and
  the own check read, so any change to the grade's flow must be judged on the routed layout. The
  two-cycle read of the plan was not needed and was not built.
- Revision B's ECO leaves the modulator loop little setup slack at sign-off (mend-1: 0.448 ns in the
  flow, +0.243 ns in sign-off, signoff-25), and that slack follows the base's placement more than the base's
  own loop slack: over the bases tried with the mended RTL it ranged from 0.003 to 0.500 ns in the flow,
  and sign-off read 0.19 ns below the flow. Revision A's loop keeps 1.93 ns in the flow (mend-1), a miss
  of the 2 ns that the plan keeps for the ECO, listed in ``signoff/pending`` (eco-room): a new base
  layout would need revisions B and C laid out again, and a base held at 3.2 ns on the loop gave an ECO
  of 308 cells, over its 300 (``mend_1.rst``).
- The low-power derivative's hold slack at sign-off is +0.009 ns at the fast corner, at the address
  input of the third tone RAM from the stream's buffer address register (signoff-30), where the flow's
  extraction reads +0.100 ns; the layout before it read +0.055 ns (signoff-28). The SRAM clock lag
  clocks the SRAMs later than the registers that drive them, which takes from the hold of their
  inputs; the path was not analysed further.

Routing
-------

- The low-power derivative's global route afresh leaves 1 gcell edge two tracks over a capacity of 4, at
  (1,260.0, 921.6) um in the register channel of the line buffers (mt-24, ``mend_2.rst``), against
  none in the plan; detailed routing is clean. It is listed in ``signoff/pending`` (lp-global-route).
  The compact derivative's route has none (ct-2).

Compact derivative
------------------

- Power is 24.35 mW against revision A's 24.00 mW and the wire 4% longer (signoff-30), where the plan
  expected both to fall. On the derivative's first layout (signoff-16, ``compact.rst``) the cause was
  found in the templates, which spread by window bit as in revision A, and in the trees below their
  clock gates, which took more buffers (clock power +0.30 mW there) to keep the 0.2 ns slew.
- Two tree nets stay over 0.15 ns in the global route's estimate after all five rounds of splitting;
  the extraction reads them under the 0.2 ns limit (worst tree pin 0.190 ns at the slow corner, ct-2), so the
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
  duration give 30.440 mW against the compact layout's whole-run 24.370 mW (+24.9%, power-1), 15.609 against
  14.448 mW on release 1.5's low-power layout (+8.0%, lp-3) and 13.030 against 11.867 mW on layout revision 2
  (+9.8%, lp-4). Sign-off's macro figure is not linear in the window (+71.8% on revision 2), and neither is
  its register figure (+3.0% on the compact layout, -4.5% on both low-power layouts), while the clock network
  and the other cells agree within 0.1%. ``make phase-power-check`` stays failing and out of ``make
  signoff``. The check without the macro group, which stood in (1.9% and 1.8%, at most 2%), reads 2.2% on
  the final layout (mt-24; 13.054 against 11.888 mW with the macros, +9.8%), whose smaller clock network no
  longer hides the register figure (-4.4%), and ``make lp-phase-power`` fails; tried again with sign-off
  1.6d in signoff-30, with the same figures. It is listed in ``signoff/pending`` (lp-phase-power), and the
  phase figures are given with that caveat.
- Idle power is 4.14 mW against the 4.0 mW target (mt-24, ``mend_2.rst``; layout revision 2 read 3.91
  mW), listed in ``signoff/pending`` (lp-idle-power). The rise lies in the core tap's tree, which toggles in
  both phases: its tap sits where the placement puts it, and the tree carries 38.3 mm of wire and 128 cells
  against revision 2's 31.2 mm and 115. Sizing the trees again on the global routes took idle from 4.31 to
  4.14 mW and the clock network while streaming from 5.81 to 5.06 mW before the skew limit bound. Smaller
  trunk buffers before the taps (mt-13, mt-20), the tree stage's own tap resize at 0.12 ns (mt-22) and
  fewer clones (mt-21, mt-23: 3.83 and 3.96 mW idle) each broke the insertion, the slew or the skew.
- The clock network while streaming (5.06 mW, target 5.24 mW) and with the registers (14.41 mW, target
  14.67 mW) meet their targets by 0.18 and 0.26 mW (mt-24); alike layouts scattered by about 4% (r2-17 to
  r2-29), so a layout of its own could miss them.
- The SRAM clock lag puts sg13g2_buf_2 cells in front of the 15 SRAM clock pins, so the SRAM read paths
  lose the same time; on layout revision 2 sign-off's worst setup path was a line buffer read (+0.730 ns;
  release 1.5 +0.951 ns), and on the final layout it is lane 1's width carry (+0.738 ns, record-1 of
  ``mend_2.rst``). The SRAM read-data load is 36.3 fF (limit 64 fF; release 1.5 16.0 fF, mt-24), with
  lane 1's capture registers held in the channel's region rather than by their pins alone.
- The project's proof of revision 2's final netlist folds each clone into a buffer on its original's gated
  clock first, since the equivalence tool finds no partner for a clone's latch and ends without an answer
  (``tools/README.rst``). A clone is folded only where its clock, enable and test enable trace back to its
  original's, which ``make lp-clone-check`` also checks; a clone's latch power-up state is not checked.
- The per-gate record (``make gate-branches``) takes an ungated tree over a gate's clock pins as 2.064 uW a
  pin, the compact derivative's tree below its trunk, and the register saving from all of the Liberty groups
  of a register's clock pin, which reproduces the measured register figures; with the held state's group
  alone the savings are about two thirds, and still no gate of revision 2 costs more than it saves.
- In sign-off's draw on the low-power RTL (signoff-28), ``exposure_held_q`` without reset survives
  as well as the two below and ``!axi_toggle`` inverted; 27 of 30 and 19 of 20 are caught.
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

- Revision B's ECO takes its spares from the modulator and register-file groups; on revision
  A's layout the clamp's spare flop lies 312 um from the nearest axi_clk flop, so the clamp joins the
  net above that flop's leaf buffer, one buffer stage earlier than the registers it sits among in
  function (mend-1).
- Revision C's proof bad case with the count gating undone ends with no answer (exit 2, a failure of
  the proof) rather than a counterexample, because the difference lies 65,536 events from reset
  (metal-1).
- Revision C's taps and CONFIG select are found by function on whatever synthesis made of revision B,
  and the edit stops where no net matches; on revision B's layout its qualifier is a buf_2 686 um
  from the counters' spares (0.36 ns of slew), the longest net of the patch (mend-1).

Verification
------------

- Mutant survivors that no test reaches stay, each with its reason in ``mutants_1.rst``, which was run
  on the RTL before the mend: ``join_edge_zero_q`` without reset in revision B's draw, which changes no
  output; logic whose only effect is a cycle that the specification leaves open (STATUS.IDLE, and BRESP
  and RRESP while their valid is low); and redundant terms of the stream control. ``access_write`` no
  longer has a reset, so its survivor is gone. In sign-off's standard draw on the mended RTL of
  revision A and the grade, ``!axi_toggle`` inverted in ``milksnake_phase.sv`` survives the bench; it
  makes axi_edge_next read 1 on every core edge, so an AXI request acts on both core edges of its
  cycle. It was not analysed further, and the seeds 1 to 5 of mutants-1 were not drawn again on the
  mended RTL.
- A core reset asserted within a setup or hold window of a core_clk edge is an asynchronous event: the
  event registers, the table reset's first stage and the table port's IDLE capture may then resolve
  either way, which the specification allows. A zero-delay simulation lands every reset cleanly, so the
  testbench sweeps the reset half a cycle after each edge, and the table inputs check shows structurally
  that no register the core reset clears drives a table macro or the read data through logic.
- The interface timings are moved by one cycle only by ``make bench-timing-shifts``, which is outside
  CI; it runs on each release's RTL and bench (bench-shifts-2, ``release_1_4.rst``).
- The upper bound of 8 s_axi_aclk cycles on table refusals after a reset is not tested.

Flow
----

- ``hook`` in ``flow/common.tcl`` prints a line and goes on where the layout tool has no step of that name,
  so a hook that went missing, the route check among them, would be skipped with a line in the log rather
  than stop the flow. Every hook that the flow calls is defined in ``tools/layout_hooks.tcl`` (read at
  765a231), so none is skipped today.
