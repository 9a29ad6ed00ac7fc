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
