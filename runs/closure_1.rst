closure-1: full TopMetal1 straps and no global-routing overflow
================================================================

The routed base of signoff-2 had eight TopMetal1 supply shapes that were not regular straps: two
VSS pieces 1.64 um wide at x = 1,230.74 um, beside 6 um pieces of VDD, in the channel between lane 0's
curve banks, and four more 6 um pieces in lane 1's channel. The chip's TopVia2 cannot land on the
narrow ones. Global routing also left 18 gcell edges over the reduced capacity in the strip west of
lane 0's exposure table.

Cause
-----

The channels between macros side by side are closed to cells, but cut_rows only cuts the rows under
a macro and its halo, so 20 um row pieces stayed in each channel. Their rails had no regular strap
of both nets across them, and the grid generator gave them straps of their own, squeezed in beside
the regular ones (down to the layer's minimum width where a regular VSS strap was 4.7 um away).
Removing the TopMetal1-to-Metal5 connection of the SRAM grids left these straps in place, which
showed that the core grid made them.

The overflow came from the exposure tables standing flush with the west core edge. Nets from below
lane 0's table to its registers between the tables had only the 10 um core margin to pass.

Fix
---

- The exposure tables stand 20 um off the west edge (``exposure_edge_channel``). That channel is
  closed to cells like the others.
- Every row piece inside a closed channel, or beside its halos, is removed after cut_rows (379
  pieces).
- With the channel in place, one vertical edge remained over by one track, under the VDD strap at
  x = 749 um above line buffer LB2. Each rail joined a strap through a via stack as wide as the strap
  (14 cuts), which leaves the vertical layers almost no track under it. The stacks are now four cuts
  wide (``rail_via_columns``).

Results
-------

The flow ran from synthesis to GDS at commit of this record (52 s and 46 s on 8 threads). Sign-off
was run with ``--only slack,electrical,clocks,sdc,grid,ir`` on the second layout::

   PASS  electrical   19 of 19 items passed, 49 s
   PASS  slack        39 of 39 items passed, 49 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  clocks       16 of 16 items passed, 96 s
   PASS  sdc          21 of 21 items passed, 97 s
   PASS  ir           2 of 2 items passed, 276 s
           note: static, with ideal supplies: VDD over its 22 pin shapes on TopMetal1; VSS over its 22 pin shapes on TopMetal1

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - channel and rows
     - and 4-cut via stacks
   * - TopMetal1 shapes
     - 52, 2 of them 1.64 um wide
     - 44, all 6 um and full height
     - 44, all 6 um and full height
   * - gcell edges over reduced capacity
     - 18
     - 1
     - 0
   * - detailed-routing violations
     - 0
     - 0
     - 0
   * - setup, func slow (ns)
     - 0.959
     - 1.069 (flow)
     - 1.068
   * - hold, fast (ns)
     - 0.044
     - 0.101 (flow)
     - 0.076
   * - modulator loop, slow (ns, flow)
     - 2.13
     - 2.091
     - 2.078
   * - static IR drop (%)
     - 0.05
     - not run
     - 0.099
   * - clock-pin slew, typical (ps)
     - 53
     - not run
     - 99.6

The SDC now also sets a 0.2 ns clock-path transition limit, and sign-off's electrical check passed it
at both corners. The IR drop doubled with the narrower via stacks and stays far under the 3% limit.
The clock-pin slew figure is sign-off's at the typical corner. It is higher than the 53 ps that
signoff-1 reported for a tree of the same design, and the own clock tree check now reads every
clock pin at every corner.

The floorplan check passed all 12 items, with 24% density around the modulator against 28% on
average. Power, DRC, LVS and the bench were not run on this layout; the whole run follows.
