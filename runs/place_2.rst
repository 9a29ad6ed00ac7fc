place-2: placement with timing repair
=====================================

This run takes the RTL of synthesis-1 through floorplan, scan swap, macro and pin placement, power
grid, global placement with scan stitching and spare cells, and detailed placement with timing
repair. It is the layout in ``milksnake_placed.png``.

Floorplan
---------

The core is 2,162.4 x 1,353.2 um (1.598:1), sized from 404,940 um2 of cells and 1,143,582 um2 of
macros at 52.9%. All 15 macros sit in the plan's regions with their pins facing their logic, 10 um
halos, at least 40 um between macros, 90 um between the two rows of line buffers and a 100 um
corridor between their columns (place-1). The scan chains hold 555, 555, 555 and 554 flops on
core_clk and 532, 532, 532 and 531 on axi_clk, and scan_en reaches its 4,426 pins through a buffer
tree. 42 spare cells lie beside the modulator and 42 beside the register file, and the density
around the modulator is 25% against 29% over the core.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - 0.84 ns, 0
   * - setup slack into the modulator's registers
     - 2.01 ns
   * - hold WNS, TNS (ideal clocks, not repaired)
     - -0.59 ns, -29.66 ns
   * - gcell edges over capacity
     - 0
   * - cell area, macros aside
     - 509,056 um2, 26% over synthesis

The worst setup paths are the reads of the line buffers into their capture registers, from 0.84 ns.
The worst paths that start at a register, for the RTL::

    start                                                        end                                                   slack
    u_core.u_lane_1.tone_weight_odd_q[2][0]/Q                   u_core.u_lane_1.u_interpolator.lerp_odd_q[18]/D       1.038
    u_core.u_lane_1.u_interpolator.coverage_weight_odd_q[1]/Q   u_core.u_lane_1.u_interpolator.corrected[8]/D         1.121
    u_core.u_lane_1.u_interpolator.coverage_weight_odd_q[1]/Q   u_core.u_lane_1.u_interpolator.corrected[11]/D        1.158
    u_core.u_lane_0.class_q[8][0]/Q                             u_core.u_lane_0.width_carry[6]/D                      1.216
    u_core.u_lane_1.class_q[8][0]/Q                             u_core.u_lane_1.width_carry[8]/D                      1.306

No path needs a change in the RTL for the clock. The modulator's loop keeps 2.01 ns, just over the
2 ns that the plan holds for the second revision, before the clock tree and routing take their
share. ``build/flow/reports/place_worst_paths.rpt`` and ``place_worst_logic_paths.rpt`` list the
worst 100 endpoints of each kind.

The electrical report lists 384 capacitance misses, all at SRAM read-data pins. The SRAM Liberty
gives those pins a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, a limit that
no wire meets. They need an entry with a reason among the specification's macro-pin limits before
the electrical check at sign-off.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the placed netlist with the RTL, scan_en at 0
     - equivalent
   * - early sign-off on the placed DEF
     - SIGNOFF PARTIAL, lock, sdc, constrained and exceptions passed
   * - sign-off structure, crossings and equivalence on the placed DEF
     - passed
   * - floorplan and scan check
     - 12 of 12 passed
   * - floorplan check on a pixel pin moved over a line buffer
     - failed, as it must

Run times
---------

On 8 threads of a machine that other jobs shared, the times varied by about two to one:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - synthesis
     - 3 to 5
   * - floorplan, scan swap, macros, pins and power grid
     - 1 to 3
   * - global placement with scan stitching
     - 4 to 13
   * - detailed placement with timing repair
     - 2 to 9
   * - equivalence
     - 8 to 10
   * - early sign-off
     - 20 to 30
   * - floorplan check, and its failing case
     - 6 and 7

The flow through placement with its checks takes under two minutes of the CI's twenty. Clock tree,
hold repair, routing and timing with extracted parasitics are not run yet, so the hold figures
above say little, and static IR drop, antennas and DRC are unchecked.
