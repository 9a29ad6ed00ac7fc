eco-1 and eco-2: revision B on revision A's routed layout
=========================================================

The ECO stage (``make eco``, ``flow/eco.tcl`` with ``scripts/eco_patch.py``) ran on the routed base of
closure-1. It reads revision A's ``12_final.odb`` and the netlist that synthesis makes of the RTL with
``eco/revision_b.patch`` (22,875 cells against 22,818), and writes revision B's views to
``build/revision_b/flow``.

Patch
-----

Both netlists are simulated on 65,536 random patterns, with registers, macro pins and ports as the
common points. 32 of 11,459 endpoints differ: the modulator's ``code_q[0..9,12..23]``,
``residual_q[0..5]`` and ``joins_q``, the AXI read data bit 1 (MODULATION_CONTROL's read path), and the
new clamp register. The patch was measured three ways:

.. list-table::
   :header-rows: 1

   * - method
     - gates
   * - fan-in cones of the changed registers, copied whole
     - 740 (380 of them the read multiplexer of bit 1)
   * - cones copied, with layout nets of equal function reused
     - 191
   * - cut at layout nets that carry the function with CLAMP clear, then cones
     - 114

The stage uses the last: 8 cuts that move 11 loads (pixel 0's clamp and the read path), 114 gates
copied (pixel 1, where no layout net matched), and 90 gates of revision A swept because they drive
nothing any more::

   eco patch: 32 of 11459 endpoints changed
   eco patch: 8 cuts, 11 loads moved, 17 endpoints reconnected, 114 gates copied
   register u_registers.clamp$_DFFE_PP0P_ takes spare_modulator_sdfrbpq_1_3 at (808.6, 512.2) um

The clamp register is a spare scan flop beside the modulator, renamed. It joins a leaf of the
ungated axi_clk tree, the reset and scan-enable nets of its neighbour, and scan chain 4 (533 flops
from 532). Only one spare gate lay within 80 um of its loads, because global placement had spread
the spare gates over 500 um, so the patch gates are new cells, placed by legalizing them alone.
Setup repair then buffers and resizes the cells of the modulator loop and the patch only; every
other cell is held.

Runs
----

eco-1 ended with the loop at +0.442 ns (flow), but sign-off's electrical check failed on fanout:
``rebuffer6780/X`` drove 9 pins after the patch moved a load onto it. eco-2 runs repair_design
inside the same fence before setup repair, which inserted 13 buffers on 12 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-1
     - eco-2
   * - cells added, flow's count
     - 170
     - 195
   * - cells moved
     - 16
     - 19
   * - cells resized
     - 28
     - 49
   * - cells removed
     - 90
     - 90
   * - nets rerouted (flow)
     - 328
     - 376
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - fanout over 8
     - 2 pins
     - 0
   * - modulator loop setup slack, slow (flow)
     - 2.078 before, 0.442 after
     - 2.078 before, 0.411 after
   * - stage time
     - 15 s
     - 18 s

Sign-off of eco-2 (``signoff run signoff/milksnake_eco.toml -j 6 --record``) counted 196 cells added,
19 moved, 91 removed and 49 resized (it sees the renamed spare as one removal and one addition), 504
nets rerouted, and passed frozen, equiv, electrical, slack (+0.235 ns setup, the loop, and +0.054 ns
hold), drc, lvs, antenna, ir, power, bench, coverage, mutants and goals (215 cells added or moved,
against 300). Its gate-level simulation of the final netlist did not finish, because its compiler
was stopped by hand; the clean rebuild runs it again. The mutant run kept a third survivor on
revision B, ``u_core.u_modulator.join_edge_zero_q is never reset``, which revision A's run had proved
to change no output; here the proof did not end in time.

The loop keeps 0.24 ns of its 2.1 ns at sign-off. The trial of revision B by full re-synthesis and
placement (``revision_b_trial.rst``) kept 1.49 ns, so the ECO costs about 1.25 ns more than a new
placement would. Pixel 1's copied cone comes from a netlist synthesized for ideal wires, and its
cells sit where legalization found room. The ECO netlist is proved equal to the patched RTL by
``make eco-equivalence`` (exit 0, 8 s), and the proof fails on a copy whose clamp register feeds
itself (``make eco-equivalence-bad``).
