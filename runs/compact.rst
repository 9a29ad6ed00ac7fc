Compact derivative against revision A
=====================================

The compact derivative (``milksnake_compact``) is revision A's RTL at 118 MHz laid out anew in a die of
at most 2,400,000 um2 (``doc/plan.rst``, section "Compact derivative"; the floorplan trials are in
``compact_place_1.rst`` and ``compact_place_2.rst``).

signoff-16 is ``signoff run signoff/milksnake_compact.toml -j 8 --record`` at commit dd4b7bb on the layout
whose final DEF has md5 880ad5b32afbe7acd78c84c754d0f0e5::

   SIGNOFF PASS milksnake_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision A's figures are those of signoff-11 (``release_1_3.rst``), the recorded whole sign-off of the
same final DEF that release 1.3 rebuilt. Sign-off's figures are its own, from its own extraction; the
clock-tree rows come from ``make clock-tree-check`` (own check, nominal RC scaled to the corner), and the
spare rows from ``make spare-report`` on each final DEF.

.. image:: milksnake_compact_layout.png

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - compact derivative
     - change
     - run
   * - die
     - 2,182.56 x 1,375.92 um, 3,003,028 um2
     - 1,958.88 x 1,224.72 um, 2,399,080 um2
     - -20.1%
     - signoff-11, signoff-16
   * - core
     - 2,162.40 x 1,353.24 um, 2,926,246 um2
     - 1,938.72 x 1,202.04 um, 2,330,419 um2
     - -20.4%
     - signoff-11, signoff-16
   * - utilization at floorplan (own floorplan check)
     - 52.9%
     - 66.4% (aim 66.5%)
     - +13.5 points
     - check-floorplan, compact-check-floorplan
   * - utilization of the core, routed (sign-off: cells and macros)
     - 57.6%
     - 72.4%
     - +14.9 points
     - signoff-11, signoff-16
   * - routed standard-cell area
     - 540,980 um2 (29,970 cells)
     - 544,367 um2 (30,190 cells)
     - +0.6%
     - signoff-11, signoff-16
   * - signal wire length
     - 2,073,512 um (220,868 vias)
     - 2,137,555 um (224,550 vias)
     - +3.1%
     - signoff-11, signoff-16
   * - core clock insertion, slow corner (own check, latest pin)
     - 1.913 ns
     - 1.865 ns
     - -0.048 ns
     - clock-tree-check
   * - core_clk arrival at the registers, slow corner (sign-off)
     - 1.760 ns (axi_clk 1.805 ns)
     - 1.633 ns (axi_clk 1.683 ns)
     - -0.127 ns
     - signoff-11, signoff-16
   * - skew over registers and SRAM clock pins, slow corner (own check)
     - 0.324 ns
     - 0.441 ns
     - +0.117 ns (limit 0.6 ns)
     - clock-tree-check
   * - clock skew (sign-off, registers)
     - 0.125 ns
     - 0.267 ns
     - +0.142 ns
     - signoff-11, signoff-16
   * - clock-path slew, every tree pin, slow corner (own check)
     - 0.175 ns
     - 0.181 ns
     - +0.006 ns (limit 0.2 ns)
     - clock-tree-check
   * - SRAM read-data load, slow corner (own check)
     - 32.9 fF
     - 12.3 fF
     - -20.6 fF (limit 64 fF)
     - clock-tree-check
   * - worst setup slack, slow corner
     - +1.068 ns
     - +1.096 ns
     - +0.028 ns
     - signoff-11, signoff-16
   * - worst hold slack, fast corner
     - +0.076 ns
     - +0.058 ns
     - -0.018 ns
     - signoff-11, signoff-16
   * - power, workload run (test=workload, seed 1)
     - 24.09 mW (clock 4.94 mW)
     - 24.37 mW (clock 5.24 mW)
     - +1.2%
     - signoff-11, signoff-16
   * - static IR drop, VDD, fed at the TopVia2 crossings placed worst
     - 0.098% (1.18 mV)
     - 0.109% (1.31 mV)
     - +0.011 points (limit 3%)
     - signoff-11, signoff-16
   * - static IR drop, VSS
     - 0.087% (1.05 mV)
     - 0.078% (0.93 mV)
     - -0.009 points
     - signoff-11, signoff-16
   * - TopMetal1 straps, VDD and VSS
     - 22 and 22, 286 feed points each
     - 19 and 20, 228 and 240 feed points
     -
     - feed-points
   * - spare cells
     - 84, in two groups of 42
     - 108: the same two groups and 24 spread at eight points about 300 um apart
     - +24
     - spare-report
   * - spread of the spares: nearest inverter, mux or buffer to the counters, to the read path;
       largest gap between neighbouring spares from one group to the other
     - 535 um, 289 um; 831 um
     - 87 um, 37 um; 385 um
     -
     - spare-report

Reading the figures
-------------------

The die and core are 20% smaller and the cells fill 72% of the core where revision A's fill 58%. Timing
came out as revision A's: the macro read paths keep their capture registers at the pins, and setup at
the slow corner is 28 ps better.

Power did not fall as the plan expected, and the wire grew by 3%. The template registers and their
comparators lie by the window bit that each compares (``compact_place_2.rst``), so each template spreads
over about 1,100 um in the smaller die much as in the larger one, and the trees below the templates'
clock gates needed more buffers to keep the 0.2 ns slew: clock power rose by 0.30 mW, which is the
whole of the rise. The plan records power as a figure, not a target.

The IR drop stays far under the 3% limit on both rails. VDD rose with the current per strap (three fewer
straps), VSS fell where the rails are shorter.

The clock skew rose from 0.125 to 0.267 ns at sign-off and from 0.324 to 0.441 ns in the own check over
registers and SRAM clock pins, inside the 0.6 ns limit: the split tree nets add a buffer on the branches
that spread furthest.
