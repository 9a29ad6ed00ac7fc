modulator-1: density around the modulator
=========================================

The placement keeps the density around the modulator below the average, to leave room for the
second revision's change to its loop. After the first global placement the flow takes the box
around the middle 80% of the modulator's cells, 30 um wider on each side, and puts a partial
placement blockage of 40% over it for the second global placement.

In this run the blockage stayed in the design to the end. The global placement spread the
modulator's cells as asked, but the legalizer took the partial blockage for a full one and moved
every cell out of the box, into the cells around it. The flow's log gave the box::

    modulator region 494.9 11.3 801.5 235.2 um at 40% density

and the estimating global route then found 243 gcell edges over capacity, by 370 tracks in all.

.. list-table::
   :header-rows: 1

   * - blockage
     - density in the box
     - core average
     - gcell edges over capacity
     - WNS (ns)
   * - kept to the end (modulator-1)
     - 0%
     - 29%
     - 243
     - 0.77
   * - removed after the second global placement (place-2)
     - 13%
     - 29%
     - 0
     - 0.84

The flow now removes the blockage once the second global placement has run, so the legalizer moves
cells only a little. The floorplan check compares the density over the modulator's own cells with
the core's average.
