First synthesis and placement
=============================

The full RTL went through synthesis on both kits at 47 taps in half-band 2,
and again at 39 and 59 taps with the parameter overridden in our own scripts
only, to see how far the tap count moves the size. The 47-tap netlists then
went through the floorplan, the power grid, the scan swap and placement.

.. list-table:: Cells after synthesis (buffers and ties included)
   :header-rows: 1

   * - HB2_TAPS
     - ASAP7
     - registers
     - IHP SG13G2
     - registers
   * - 39
     - 18,100
     - 5,142
     - 27,804
     - 5,142
   * - 47
     - 19,156
     - 5,406
     - 29,507
     - 5,406
   * - 59
     - 20,290
     - 5,853
     - 31,948
     - 5,853

Twenty taps more cost only about 2,000 cells, because the half-bands share
their symmetric pre-adds and skip the zero taps. On IHP 47 taps land nearest
the planned 30,000. On ASAP7 no length comes near the planned 46,000, because
synthesis maps the carry-save trees onto full-adder and majority cells, so the
plan's figure is corrected to about 19,000 (see the implementation notes,
section Size). We kept 47 taps.

Placement, slow corner, ideal clocks, 5% derates and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - kit
     - core
     - utilization, placed
     - WNS
     - target
   * - ASAP7
     - 173.5 x 35.1 um
     - 59.2%
     - -3.8 ps
     - -42 ps
   * - IHP SG13G2
     - 2,221.4 x 446.0 um
     - 59.6%
     - -238 ps
     - -278 ps

The ASAP7 path is the coupling accumulator's upper half, a ripple chain of
about 16 full-adder and majority cells (686 ps of logic, 23 ps of wire), which
synthesis chose because its own estimate just met the clock. The IHP path runs
from the ``clk_adc`` reset synchronizer through the reset buffer tree to the
gate in front of ``ddc_valid``, and record 01 follows it up.

The equivalence check proved both synthesized netlists equal to the RTL (18 s
and 7 s). The floorplan check passed on both placements, and failed with
three faults on a DEF with a ``ddc_`` pin moved south and one flop put back to
its plain cell.
