route-3: the first whole sign-off
=================================

route-3 is route-2 with hold repaired to 0.1 ns on the extracted routes (``route.rst``). It is the
layout in ``milksnake_layout.png``. One whole sign-off run on 8 jobs took 20 minutes 54 seconds, of
which the KLayout DRC took about 10 minutes. Every check of the layout passed. Every check that
failed runs the testbench, apart from the record of figures::

   PASS  lvs          13 of 13 items passed, 406 s
   PASS  routing      6 of 6 items passed, 457 s
   PASS  slack        39 of 39 items passed, 594 s
   PASS  clocks       16 of 16 items passed, 639 s
   PASS  drc          3 of 3 items passed, 1250 s
   SIGNOFF FAIL milksnake (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
   * - die, core
     - 2,182.56 x 1,375.92 um, 2,162.4 x 1,353.2 um
   * - standard-cell area without fill, macros aside
     - 546,546 um2 (509,056 in place-2)
   * - utilization with the macros
     - 57.8%
   * - placed cells, fill aside
     - 30,230
   * - clock buffers
     - 13 on the trunks, 1,022 in the branches
   * - signal wire
     - 2,076 mm, none on TopMetal1 or TopMetal2
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - global routing over the reduced capacity
     - 18 gcell edges by one track, none over the real capacity
   * - power at the typical corner, workload run
     - 26.3 mW, of it 7.0 mW in the clock trees
   * - static drop
     - 0.05%, with both supplies fed over all 26 TopMetal1 pins

Timing
------

Sign-off extracts the routes itself and reads the slow corner with 12% more and the fast corner
with 12% less wire capacitance than nominal.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - 0.959
     - 0.251
   * - func, typical
     - 2.840
     - 0.154
   * - func, fast
     - 3.388
     - 0.071
   * - shift, slow
     - 26.648
     - 0.251
   * - shift, fast
     - 28.513
     - 0.044

TNS is 0 at every corner and mode. The worst setup path runs from a template match bit to the
exposure class of lane 0 (0.959 ns), and the line-buffer reads into their capture registers follow
from 1.049 ns. The modulator loop keeps 2.13 ns by the flow's own extraction, over the 2 ns that the
specification reserves for the second revision.

Clock trees
-----------

Sign-off gives a latency of 1.857 ns (axi_clk) and 1.757 ns (core_clk) at the slow corner, a skew
of 0.157 ns, 61 ps between the port registers and the mean, and a clock-pin slew of 53 ps. The own
check (``make clock-tree-check``) measures the core tree at its 2,219 registers and 15 SRAM clock
pins, late arrivals with the 5% derate, on the router's nominal extraction. Both modes gave the same
figures:

======  ===============  ===========
corner  insertion (ns)   skew (ns)
======  ===============  ===========
slow    1.876            0.331
typ     1.248            0.234
fast    0.899            0.179
======  ===============  ===========

The constraints set no slew limit on clock paths, so the check reads no slew. With the limits of
``tests/cases/clock_tree_tight_limits.tcl`` (1.0 and 0.1 ns) it failed, as it must.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - on route-3
     - on its bad input
   * - clock tree, every corner and mode
     - passed
     - failed on limits of 1.0 and 0.1 ns
   * - scan shift through the eight chains
     - 555, 555, 555, 554, 532, 532, 532 and 531 flops
     - failed on chain 4 with one scan input tied low
   * - control outputs after reset, four states
     - all known for 32 cycles
     - failed with the AXI slave's resets tied high
   * - TopMetal2 and TM2.bR in the GDS
     - no shape
     - failed on two 6 um straps 3 um apart
   * - floorplan and scan
     - 12 of 12 passed
     - failed on a pixel pin over a macro

Run times
---------

On 8 threads of a machine that other jobs shared:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - synthesis through placement
     - 15 to 25
   * - clock tree with hold and setup repair
     - 17 to 45
   * - global routing, antenna repair
     - 2 to 4
   * - detailed routing with hold repair on the routes
     - 9 to 16
   * - fill and final views, GDS merge
     - 10 to 15
   * - every stage from an empty folder through the GDS
     - 52 to 83
   * - sign-off of slack, electrical and clocks
     - 75 to 86
   * - whole sign-off
     - 1,254
   * - own checks with their bad inputs
     - 198, of them 87 for the clock tree check

Open items
----------

The whole run read the testbench as it stood before its commit. Its runs test=stalls,
test=counters and test=reset_length failed on the RTL, and with them the same runs in gate
simulation, coverage and mutants. Once the testbench was committed, the bench and gate simulation
ran again on route-3 (4 minutes): every bench run passed, and test=axi still failed on both netlists,
because it reads back a curve node that it never wrote and expects 0, where gate simulation starts
the SRAMs from random contents and all ones::

   BENCH FAIL cycle 4339: read of 3538 returned 00008966, expected 00000000

``runs/signoff.csv`` has no row yet, so the record check fails. Both stand in ``signoff/pending``.
Coverage and mutants were not run again. ``make signoff`` was not run as a whole, because its
sign-off run is this one. Its parts ran one by one, and a rebuild from an empty folder through the
GDS took 52 seconds and wrote the same DEF. The static drop is fed over every block pin, so it says
little until the chip's feed points are known.
