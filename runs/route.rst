route-1 and route-2: the first routed layouts
=============================================

route-1 took place-2 through the clock tree of clock-1, hold and setup repair at the slow and the
fast corner, global routing, antenna repair, detailed routing, fill and the GDS merge. The detailed
router ended with no violation and the antenna check with none. Sign-off's slack, electrical and
clock checks then took under a minute and a half and failed one item::

   FAIL  electrical   18 of 19 items passed, 43 s
           fail port_buffers: 91 ports meet logic with no buffer or pad between: pix_valid, pulse_code[0], ...
   PASS  slack        39 of 39 items passed, 44 s
   PASS  clocks       16 of 16 items passed, 85 s

The clock tree stage now puts a sg13g2_buf_2 on every port that switches (92 inputs and 75
outputs) before it lays the trunks. The own clock tree check also found that the extracted
parasitics could not be read back for the trunk nets, because each trunk buffer had the name of the
net that it drives::

   [WARNING STA-1652] milksnake.spef line 1216209, pin trunk_core_clk_4:33 not found.

The trunk buffers are now named ``trunk_buffer_*`` and their nets ``trunk_*``.

route-2 passed all three checks, but held only 2.6 ps of hold at the fast corner in the shift mode,
on a path from ``scan_in[5]`` into a template register of the AXI tree. The flow had repaired hold
to 0.1 ns on the estimates of the placement and of global routing, which read hold about 70 ps
better than extraction does. The routing stage therefore repairs hold once more on the extracted
routes. A margin of 0.05 ns on the flow's own extraction left sign-off's worst path at 2.6 ps,
because sign-off reads the fast corner with 12% less wire capacitance. A margin of 0.1 ns took it to
44 ps in route-3 (``signoff_1.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - port buffers
     - hold repair on the routes
     - setup WNS (ns)
     - hold WNS (ns)
     - sign-off slack, electrical, clocks
   * - route-1
     - none
     - none
     - 1.033
     - 0.040
     - FAIL electrical
   * - route-2
     - 167
     - none
     - 0.959
     - 0.003
     - PASS
   * - route-2, repaired to 0.05 ns
     - 167
     - 0.05 ns
     - 0.959
     - 0.003
     - PASS
   * - route-3
     - 167
     - 0.1 ns
     - 0.959
     - 0.044
     - PASS

Global routing
--------------

The global router runs on reduced capacity (0.35 on Metal2 and Metal3, 0.15 on Metal4, 0.1 on
Metal5) to leave the detailed router room. With 0.5 on Metal2, 0.4 on Metal3 and none above, 21
edges overflowed by 49 tracks. With the settings above, route-2 and route-3 still exceed the reduced
capacity on 18 gcell edges by one track each, all of them in the 10 um strip between the die edge
and the lane 0 exposure table (x from 0 to 7.2 um, y from 158 to 223 um)::

   comment: capacity:21 usage:22 congestion:1
   bbox = (0.0000, 158.4000) - (7.2000, 165.6000) on Layer -

No edge exceeds its real capacity, and the detailed router routed the strip without a violation.
The nets join cells below the lane 0 exposure table to lane 0's read-data registers, which the
placement puts in the channel between the two exposure tables, and the strip is their only short
way past the table. Raising the strip's capacity by a region adjustment drew more nets into it (68
edges over), and lowering it left 37 to 98 edges over. A channel west of the
exposure tables, or lane 0's capture registers placed below its table, would remove the overflow.
That is a change of the floorplan or placement and is not made yet.
