compact-place-2: the floorplan taken for the compact derivative, and the trials before it
========================================================================================

compact-place-1 (``compact_place_1.rst``) met timing with room but left two things to mend: 11 gcell
edges over the reduced capacity at the south-east corner of the second row of line buffers, and the
0.2 ns clock-path slew on the trees below the templates' clock gates (22 axi_clk tree pins at the slow
corner, worst 0.287 ns). Each trial below changed one cause and was judged at placement or global route,
and the clock trials by ``make compact-clock-tree-check`` on the routed layout, which takes under two
minutes here. The trials ran in scratch build folders from the stage that they changed; the settings
that were not taken stay in the flow, off, so that each can be run again from the committed files.

Trials on the clock trees
-------------------------

Cause, read from the failing nets: each template's 55 registers lie beside the window bit that they are
compared with (bits 5 to 12 of every template around x 890 um, bits 13 to 20 around x 1,850 um), so one
clock gate's registers spread over about 1,100 um, while the placer leaves the gates by the register
file's write enables. The tree builder then drove such spreads from one sg13g2_buf_16 (645 um to its
farthest load), and some tree nets had to go round the second row of line buffers.

.. list-table::
   :header-rows: 1

   * - trial
     - result (slow corner, compact-clock-tree-check)
     - taken
   * - a buffer beside each gate that drives one buffer far away (gate_drive_distance 40 um)
     - 24 pins over, worst 0.346 ns; the far net moved below the buffer
     - yes, with the split below
   * - a bound of 250 um between tree cells
     - insertion 3.22 ns, over the 3.0 ns limit; 75 gcell edges over
     - no
   * - each gate moved to the middle of its registers
     - 34 pins over (0.360 ns), now on the axi_clk tree to the gates
     - no
   * - clock gate copies allowed to the tree builder
     - no copy was made; the layout did not change
     - no
   * - leaf clusters at most 150 um across; slew aim 0.12 ns at the clock pins
     - 13 and 20 pins over
     - no
   * - buffers on every clock wire over 400 or 300 um (the tree builder's own repair)
     - insertion 3.34 and 4.37 ns, skew 1.14 and 1.54 ns: it buffered the trunks too
     - no
   * - route the wide tree nets on the trunks' rule (twice width and spacing)
     - 36 pins over, 109 gcell edges over
     - no
   * - split the tree nets that the estimate after the tree reads over 0.15 ns
     - 6 pins over: the estimate draws a net straight across a macro
     - no
   * - split them on the global route's estimate, buffer halfway to the far loads or at the mouth of the
       way round the second row, up to five rounds (``flow/clock_split.tcl``, clock_net_slew 0.15 ns)
     - every corner and mode passed; at 0.13 and 0.14 ns more splits raised the core skew to 0.66 to
       0.73 ns
     - yes

Trials on the floorplan and placement
-------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - taken
   * - one column of the middle band for each template and its matcher slices
       (``flow/template_columns.tcl``)
     - estimate at placement from no gcell edge over capacity to 16,507; setup +1.02 to +0.69 ns. The
       layout tool closes a region to all other cells, so the band packed and the rest crowded out.
     - no
   * - a region for all template registers: the middle band, or the band and the lower east strip
       (``flow/template_region.tcl``)
     - global route 98,804 and 99,932 edges over; every region is closed to the other cells
     - no
   * - the same, everything below the second row plus the east strip
     - placement stopped: 306% utilization left for the other cells (GPL-0301)
     - no
   * - density held at 30% in a 360 x 280 um box on the corner (corner_relief)
     - first route 14 edges over, 4 after the later passes; setup +1.056 ns
     - no
   * - curve channel 90 um, and also the line buffers' register channel 80 um, to make the band taller
     - 14 and 2 tracks over after the later passes, 1 and 2 clock pins over
     - no
   * - more rounds for the router (100 in place of 50)
     - the same overflow as without
     - no
   * - the east column of line buffers against the core's east edge, so that the 370 um strip of cells
       between the columns joins the register channel to the band in the middle (line_buffer_east)
     - first route 1 edge over, in the channel beside the exposure tables that both clock trunks take
       north; 10% less global-route demand (305,932 against 339,941); setup +1.137 ns at global route
     - yes
   * - with it, the lanes 40 um apart, so that the channel beside the exposure tables gets 67 um
       (lane_channel)
     - first route no edge over; setup +1.108 ns; the clock-tree check passed
     - yes

The taken floorplan
-------------------

``make compact-gds`` with ``flow/compact.tcl`` as committed at dd4b7bb. The final DEF's md5 is
880ad5b32afbe7acd78c84c754d0f0e5.

.. image:: milksnake_compact_placed.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells and macros over the core (floorplan log)
     - 404,940 + 1,143,582 um2 over 2,330,400 um2, 66.4%
   * - setup and hold at placement, ideal clocks
     - +1.01 ns, -0.44 ns (mended after the tree)
   * - clock trunks (tree stage log)
     - core_clk 5 buffers to the tap at (844.8, 594.9) um, 2,234 sinks; axi_clk 5 buffers to (997.5,
       611.4) um, 219 sinks
   * - global route
     - no gcell edge over the reduced capacity in the first route nor in the route afresh after the
       splits and the hold repair; setup +1.111 ns, hold +0.169 ns (slow) and +0.028 ns (fast)
   * - tree nets split
     - 4 in the first round, then the same 2 in each of the other four rounds, which the extraction
       then read under the limit
   * - detailed routing
     - no violation
   * - after routing (flow's extraction)
     - setup +1.100 ns, hold +0.101 ns (fast corner)
   * - clock trees (compact-clock-tree-check, slow corner)
     - insertion 1.865 ns, skew 0.441 ns, every tree pin under 0.2 ns at every corner and mode

Regions against the placer's density of 0.60 (``reports/floorplan_record.txt``, on ``7_place.def``):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells (um2)
     - density
     - registers
   * - line buffers' register channel
     - 139,792
     - 68,376
     - 0.489
     - 621: line buffer 491, window 109
   * - strip between the line-buffer columns
     - 134,545
     - 72,950
     - 0.542
     - 624: templates 311, window 274
   * - middle band east of the tag buffer
     - 334,844
     - 190,463
     - 0.569
     - 1,610: templates 1,316, AXI slave 74, lane 1 109
   * - window region, above the exposure tables
     - 113,890
     - 60,516
     - 0.531
     - 609: templates 345, line buffer 60, stream 46
   * - modulator strip
     - 120,369
     - 56,259
     - 0.467
     - 404: lane 0 285, modulator 78
   * - between the exposure tables
     - 30,409
     - 14,519
     - 0.477
     - 136
   * - channel beside the exposure tables
     - 4,819
     - 2,925
     - 0.607
     - 20 (counters, table port); it holds the trunks' buffers
   * - lane 0 and lane 1 channels
     - 40,770 each
     - 19,886 and 20,094
     - 0.488 and 0.493
     - 212 and 91

Every region but the 4,819 um2 channel beside the exposure tables lies at or under 0.60.

Nets across the cuts, from the route afresh:

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - template nets
     - crossings over reduced tracks
   * - bottom of row 2, in the strip between the columns (370 um)
     - 464
     - 62
     - 486 of 1,154 (42%)
   * - top of the upper bank row, window region
     - 706
     - 72
     - 737 of 2,721 (27%)
   * - top of the upper bank row, channels between the banks and the lanes
     - 50, 29 and 72
     - 1, 0 and 0
     - 40%, 23% and 58%
   * - middle band at the tag buffer's east edge
     - 43
     - 1
     - 50 of 884 (6%)
   * - middle band at LB0's east edge
     - 393
     - 44
     - 405 of 884 (46%)
   * - middle band at LB1's west edge
     - 523
     - 29
     - 531 of 884 (60%)
   * - LB1's west edge, the whole height
     - 849
     - 32
     - 868 of 3,761 (23%)

No cut carries more than 72 template nets, against the 1,980 of the design review's finding K1.

.. image:: milksnake_compact_congestion.png
