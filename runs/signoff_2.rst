signoff-2: the whole sign-off passes on route-3
===============================================

The layout is route-3 (``signoff_1.rst``), unchanged. Between the two runs
only the testbench changed: its end-of-run wait, the reset overlap rule,
table words written whole before byte-strobed writes, and new runs for
the mutants that survived (commit 758c879). The run was started with
``--record`` on 8 jobs and took 19 minutes, of which the KLayout DRC with
the kit's extra rules took about 8::

   PASS  bench        16 of 16 items passed, 600 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  slack        39 of 39 items passed, 568 s
   PASS  clocks       16 of 16 items passed, 654 s
   PASS  lvs          13 of 13 items passed, 422 s
   PASS  drc          3 of 3 items passed, 1160 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS milksnake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - verdict
     - FAIL (bench, coverage, mutants, gatesim, record)
     - PASS
   * - bench runs passing
     - 13 of 16 items
     - 16 of 16
   * - gate-level runs passing
     - 18 of 24
     - 24 of 24
   * - lines, branches covered
     - not measured
     - 99.7%, 99.2%
   * - mutants caught (all, control)
     - not drawn
     - 28 of 30, 20 of 20
   * - setup, hold WNS (ns)
     - 0.959, 0.044
     - 0.959, 0.044

Two mutants survive. ``access_write`` of the AXI slave without its reset
changes nothing, since the slave writes it before every use. The axi_clk
toggle held constant makes every core edge look like an AXI edge, so a
table request or a counter clear acts on two core edges instead of one;
both actions are idempotent, so no port shows it. The tool proved neither
equivalent, and both stay listed here.

Not checked by this run: the project's own scripts, which ran on route-3
in ``signoff_1.rst``, and ``make signoff`` from a clean checkout.
