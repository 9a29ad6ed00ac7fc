scan-1: scan ports in the functional mode
=========================================

The scan inputs are functional ports of the RTL, but in the functional mode no flop takes them.
Both ways of constraining them with a delay failed the early sign-off run on the placed design.
Without an input delay::

    FAIL  constrained  18 of 19 items passed
            fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], ...

With a delay of 2 ns, which the limits give no budget for in that mode::

    FAIL  sdc          20 of 21 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

The functional mode now holds the scan inputs low by case analysis, as it holds scan_en and
test_mode, with the reason written above the line. The flow's constraints, with scan_en and
test_mode free, and the shift mode keep delays on the scan ports so that the chains are timed and
get hold repair.

.. list-table::
   :header-rows: 1

   * - scan inputs in the functional mode
     - early sign-off
   * - no delay
     - FAIL constrained
   * - 2 ns delay
     - FAIL sdc
   * - case analysis 0
     - SIGNOFF PARTIAL
