Implementation
==============

The block is hardened flat from the same RTL on two kits. Only the clock-gate
wrapper differs: ``rtl/kit/asap7`` instantiates ``ICGx1_ASAP7_75t_R`` and
``rtl/kit/ihp`` instantiates ``sg13g2_slgcp_1``. This page derives the outline,
the floorplan and the clock structure from the synthesized netlist, and
states the margins that the constraints use.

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

The outline that the chip places is the die, so the die is the 5:1 strip.
The core sits inside it by a margin that only has to hold the pins and give
the router room to turn from them onto the core's tracks, since the power
grid stays inside the core. That margin is 1.08 um on ASAP7 (four rows, where
a pin reaches 0.04 um into the die) and 3.78 um on IHP (one row, for pins
that reach 0.36 um in).

The core area is the cell area with every flip-flop at its scan twin's size,
divided by 0.58. The floorplan then picks the whole number of rows that brings
the die nearest 5:1 and the width that gives exactly that area. On ASAP7, for
example, 3,531 um2 of cells call for 6,088 um2 of core. 126 rows of 0.27 um
give a core 34.02 um high, hence 179.01 um wide, and with the margin a die of
181.17 x 36.18 um, which is 5.007:1.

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
   * - core (width x height), at 58.0%
     - 179.01 x 34.02 um
     - 2,241.12 x 442.26 um
   * - margin
     - 1.08 um
     - 3.78 um
   * - die (width x height)
     - 181.17 x 36.18 um
     - 2,248.68 x 449.82 um
   * - die aspect
     - 5.007
     - 4.999
   * - die area, against the goal
     - 6,555 um2, at most 7,100
     - 1,011,500 um2, at most 1,040,000

The floorplan check in CI holds the die to 5:1 within 2%. It is seen to fail
on a copy of the placed DEF whose die is cut to 4.5:1
(``make -f mk/flow.mk layout-check-bad``).

Floorplan
---------

Data flows from west to east, and each unit has a placement region in the
order of the data path.

- The register bus, the crossings and the LMS unit form the west column.
- The modulator band follows, under the ``mod_`` pins on the south edge. It
  has three tiers: the port registers and the dither source along the pins,
  the four combiner lanes side by side above them (lane 0 westmost, each
  lane's eleven pins and its dither bit together), and the two correlators on
  top, since they read every lane.
- The sinc4, half-band 1 and half-band 2 columns follow eastward, and their
  histories run along the strip.
- The rounding and the output buffer take the north-east corner, under the
  ``ddc_`` pins at 86% to 94% of the length, from 85% of the length to the
  east end. Half-band 2 wraps under them to the east edge, so no part of the
  core is left without a use.

A region's area is sized for what it holds at the end of the flow, not at
synthesis. The clock tree, hold repair and port buffers add most where the
ports are: in the first ASAP7 layouts (run 07) the port-register tier grew by
25% and the output block by 11%, while the filters grew by 2 to 4%. Each
region therefore gets its synthesized area times its growth
(``REGION_GROWTH`` in the kit's settings, measured in run 07), and the
regions share the core but for four channels of 1.3 um (ASAP7) and 14.4 um
(IHP) between the columns. In run 11 that planned the regions at 47.1% to 61.5%
and ended them at 58.3% to 63.8% on ASAP7 and 60.0% to 67.3% on IHP, under
the 75% allowed at the final stage. IHP's regions grew by 7 to 11% (the
port-register tier by 15%), more than the 5% taken for them, and the factors
have not been measured again since run 07.

A block's cells must stay in its region, while other cells (the netlist's own
top-level logic, clock and repair buffers) may stand anywhere. With regions
closed to other cells, the tree builder found room for its buffers only in
the channels.

The table is made by ``scripts/region_table.py`` (``make -f mk/flow.mk
region-table``) from the scan-inserted floorplan and the final layout. It
counts every cell standing in the region's box, fill aside, so the final
figures include the clock, hold and repair buffers. ``make final`` fails if a
region ends above 75%.

.. include:: generated/regions_asap7.rst

.. include:: generated/regions_ihp.rst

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

The ``clk_adc`` structure is designed from the strip's data flow by
``flow/clock_structure.tcl``, which finds the pin, the regions and the sinks
by query.

- Two spine drivers stand beside the ``clk_adc`` pin at the middle of the
  south edge, one for each half of the strip. Each drives a net to the taps
  of its half, which the router draws on the clock layers (ASAP7 M5 to M7,
  IHP Metal4 and Metal5) at twice the spacing. On IHP the spine is also
  twice as wide. ASAP7's width tables hold no double width (on M7 the next
  width after 0.032 um is 0.16 um), and with a double-width rule the router
  fell back to the default rule along both nets. The router picks each
  branch's path, so the spine does not keep to the centre line. The two
  spine nets hold 237 um of wire on ASAP7 and 3,185 um on IHP.
