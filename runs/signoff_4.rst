signoff-4: revision A after closure-1, whole run, SIGNOFF PASS
==============================================================

The whole sign-off ran on the layout of closure-1 (flow commit 1db4cab, own checks of 93b1376), with
the testbench of commit 89b11a0, as ``signoff run signoff/milksnake.toml -j 6 --record``. A first
whole run on the same layout passed every check but record, because the power figure had moved from
26.287 to 24.086 mW, more than 2%. This run wrote the new figures to ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 540 s
   PASS  power        4 of 4 items passed, 613 s
   PASS  lvs          13 of 13 items passed, 699 s
   PASS  electrical   19 of 19 items passed, 832 s
   PASS  slack        39 of 39 items passed, 833 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  gatesim      24 of 24 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1181 s
           note: survivor 8 (all): rtl/milksnake_axi_slave.sv:55: u_axi_slave.access_write is never reset
           note: survivor 11 (all): rtl/milksnake_phase.sv:19: '!axi_toggle' inverted, in the logic of u_phase.axi_toggle
   PASS  drc          3 of 3 items passed, 1365 s
   SIGNOFF PASS milksnake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-4
   * - setup slack, func slow (ns)
     - 0.959
     - 1.068
   * - hold slack, fast (ns)
     - 0.044
     - 0.076
   * - core clock latency, slow (ns)
     - 1.757
     - 1.760
   * - clock skew (ns)
     - 0.157
     - 0.125
   * - clock-pin slew, typical (ps)
     - 53
     - 99.6
   * - static IR drop (%)
     - 0.05
     - 0.099
   * - power (mW)
     - 26.287
     - 24.086
   * - cell area without fill (um2)
     - 546,546
     - 540,980
   * - placed cells
     - 30,230
     - 29,970
   * - coverage, lines and branches (%)
     - 99.7, 99.2
     - 99.7, 99.2
   * - mutants caught, all and control (%)
     - 93.3, 100
     - 93.3, 100

The power fell with the slightly smaller cell area and wire length of the new placement. The
electrical check now covers the A_DOUT pins of the kit-view SRAMs (512x16 and 512x32) with their own
0.064 pF limit, and lists only the 384 pins of the platform-view SRAMs.
