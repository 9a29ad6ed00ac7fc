compact-place-1: first placed run of the compact derivative
==========================================================

The first placed run of ``milksnake_compact`` is ``make compact-place`` and ``make compact-global-route``
with ``flow/compact.tcl`` as committed at 937b3d7: revision A's RTL and constraints, revision A's stage
scripts and settings, and a fixed core of 4,039 sites by 318 rows. The macro script places the macros
by query against the smaller core, so the arrangement is revision A's with the slack taken out
(``doc/plan.rst``, section "Compact derivative"). The figures below were read again from a rebuild of
that state in ``build/ctrial1`` (the flow scripts changed since only in code that its settings leave
off); the global route gave the same overflow, 11 gcell edges, as the first run.

.. image:: compact_place_1.png

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1,958.88 x 1,224.72 um, 2,399,080 um2 (limit 2,400,000 um2)
   * - core
     - 1,938.72 x 1,202.04 um, 2,330,400 um2, 1.613:1
   * - synthesized cells and macros over the core (floorplan log)
     - 404,940 + 1,143,582 um2, 66.4%
   * - placed design area (placement log, cells and macros)
     - 1,654,808 um2, 71%
   * - standard-cell rows left after halos and closed channels
     - 929,969 um2, of which the placed cells take 511,225 um2 (0.550)

Congestion
----------

``reports/floorplan_record.txt`` of ``make compact-floorplan-record``; the picture colours each gcell by
its fuller edge, wires across the edge over its reduced capacity, blue under 50% and red at 100%.

.. image:: compact_place_1_congestion.png

The global route (adjustments 0.35, 0.35, 0.15 and 0.1 on Metal2 to Metal5) left 11 gcell edges over
the reduced capacity, each by one track: Max H 1, Max V 2. Ten lie at the south-east corner of LB3,
x 1,641 to 1,706 um, y 662 to 741 um, where the east strip meets the middle band (the router's tightest
area, 111% of what detailed routing can fill), and one at the west end of the row between the two
exposure tables (x 28.8, y 281 um), beside the 20 um channel along the west edge.

Region density against the budget (K2)
--------------------------------------

Measured on ``7_place.def``, against the placer's density of 0.60.

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells (um2)
     - density
     - registers
   * - north register channel
     - 113,556
     - 60,839
     - 0.536
     - 578: line buffer 494, templates 80
   * - east strip
     - 124,170
     - 71,021
     - 0.572
     - 631: templates 583, AXI slave 3
   * - middle band east of the tag buffer
     - 333,679
     - 196,405
     - 0.589
     - 1,669: templates 1,317, window 181, AXI slave 72
   * - window region (above the exposure tables)
     - 112,126
     - 62,007
     - 0.553
     - 613: window 272, lane 1 109, counters 52
   * - modulator strip
     - 118,557
     - 56,099
     - 0.473
     - 407: lane 0 226, modulator 63
   * - between the exposure tables
     - 30,409
     - 12,409
     - 0.408
     - 99
   * - gap between EXP and lane 0
     - 3,790
     - 2,486
     - 0.656
     - 23, over the target; it holds the clock trunks
   * - lane 0 and lane 1 channels
     - 40,770 each
     - 21,341 and 22,156
     - 0.523 and 0.543
     - 146 and 127
   * - gap between the lanes
     - 4,229
     - 1,863
     - 0.441
     - 19

Every region but the 3,790 um2 gap beside the trunk channel lies at or under 0.60. The placer did not
keep to the plan's assignment: 583 template registers sit in the east strip and 80 in the line
buffers' register channel, the AXI slave and register file sit in the middle band, and the window unit
is split between the window region and the band.

Nets across the channels and cuts (K1)
--------------------------------------

Nets whose global-route guides cross the line, against the tracks at reduced capacity (Metal2 and
Metal4 across a horizontal line, Metal3 and Metal5 across a vertical one). Template nets are those on
the Q pins of the 1,980 template registers and their repair buffers.

.. list-table::
   :header-rows: 1

   * - cut
     - segment
     - nets
     - template nets
     - crossings over reduced tracks
   * - bottom of row 2 (north band to middle band)
     - corridor, 100 um
     - 130
     - 0
     - 130 of 312 (42%)
   * -
     - east strip, 270 um
     - 477
     - 45
     - 481 of 842 (57%)
   * - top of the upper bank row (middle band to south band)
     - window region
     - 520
     - 1
     - 543 of 2,681 (20%)
   * -
     - gap between the lanes
     - 38
     - 1
     - 38 of 166 (23%)
   * - middle band, east edge of the tag buffer
     - 240 um of the band
     - 56
     - 0
     - 59 of 884 (7%)
   * - middle band, east edge of LB0
     -
     - 354
     - 65
     - 368 of 884 (42%)
   * - middle band, east edge of LB1 (west edge of the east strip)
     -
     - 540
     - 37
     - 547 of 884 (62%)

No cut carries the 1,980 template bits of the design review's finding K1: at most 65 template nets
cross any cut. The template registers do not sit at the east edge; each lies beside the window bit
that it is compared with (the registers of bits 5 to 12 of every template around x 890 um, of bits 13
to 20 around x 1,850 um), so every template spreads over about 1,100 um of the band and the east strip.

Worst paths by class
--------------------

``reports/place_path_classes.rpt``, slow corner, estimated wires, ideal clocks.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ns)
     - path
     - fix planned
   * - SRAM read, 512x64
     - +1.015
     - u_tone_ram_2 A_DOUT[11] to tone_capture_q[139]
     - none; the capture registers stay at the pins
   * - SRAM read, 512x32, 512x16, 64x64
     - +1.167, +1.280, +1.417
     - tag, lane 0 bank 10, lane 1 exposure table
     - none
   * - SRAM input, all
     - +3.97
     - u_table_port.table_request to lane 0 exposure table A_ADDR[3]
     - none
   * - axi_clk to core_clk
     - +2.813
     - u_registers.threshold[2] to u_window.bit_q[18]
     - none
   * - core_clk to axi_clk
     - +4.240
     - lane 0 read_select_q[1] to u_table_port.read_data[8]
     - none
   * - ports
     - +1.279
     - test_mode to a table_port reset pin
     - none
   * - modulator loop
     - +2.184
     - start_delay_q[9] to code_q[16]
     - none
   * - other
     - +1.115
     - lane 1 class_q[8][1] to width_carry[8]
     - none

No setup endpoint failed (worst +1.02 ns, tns 0); hold (-0.52 ns before the tree) is repaired after
it. The run went on to a routed layout with no router violation, so timing is not what the floorplan
has to mend. What it has to mend:

- the 11 gcell edges over reduced capacity at the south-east corner of LB3 and beside the west channel;
- the clock trees below the templates' clock gates. ``make compact-clock-tree-check`` on the routed
  layout failed the 0.2 ns clock-path slew at 22 axi_clk tree pins at the slow corner (worst 0.287 ns,
  on a sg13g2_buf_16 net whose loads spread 1,089 um wide and 420 um high), because every template's
  registers spread over the band while its gates sit by the register file's write enables, and tree nets
  run round the second row of line buffers. Insertion (2.22 ns) and skew (0.34 ns) were in their limits.
