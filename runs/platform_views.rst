views-1: the views that sign-off reads
======================================

The flow first read the technology and cell LEF and the cell Liberty of the kit itself. The early
sign-off run on that placed DEF could not read it::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the technology LEF of the kit's flow platform, which names the TopVia1 rule viagen56
where the kit's names it viaTop1Array, so the grid's vias were unknown to it. The platform's cell
Liberty also differs from the kit's in over 7,000 lines. The flow, synthesis and the checks now take
the LEF and Liberty of the platform, and take an SRAM from the kit only where the platform lacks it
(512x32 and 512x16). The four SRAM masters are listed under ``[[macro]]`` in the sign-off
configuration, so that sign-off reads their views too.

.. list-table::
   :header-rows: 1

   * - views
     - early sign-off
   * - the kit's
     - ERROR in placement, sdc, constrained and exceptions
   * - the platform's, SRAMs from the kit where missing
     - SIGNOFF PARTIAL
