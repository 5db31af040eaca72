ECO stage on a routed database
==============================

Neither kit left a violation after detailed routing, so the ECO stage passed
both databases on unchanged. To see that its repair round works, we ran it
once on its own on the routed ASAP7 database with 30 ps more setup uncertainty
on ``clk_adc`` (55 ps in place of 25), which leaves the block short of setup
after extraction. This was a trial outside the flow, and its database was
thrown away.

The round repairs on the extracted wires inside an incremental global route,
legalizes the new cells, routes the touched nets again and extracts once
more. One round was enough, and the router cleared its last three markers
in its second pass.

.. list-table::
   :header-rows: 1

   * - item
     - routed
     - after one round
   * - setup, slow corner
     - -2.6 ps
     - +5.1 ps
   * - hold, fast corner
     - +8.9 ps
     - +8.9 ps
   * - router violations
     - 0
     - 0

The round took 14 seconds at 2 cores. Not tried: a round that would need
more than the two that the stage allows, or one on IHP.
