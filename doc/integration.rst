Integration notes
=================

These notes are for the chip team that places milksnake. The block is flat,
with its own power grid up to TopMetal1, and leaves TopMetal2 to the chip.

Views
-----

``make handoff`` writes the views of the three revisions, the 140 MHz
grade, the compact derivative and the low-power derivative, each to a
folder of its own with the same file names: ``build/handoff/revision_a/``,
``revision_b/``, ``revision_c/``, ``grade_140/``, ``compact/`` and
``lp/``. The mode SDCs
refer to two register clock pins of the netlist for their port budgets,
so read them with ``milksnake.v`` linked. The timing models carry no
on-chip variation derate, so apply the chip's own.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``milksnake.gds``
   * - abstract
     - ``milksnake.lef``
   * - timing models, one per corner
     - ``milksnake_slow_1p08V_125C.lib``, ``milksnake_typ_1p20V_25C.lib``,
       ``milksnake_fast_1p32V_m40C.lib``
   * - netlist
     - ``milksnake.v``
   * - parasitics, one per corner
     - ``milksnake_slow_1p08V_125C.spef``, ``milksnake_typ_1p20V_25C.spef``,
       ``milksnake_fast_1p32V_m40C.spef``
   * - constraints
     - ``milksnake_func.sdc``, ``milksnake_shift.sdc``

Each timing model is written in a session with only its own corner loaded,
and from an SDC without driving cells, so the fast model carries fast
clock-to-output times. The slow model is at 1.08 V and 125 C with the SRAMs'
slow views, the typical one at 1.2 V and 25 C, and the fast one at 1.32 V
and -40 C with the SRAMs' fast views, which the kit gives at -55 C only.
Each corner's parasitics come from one extraction, with the wire
capacitance scaled by 1.12 for slow and 0.88 for fast, the spread of the
kit's rule sets.

Revisions
~~~~~~~~~

Revision B is revision A's routed layout with a functional ECO: the
residual clamp of MODULATION_CONTROL bit 1 (``plan.rst``, Revision B). The
two revisions have the same outline, pins and pin order, macros, power
grid, clock tree and TopMetal1, so one floorplan and one chip grid serve
both. They differ in about 200 standard cells and their routing near the
modulator and the register file, in the netlist, in the timing models of
the paths through the modulator, and in scan chain 4, which holds one flop
more in revision B (533 against 532). A chip built for revision A takes
revision B by swapping the views.

Revision C is revision B's routed layout with a metal-only ECO: ERROR_COUNT
saturates at 0xFFFF, and CONFIG[11:8] REVISION reads 2, against 0 in
revisions A and B (``interface.rst``, Revisions). Its layout differs from
revision B's in the metal and via layers from Metal1 to Metal5 alone: every
cell, fill included, has the same master, place and orientation, and the
clock tree, scan chains, pins, outline and TopMetal1 grid are revision B's.
Seven spare gates of revision B now carry logic, and a few dozen nets near
the counters, the AXI read path and the two spare groups are routed anew.
Its abstract is byte for byte revision B's, and a chip built for
revision B takes revision C by swapping the other views. The mode SDCs
may name another reference register for the port budgets, because the
rerouted nets move the clock arrivals by a picosecond or so. Its views are in
``build/handoff/revision_c/``.

Revision A's views come from the flow (``make gds``), revision B's from the
ECO stage on revision A's database (``make eco-gds``), revision C's from the
metal-only ECO stage on revision B's (``make metal-gds``), through the same
hand-off scripts. Each was signed off by the machine's sign-off command
with the same limits (``runs/README.rst``). What those runs and the own
checks do not judge is listed there and in the README: the abstract is
checked only for its TopMetal1 pin widths, and the timing models were not
compared with a flat timing run of a chip.

140 MHz grade
~~~~~~~~~~~~~

The 140 MHz grade is revision A's function laid out anew for core_clk at
7.142 ns and s_axi_aclk at 14.284 ns (``make grade-gds``). It has the same
outline, pins and pin order, macros and their places, power grid and
TopMetal1 straps, and the same clock trunk, so the chip's floorplan and
grid serve it as they serve revision A. It has no revision B clamp. Its
netlist, placement and routing are its own, so take all of its views
together.

What differs for the chip:

