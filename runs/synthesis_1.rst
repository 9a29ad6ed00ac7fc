synthesis-1: trial synthesis
============================

The first synthesis of the complete RTL, at the slow corner with the technology LEF for wires. The
RTL sets TEMPLATE_COUNT to 36. The same RTL was also synthesized at 16 and 32 to show what the
parameter moves.

.. list-table::
   :header-rows: 1

   * - TEMPLATE_COUNT
     - cells
     - buffers
     - cells without buffers
     - registers
     - cell area (um2)
     - worst slack (ns)
   * - 16
     - 16,903
     - 1,055
     - 15,848
     - 3,206
     - 293,715
     - -1.011
   * - 32
     - 21,530
     - 1,512
     - 20,018
     - 4,118
     - 382,600
     - -1.018
   * - 36
     - 22,818
     - 1,721
     - 21,097
     - 4,346
     - 404,796
     - -1.139

Lines from the summary at 36::

    standard cells 22818, of them buffers 1721, without buffers 21097, registers 4346
    cell area 404796 um2, without buffers 388681 um2, macros 15 of 1143582 um2
    worst slack -1.139 ns, total negative slack -23.424 ns, ideal clocks and no wires

One template costs about 290 cells, so 36 templates, the top of the allowed range, leave the design
near 23,000 cells, short of the planned 30,000. The cells and macros at 53% give a core of
2,162.4 x 1,353.2 um, close to the 2,130 x 1,330 um of the plan.

The worst slack comes from ideal clocks and no wires, before any repair. Synthesis names the latest
path as running from s_axi_aresetn through the test-mode reset bypass into the reset pins. That
path is bounded by one core period in the flow's constraints and held off by case analysis in the
functional mode. The placed design meets setup with margin (place-2).
