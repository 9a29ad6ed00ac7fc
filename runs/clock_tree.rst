clock-1: the planned trunks and the clock gates
===============================================

Both clock pins sit at the south-west corner. The clock tree stage first lays a trunk for each clock
by script: sg13g2_buf_16 cells every 450 um at most, on a rule of twice the width and twice the
spacing, east along the modulator strip, north in the channel between the exposure tables and the
curve banks of lane 0, and east again to the middle of the clock's registers. The last trunk buffer
drives a tap, and the tree builder grows the branches from the two taps.

================  ==========  ========================  ========================
clock             buffers     tap (um)                  sinks at the tap
================  ==========  ========================  ========================
core_clk          5, then 2   (881.8, 602.6)            2,234
axi_clk           6           (1571.0, 707.0)           219, of them 72 gates
================  ==========  ========================  ========================

In the first try the builder grew the branches from the taps and below the 72 clock gates of the
template registers in one pass. Branches that it grows from a named net are balanced only against
what stands below that net, so the gates were driven from the leaf level and their registers came
late::

   1.21         network latency u_axi_slave.word_address[0]$_DFFE_PP0P_/CLK
           2.34 network latency u_registers.g_template[7].pattern[13]$_DFF_PP0_/CLK

The stage now grows the branches below the gates first and the branches from the taps in a second
pass, which sees the delay behind each gate and drives the gates early. The builder gives each gate
one buffer to drive, so no gate drives more than one load. The core tree then came about 0.19 ns
ahead of the AXI tree, so the stage adds trunk buffers ahead of the earlier tap, one at a time, for
as long as each brings the mean register arrivals closer::

   balance: mean arrivals at the slow corner 0.191 ns apart
   balance: a buffer ahead of the core_clk tap, 0.096 ns apart
   balance: a buffer ahead of the core_clk tap, 0.002 ns apart

The latencies below come from the placement's wire estimates at the slow corner, with the early and
the late derate, so each span includes 10% of the latency on top of the skew itself. The trials
repaired hold to a margin of 0.05 ns, clock-1 to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk latency (ns)
     - axi_clk latency (ns)
     - setup WNS (ns)
     - hold WNS, fast (ns)
   * - the builder alone from the pins
     - 1.22 to 1.61
     - 1.45 to 1.66
     - 0.99
     - not repaired
   * - trunks, one pass
     - 1.30 to 1.72
     - 1.21 to 2.34
     - 1.03
     - 0.052
   * - trunks, gates first
     - 1.28 to 1.71
     - 1.62 to 1.94
     - 1.00
     - 0.044
   * - trunks, gates first, balanced (clock-1)
     - 1.46 to 1.91
     - 1.62 to 1.94
     - 1.00
     - 0.094

The builder alone also met the limits, with its own trunk of buf_16 and buf_8 cells along the
diagonal, but without the wide rule and without a common insertion for the two clocks. Sign-off
measured the routed trees of route-3 (``signoff_1.rst``).