- Clocks. The port budgets stay in nanoseconds, so at 140 MHz the pixel
  input keeps 3.8 ns, the pulse output 3.0 ns and AXI 8.5 ns each way. The
  100 ps allowed between the two clock pins is the same.
- SRAM clock advance. Each 512-word SRAM takes its clock from a branch of
  its own off the core trunk, up to 0.50 ns ahead of the latest register in
  the flow's estimate (0.520 ns of skew over registers and SRAM clock pins
  at the slow corner in make grade-clock-tree-check, mend-1), inside the
  3.0 ns insertion and the 0.6 ns skew of the core tree.
  The timing models hold this inside the block, and nothing changes at the
  clock pin.
- Timing models. The same three corners are written in the same way, with
  the grade's constraints (``constraints/func_140.sdc`` and
  ``shift_140.sdc``) and periods.
- Power. Sign-off measured the grade's power with the workload run at
  7.142 ns (``README.md``), against revision A's at 8.474 ns, and its
  static IR drop at that power.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is revision A's function at 118 MHz in a smaller
die (``make compact-gds``), for a lower-cost controller. Its clocks,
constraints, port budgets, timing corners, pin sides, layers and grid style
are revision A's, and it has no revision B clamp. Its netlist, placement
and routing are its own, so take all of its views together from
``build/handoff/compact/``.

What differs for the chip:

- Outline. 1,958.88 x 1,224.72 um (2,399,080 um2), against revision A's
  2,182.56 x 1,375.92 um. The abstract (``milksnake.lef``) gives the new
  size and the new pin places; the macros stay inside the block.
- Pin places. The sides are revision A's, the places along them are not:
  core_clk and s_axi_aclk at x 30.2 and 40.3 um on the south edge, pulse_*
  at x 243 to 367 um on the south edge, pix_* at x 825 to 927 um on the
  north edge between the two columns of line buffers, s_axi_* at y 528 to
  707 um on the east edge, and the reset, scan and test ports at y 31 to
  132 um on the west edge. Take them from the abstract.
- Grid straps and feed points. The TopMetal1 straps keep their width,
  pitch and rule over the smaller core: 19 of VDD and 20 of VSS. Its feed
  points are its own (``signoff/feed/milksnake_compact.toml``).
- Power and IR drop. Sign-off measured 24.35 mW in the workload run, against
  revision A's 24.00 mW, and the static drop in the table under Pins and
  power (signoff-30, ``runs/mend_2.rst``).

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

The low-power derivative (``make lp-gds``) is the compact derivative made
to draw less, for a controller that carries four engines. Its function and
the cycle timing of every output are revision A's, and its outline, die,
pin places, macro places, grid, clocks, constraints, port budgets, timing
corners and scan chains are the compact derivative's. Its netlist,
placement and routing are its own, so take all of its views together from
``build/handoff/lp/``.

What differs for the chip:

- Power. Sign-off's power check gives 11.89 mW per engine over the
  workload run at 8.474 ns, against the compact derivative's 24.35 mW, so
  47.6 mW for four engines against 97.4 mW (signoff-30). The run is 56%
  table loading while the engine is idle; the phase measurement gives each
  part alone (mt-24 and ct-2, ``runs/mend_2.rst``):

  .. list-table::
     :header-rows: 1

     * - phase
       - one engine
       - four engines
       - compact derivative, one engine
     * - idle, core_clk running
       - 4.14 mW
       - 16.5 mW
       - 18.39 mW
     * - streaming
       - 24.44 mW
       - 97.8 mW
       - 45.79 mW
     * - whole workload run (sign-off)
       - 11.89 mW
       - 47.6 mW
       - 24.35 mW

  Size the chip's supply for streaming on every engine at once. The
  static IR drop at the whole-run power is in the table under Pins and
  power; it was not run at the streaming power.
- Clock gates. 38 integrated clock gates (sg13g2_slgcp_1, with 88 clones
  placed at their registers) of the core
  clock stop each pipeline stage's registers when no valid data is in the
  stage before it, the line buffer's while no pixel is accepted, and the
  counters' and table port's between their accesses, and a curve-bank or
  exposure-table read of the word that the lane already holds is skipped.
  None of this
  changes a port: the pulse codes, ready, the AXI responses and their
  cycles are revision A's, which a lockstep run of both RTLs on the same
  stimulus compares on every cycle (``make lp-lockstep``). The gates are
  inside the block, below the core_clk pin; the timing models and SDCs
  carry them, and the core_clk arrival at the registers is 2.10 ns at the
  slow corner (signoff-30) against the compact derivative's 1.72 ns, within
  the same 3.0 ns insertion limit.
