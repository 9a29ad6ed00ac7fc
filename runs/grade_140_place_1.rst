grade-place-1: first placement of the 140 MHz grade
====================================================

The first placed run of ``milksnake_140`` ran at commit 28f5429 with ``make grade-place``: revision A's
RTL synthesized against ``constraints/milksnake_140.sdc`` (core_clk 7.142 ns), then the same floorplan,
grid and placement stages as revision A. Clocks are ideal at this stage, and the clock pin of each
512-word SRAM carries the planned advance as a negative latency (0.35 ns for the 512x64, 0.15 ns for
the 512x32 and 512x16). Synthesis gave 22,884 cells (4,346 registers), placement 56% utilization, and
the placement's trial global route had no edge over capacity::

   worst slack max -0.01
   tns max -0.24
   congestion: no gcell edge over capacity

Worst path of each class
------------------------

From ``reports/place_path_classes.rpt`` (slow corner, estimated wires).

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ns)
     - failing endpoints
     - path
     - fix planned
   * - SRAM read, 512x64
     - +0.049
     - 0
     - u_tone_ram_2 A_DOUT[57] to tone_capture_q[185]
     - an early clock branch for the line buffers, sized from the read slack after the tree
   * - SRAM read, 512x32
     - -0.013
     - 32
     - u_tag_ram A_DOUT[31] to tag_capture_q[31]
     - the same branch; the 0.15 ns planned was short of the Liberty budget's 0.40 ns
   * - SRAM read, 512x16
     - +0.128
     - 0
     - lane 1 u_bank_01 A_DOUT[15] to node_q[31]
     - an early branch for each lane's banks, about 0.1 ns
   * - SRAM read, 64x64
     - +0.428
     - 0
     - lane 1 u_exposure_ram A_DOUT[46] to word_q[46]
     - none, the exposure tables stay on their leaves
   * - SRAM input, all classes
     - +2.72
     - 0
     - u_table_port.table_request to lane 0 u_bank_01 A_ADDR[3]
     - none, see the budget below
   * - axi_clk to core_clk
     - +2.179
     - 0
     - u_registers.threshold[2] to u_window.bit_q[14]
     - none
   * - core_clk to axi_clk
     - +3.225
     - 0
     - lane 0 read_select_q[0] to u_table_port.read_data[2]
     - none
   * - ports
     - +0.484
     - 0
     - pix_valid to u_stream.state_q[0]
     - none, the pixel registers stay beside their pins
   * - modulator loop
     - +1.077
     - 0
     - u_modulator.start_delay_q[9] to code_q[21]
     - none
   * - other
     - +0.439
     - 0
     - lane 1 coverage_weight_even_q[2] to u_interpolator.corrected[11]
     - none; placement and repair closed it, so no RTL change is needed

Only the SRAM reads bind. The logic that the plan expected to fail at 7.142 ns (template match to
exposure class, the interpolator, the transfers between the clocks) kept 0.44 ns or more once it was
synthesized and placed for the period, so the grade needs no RTL patch.

SRAM inputs
-----------

The input budget into a 512-word SRAM is 7.142 ns less its advance, 0.25 ns and the A_MEN or A_WEN
setup at the data slew at the pin. This run printed the setup without its sign, so the setup and slew
below come from the same report of grade-place-8 (commit 757c639), whose placement differs only by
the unbuffered read data. Setup is the Liberty's at the pin's slew; a negative setup lets data arrive
after the clock edge.

.. list-table::
   :header-rows: 1

   * - SRAM, pin
     - worst slack (ns)
     - setup (ns)
     - data slew (ns)
   * - 512x64 A_MEN
     - 4.099
     - 0.520
     - 0.073
   * - 512x64 A_WEN
     - 4.374
     - 0.490
     - 0.190
   * - 512x64 A_ADDR
     - 4.837
     - -0.400
     - 0.231
   * - 512x32 A_MEN
     - 3.945
     - 0.520
     - 0.083
   * - 512x32 A_WEN
     - 4.119
     - 0.560
     - 0.148
   * - 512x16 A_MEN
     - 2.880
     - 0.450
     - 0.139
   * - 512x16 A_WEN
     - 3.540
     - 0.610
     - 0.195
   * - 512x16 A_ADDR
     - 4.153
     - -0.460
     - 0.163

Every SRAM input keeps more than 2.8 ns beyond the planned advance, so the advance can grow well past
the plan before an input binds. The line-buffer enables pass through an OR gate before the pins, and
the curve-bank addresses through the table port's select, and both fit.
