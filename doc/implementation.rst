Implementation
==============

The block is hardened flat from the same RTL on two kits. Only the clock-gate
wrapper differs: ``rtl/kit/asap7`` instantiates ``ICGx1_ASAP7_75t_R`` and
``rtl/kit/ihp`` instantiates ``sg13g2_slgcp_1``. This page derives the outline,
the floorplan and the clock plan from the synthesized netlist, and states the
margins that the constraints use.

Size
----

The plan expected about 46,000 cells on ASAP7 and 30,000 on IHP, with the
length of half-band 2 (``HB2_TAPS``, 39 to 59 in steps of four) as the main
lever. The first synthesis at full size gave the counts below (buffers and ties
included, before scan and layout).

.. list-table:: Cells after the first synthesis
   :header-rows: 1

   * - HB2_TAPS
     - ASAP7
     - IHP SG13G2
   * - 39
     - 18,100
     - 27,804
   * - 47
     - 19,156
     - 29,507
   * - 59
     - 20,290
     - 31,948

We kept 47 taps. It is the plan's length, it comes nearest the IHP figure,
and no allowed length comes near 46,000 on ASAP7. The ASAP7 netlist is smaller
than planned because synthesis maps the adders and carry-save trees onto the
kit's full-adder and majority cells, each of which replaces about five simple
gates, while IHP's library has no full adder. The planned ASAP7 size is
therefore corrected to about 19,000 cells. Nothing was cut or padded to
reach either figure.

Half-band 2 at 47 taps reaches 79.9 dB of stopband attenuation with 0.0009 dB
of passband ripple (passband to 0.4 of the output rate, stopband from 0.6).
Half-band 1 reaches 102 dB with 0.00007 dB. The model designs both and checks
these figures.

Outline
-------

The core is a 5:1 strip at 58% starting utilization, computed from the cell
area with every flip-flop counted at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * -
     - ASAP7
     - IHP SG13G2
   * - cell area after synthesis
     - 3,137 um2
     - 496,258 um2
   * - with scan flip-flops
     - 3,531 um2
     - 574,782 um2
   * - core (width x height)
     - 173.5 x 35.1 um
     - 2,221.4 x 446.0 um
   * - die
     - 177.8 x 39.4 um
     - 2,237.0 x 461.2 um

Floorplan
---------

Data flows from west to east. Each unit has a placement region sized for 65%
local utilization from its own synthesized area, and the regions are laid out
in the order of the data path, so no region is planned above 65% (review
finding R2).

- The register bus, the crossings and the LMS unit form the west column.
- The modulator band follows, under the ``mod_`` pins on the south edge. It
  has three tiers: the port registers and the dither source along the pins,
  the four combiner lanes side by side above them (lane 0 westmost, each
  lane's eleven pins and its dither bit together), and the two correlators on
  top, since they read every lane.
- The sinc4, half-band 1 and half-band 2 columns follow eastward, and their
  histories run along the strip.
- The rounding and the output buffer sit at the east end under the ``ddc_``
  pins on the north edge, at about 86% to 94% of the length.

``pclk``, ``presetn``, the APB pins and the test pins are on the west edge.
``clk_adc`` and ``rst_adc_n`` are at the middle of the south edge, so the clock
spine runs along the strip's centre line and its longest branch is half the
length.

Power grid
----------

Followpin rails on the lowest metal are joined by stacked vias to a mesh on the
two power layers (ASAP7 M8 and M9, IHP TopMetal1 and TopMetal2), with the
block's power pins as stripes along the strip on the top layer. On ASAP7 the
rails first join M7 straps, because a stacked via from an M1 rail can't pass an
M8 strap of the other net. Signal routing stays on ASAP7 M1 to M7 and IHP
Metal1 to Metal5.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - item
     - ASAP7
     - IHP SG13G2
   * - ``clk_adc`` period
     - 833.3 ps
     - 5.5555 ns
   * - ``pclk`` period
     - 5 ns
     - 20 ns
   * - shift period, both clocks
     - 10 ns
     - 40 ns
   * - setup / hold uncertainty
     - 25 / 8 ps
     - 170 / 50 ps
   * - on-chip variation
     - 5% early and late, cells and nets
     - same
   * - input and output driver
     - ``BUFx4_ASAP7_75t_R``
     - ``sg13g2_buf_4``
   * - output load
     - 2 fF
     - 5 fF

Port delays count from the mean clock arrival at the block's registers. A
``mod_`` input therefore has 60% of the period inside the block, less the
uncertainty, which is 475 ps on ASAP7 for the port register's setup and its
wire. A ``ddc_`` output has 55% (433 ps) from the clock pin of the output
register to the pin.

The clock trees are built by the tree builder from each clock's pin. On
ASAP7 the ``clk_adc`` root sits right above its pin at the middle of the south
edge. On IHP its first-level branches stand in the channels between the
regions, on or near the strip's centre line, at 330, 1,050 and 1,404 um. An
experiment that put clock buffers inside the regions raised the IHP latency
from 1.35 to 1.76 ns, so the channels stay. The port registers end within
10.8 ps (ASAP7) and 83 ps (IHP) of the mean arrival, against sign-off's
limits of 41.7 ps and 300 ps.

.. list-table:: Clock trees at the slow corner, all flip-flops
   :header-rows: 1

   * - clock
     - ASAP7 mean insertion
     - ASAP7 skew
     - IHP mean insertion
     - IHP skew
   * - ``clk_adc``
     - 137 ps
     - 34 ps
     - 1.35 ns
     - 237 ps
   * - ``pclk``
     - 64 ps
     - 5 ps
     - 410 ps
     - 18 ps

The two clocks are asynchronous. Each crossing passes a two-flop synchronizer
or is data held stable while a synchronized toggle travels, so each direction
carries a maximum delay of one ``clk_adc`` period, counted without clock
latency, and no hold check. The reset ports are asynchronous inputs, bounded
the same way, because in test mode they reach every register directly.

Scan
----

Flip-flops are swapped for their scan twins after the floorplan and stitched
by location into nine chains after a first global placement: chains 0 to 7 on
``clk_adc`` and chain 8 on ``pclk``, so no chain changes clock. The
synchronizer stages are kept out of the chains. ``scan_en`` opens every clock
gate through its test enable.
