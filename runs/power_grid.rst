grid-1: Metal5 straps over the cells
====================================

This run tried a grid of Metal1 follow-pin rails, Metal5 east-west straps (2.0 um wide, 151.2 um
pitch, each strap centred on a rail of its own net) and TopMetal1 north-south straps, with the rails
joined to TopMetal1. The grid generator stopped::

    [WARNING PDN-0178] Remaining channel (10.0800, 37.5800) - (959.5200, 56.9200) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (10.0800, 491.1800) - (959.5200, 510.5200) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each of the 33 channels is a band about 19 um high around a pair of Metal5 straps. Metal5 runs
east-west like the rails, so a strap cannot take a via from the rails below it, and it blocks the
via stacks that the rails under and beside it need to reach TopMetal1. Narrowing the straps to
0.44 um did not remove a single channel.

The grid keeps Metal5 for the SRAMs, where the straps cross their north-south Metal4 supply bars,
and drops it over the cells, whose rails drop straight onto TopMetal1. The SRAM grid puts a VDD
strap every 40 um, so one lies in the 38.8 um VDD! band of every SRAM in either orientation and the
others cross VDDARRAY!.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - rails, Metal5 and TopMetal1 over the cells
     - PDN-0179, 33 channels
   * - rails and TopMetal1 over the cells, Metal5 over the SRAMs
     - built, every shape of VDD and VSS connected after placement (place-2)

Static IR drop is not judged until the routed layout.

ir-1 to ir-4: the drop fed at the chip's crossings
===================================================

Until release 1.2 sign-off fed each rail over its 22 TopMetal1 pin shapes, which is the same as a
TopMetal2 strap over every point of every strap. The integration notes ask the chip for a TopMetal2
strap of each net at least every 100 um, with a TopVia2 at each crossing, and leave the straps' place
free. The worst place gives each strap end the longest overhang, which is one pitch, so
``scripts/feed_points.tcl`` feeds every strap 100 um in from each end and at 12 even steps of 96.1 um
between: 13 points on each of the 22 straps of each net, 286 per net. Each configuration includes its
own file in ``signoff/feed/``, written from its final DEF, and ``make feed-points-check`` fails when
the committed file differs from the one that the layout gives.

The four runs are ``signoff run signoff/NAME.toml --only ir`` on the released layouts (A, B, C and the
grade, whose straps lie at the same places), at the commit that added the feed points (f67b882)::

   ir-1 milksnake        drop/VDD 0.0985 %, 1.18 mV at clkbuf_leaf_50_trunk_core_clk_4 (1619.11, 302.122)
                         drop/VSS 0.087333 %, 1.05 mV at clkbuf_4_9__f_trunk_core_clk_4 (1068.72, 1107.15)
                         note: VDD at the 286 points of power.sources; VSS at the 286 points of power.sources
   ir-4 milksnake_140    drop/VDD 0.13708 %, 1.64 mV at _29186_ (779.555, 1096.64)
                         drop/VSS 0.11708 %, 1.41 mV at u_core.u_line_buffer.u_tone_ram_2.u_macro_clock_spoke (762.48, 1092.81)

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - VDD, whole straps (release-4)
     - VDD, crossings
     - VSS, whole straps (release-4)
     - VSS, crossings
   * - revision A
     - ir-1
     - 0.0985%
     - 0.0985%
     - 0.0865%
     - 0.0873%
   * - revision B
     - ir-2
     - 0.0987%
     - 0.0987%
     - 0.0865%
     - 0.0873%
   * - revision C
     - ir-3
     - 0.0987%
     - 0.0987%
     - 0.0865%
     - 0.0873%
   * - 140 MHz grade
     - ir-4
     - 0.1364%
     - 0.1371%
     - 0.1163%
     - 0.1171%

The worst cells stay the same leaf buffers on revisions A to C, and move by a few micrometres on the
grade. The drop along TopMetal1 is a small part of the total, which lies in the Metal1 rails and the via
stacks that drop them onto TopMetal1, so no grid change was needed and no DEF changed. The whole
sign-off runs with ``--record`` give the same figures (``runs/release_1_3.rst``).
