revision-b-1: trial of revision B's loop before the netlist freeze
===================================================================

Revision B clamps the carried residual when the justification changes, so
each pixel's justification must be known before its residual is added. A
reading of the plan estimated that this puts about 3.1 ns in series with
the loop, against the 2 ns that revision A keeps. This run measures it.

The patch ``eco/revision_b.patch`` adds MODULATION_CONTROL bit 1 (CLAMP)
in the register file and, in the modulator, a select of 32 in front of
each pixel's 6-bit add when CLAMP is set, the justification differs from
the previous pixel's and bit 5 of the residual is set. It was applied to a
copy of commit 64e7d7c and taken through ``make place`` with 4 threads, the
same flow and settings as place-2.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (place-2)
     - revision B trial
   * - synthesized cells
     - 22,818
     - 22,875
   * - worst setup slack into the modulator's loop registers
     - 2.01 ns
     - 1.49 ns
   * - worst setup slack, register to register
     - 1.04 ns
     - 1.10 ns

Worst loop path of the trial::

    u_core.u_modulator.start_delay_q[9]/Q   u_core.u_modulator.residual_q[4]/D   1.485

The loop is a 6-bit add per pixel, with the exposure value split one stage
earlier, so the clamp adds two small selects and two 2-bit comparisons to
the chain: about 0.5 ns, not 3.1 ns. Revision A's 2 ns reserve covers it
with about 1.5 ns to spare, so the reserve stays at 2 ns. The real change
is made as an ECO on the routed revision A, with at most 300 cells, and
its timing is measured there. This trial does not show how the ECO's
placement of the new cells will come out.
