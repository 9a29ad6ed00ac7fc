place-1: the corridor between the line buffers
==============================================

In place-1 the two columns of line buffers stood 40 um apart, the least channel of the plan. The
four line buffers face the channel between their two rows, so their read data, write data and
addresses all start there, and reach the window unit in the centre either through the gap between
the columns or round the east end of the rows. The estimating global route found 109 gcell edges
over capacity, by 111 tracks in all. Its congestion report lists 57 gcells, all congested vertically,
and 55 of them lie in the gap between the columns, at x = 800 to 900 um and y = 800 to 1,100 um::

    violation type: Vertical congestion
        comment: capacity:4 usage:6 congestion:2
        bbox = (806.4000, 885.6000) - (813.6000, 892.8000) on Layer -

The gap between the columns is now 100 um and carries a placement blockage, so it serves as a
routing corridor from the channel south to the centre. The strip east of the first row still
measures about 470 um for the pixel pins.

.. list-table::
   :header-rows: 1

   * - run
     - gap between the columns
     - gcell edges over capacity
     - WNS (ns)
     - hold WNS (ns)
   * - place-1
     - 40 um
     - 109
     - 0.73
     - -0.54
   * - place-2
     - 100 um
     - 0
     - 0.84
     - -0.59