- One tap buffer stands at the centre of each region's box and drives every
  ``clk_adc`` sink of that region, its clock gates included. A register of
  the netlist's top level goes to the nearest region.
- Each clock gate is moved to the centre of the registers it gates, since
  the placer left it beside its enable logic, up to 340 um away on IHP.
- The tree builder makes one tree for each region from its tap, balancing the
  gated branches against the rest. The regions are lifted while it works,
  because it treats them as closed to its buffers, and on ASAP7 it builds
  from LVT buffers.
- A tap with more first-level loads than the library allows (8 on IHP) gets
  a level of its own buffers, each for loads that lie together.
- ``flow/clock_balance.tcl`` then evens out the regions. A small region gets
  a shallow tree and comes out early, so each tap gets the whole number of
  delay buffers (about 30 ps each on ASAP7, 150 ps on IHP) nearest its
  registers' lag behind the latest region's mean arrival. A region less than
  half a step early gets none, so the region means end within about half a
  step of each other, before the spread inside each region.

``pclk`` keeps a plain tree from its pin on the west edge, because its 151
registers all sit in the control region next to that pin.

The figures below are from ``make -f mk/checks.mk clock-report`` on the
routed layouts of run 07 (the tree builder's single tree from each pin) and
run 08 (the structure), with the extracted parasitics. Insertion and skew are
the mean and the spread of the late arrival at every flip-flop of
``clk_adc``. The clock wire is the routed length of every net from the
``clk_adc`` pin through buffers and gates to the registers, and the power is
the clock network's share of the power report for both clocks, at the
constraints' clock rates.

.. list-table:: ``clk_adc``, tree builder's single tree (run 07) and designed structure (run 08)
   :header-rows: 1

   * - kit, corner
     - insertion
     - skew
     - clock wire
     - clock power
   * - ASAP7 SS
     - 137 / 203 ps
     - 34 / 38 ps
     - 8.4 / 6.6 mm
     - 2.0 / 2.8 mW
   * - ASAP7 TT
     - 103 / 146 ps
     - 27 / 31 ps
     - same
     - 2.4 / 3.5 mW
   * - ASAP7 FF
     - 85 / 115 ps
     - 25 / 28 ps
     - same
     - 3.2 / 4.6 mW
   * - IHP slow
     - 1.35 / 1.35 ns
     - 237 / 217 ps
     - 171 / 100 mm
     - 7.8 / 9.8 mW
   * - IHP typical
     - 861 / 865 ps
     - 148 / 135 ps
     - same
     - 10.0 / 12.6 mW
   * - IHP fast
     - 574 / 585 ps
     - 115 / 94 ps
     - same
     - 12.7 / 16.0 mW

On IHP the structure cut the skew at every corner (217 against 237 ps at the
slow corner) and the clock wire by 42%, at the same insertion. On ASAP7 it cut
the clock wire by 21% but left the skew a little higher (38 against 34 ps at
SS), because the tap balance works in steps of one delay buffer (30 ps), and
it adds insertion: the spine driver and the tap are two stages that the
single tree did without, and the tree is built from LVT buffers, which keep
the leakage down (the builder's own choice of SLVT buffers cost 5.7 uW at TT).
The clock network draws more power on both kits, mostly internal power of
the larger tree buffers and of the delay buffers that the balance adds.

In run 11, which keeps the ASAP7 spine rule on the routed wire (design
review, finding C2), ASAP7's ``clk_adc`` has 203, 146 and 115 ps of
insertion and 35.5, 29.4 and 26.2 ps of skew at SS, TT and FF, 6.6 mm of
clock wire, and 2.8, 3.5 and 4.6 mW of clock power. IHP's layout is the same
as in run 08.

Sign-off holds every register on a port path to within 5% of the period or
30 ps of the mean ``clk_adc`` arrival on ASAP7 (41.7 ps), and within 2% or
300 ps on IHP (300 ps), at every corner. The port registers came out as
follows in run 11.

.. list-table:: Port registers, farthest from the mean ``clk_adc`` arrival (run 11)
   :header-rows: 1

   * - corner
     - ASAP7
     - IHP SG13G2
   * - slow
     - 17.2 ps
     - 111.9 ps
   * - typical
     - 14.4 ps
     - 92.7 ps
   * - fast
     - 12.6 ps
     - 71.4 ps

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