- Scan. Each gate's test enable is scan_en, so every gate passes the
  clock in shift mode, and the eight chains are the compact derivative's.
- Grid and feed points. Its straps are the compact derivative's, and its
  feed points are written for its own layout in the same way
  (``signoff/feed/milksnake_lp.toml``).

Clocks
------

Drive core_clk at 118 MHz and s_axi_aclk at 59 MHz from one source (140 MHz
and 70 MHz for the 140 MHz grade), with s_axi_aclk's rising edges on every
other rising edge of core_clk. The block
times the paths between the two clocks as synchronous, with 100 ps of
extra uncertainty in each direction for the skew between the two clock
pins. Keep the arrival difference of the two clocks at the block's pins
within 100 ps, setup and hold, at every corner. In scan shift both clocks
run at 25 MHz.

The core clock tree's insertion delay is at most 3.0 ns, measured from the
clock pin, and the AXI tree is balanced to the same insertion. The clock
pins are at the south-west corner, next to the imaging-head serializer.

Resets
------

core_rst_n and s_axi_aresetn are asynchronous, active low, and must stay
low for at least 4 cycles of s_axi_aclk. Either can be used alone. After
either reset the pixel source must drop its page and start a new one
before software sets CONTROL.ENABLE. See ``interface.rst``, Resets.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south, western third
     - core_clk and s_axi_aclk at the south-west corner, pulse_*
   * - north, east of the first macro row (in the compact and low-power
       derivatives, between the two columns of line buffers)
     - pix_*
   * - east
     - s_axi_*
   * - west
     - core_rst_n, scan_*, test_mode

Signal pins are on Metal2 to Metal5. The power pins are the TopMetal1
north-south straps of VDD and VSS, 22 of each (19 and 20 in the compact
and low-power derivatives), 6 um wide at a pitch of 100 um and the full height of the
core. Connect them from the chip's
TopMetal2 east-west straps with vias only. The grid assumes a TopMetal2
strap of each net at least every 100 um, with TopVia2 on every TopMetal1
strap of that net that it crosses. Each strap takes a TopVia2 with its
TopMetal1 enclosure (1.9 um), and ``make gds-check`` measures every
TopMetal1 supply pin and shape against that width.

The block's own static IR drop is at most 3% of the supply on each rail,
from the TopVia2 crossings to every cell and macro pin, and the chip's grid
drop adds to it. These notes leave the place of the TopMetal2 straps free,
so sign-off feeds each rail at the worst place that the pitch allows. A
strap end can overhang its last crossing by up to 100 um, when the chip's
next strap lies beyond the block's edge, so every TopMetal1 strap is fed 100
um in from each end and at 12 even steps of 96.1 um between. ``make
feed-points`` writes these points from the final DEF into
``signoff/feed/``. Feeding the whole length of every strap, which no place
of the chip's straps can beat, changes the figures by 0.001 percentage
points at most, so any place within the pitch gives the drop below to that
precision (runs ir-1 to ir-4, ``runs/power_grid.rst``).

.. list-table::
   :header-rows: 1

   * - configuration
     - static IR drop, fed at the TopVia2 crossings placed worst (signoff-30)
   * - revisions A, B and C
     - 0.086% (VDD), 0.066% (VSS)
   * - 140 MHz grade
     - 0.143% (VDD), 0.123% (VSS)
   * - compact derivative
     - 0.137% (VDD), 0.074% (VSS)
   * - low-power derivative
     - 0.074% (VDD), 0.085% (VSS)

TopMetal1 adds almost nothing, since the worst drop lies in the rails and
via stacks under the clock tree's leaf buffers.

Test
----

Hold scan_en and test_mode at 0 in functional operation. In shift mode
(both at 1) the eight chains run from scan_in to scan_out, each within one
clock domain. The scan outputs are held low while scan_en is 0.
