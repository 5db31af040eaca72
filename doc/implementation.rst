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
(``REGION_GROWTH`` in the kit's settings), and the regions share the core but
for four channels of 1.3 um (ASAP7) and 14.4 um (IHP) between the columns.
The factors were measured again in run 13, from the growth column of the
region table: ASAP7's regions had grown by 3 to 6% (the port-register tier by
26%) and IHP's by 6 to 10% (that tier by 21%), where run 07's factors took 3%
and 5%. With the new factors the release layouts of run 14 planned the
regions at 52.1% to 60.4% and ended them at 60.6% to 64.5% on ASAP7, and at
52.2% to 59.8% and 62.2% to 64.1% on IHP, under the 75% allowed at the final
stage. In release 1.1 the IHP regions had ended between 60.0% and 67.3%.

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
``flow/clock_structure.tcl`` and ``flow/clock_balance.tcl``, which find the
pin, the regions, the clock gates and the registers by query. Release 1.2
changed it to cut insertion, skew and clock power (run 13); release 1.1's
structure and figures are kept below for comparison.

The clock reaches the registers through roots of two kinds.

- A region tap is one buffer at the centre of a region's box. It drives the
  region's ungated registers and its smaller clock gates. A register of the
  netlist's top level goes to the nearest region.
- A large clock gate is a root of its own. A gate with more registers than
  ``CLOCK_GATE_ROOT_MIN`` (100 on ASAP7, 64 on IHP) takes its clock straight
  from the spine. Inside a region tree it would sit below the tap and a level
  of the builder's buffers, which made it the latest branch of release 1.1
  (the ``lms`` gate of 632 registers and the half-band 2 odd-phase gate of
  782). On ASAP7 9 of the 21 gates are roots, on IHP 13. A gate root takes
  ``ICGx6p67DC_ASAP7_75t_L`` on ASAP7, which drives the top of a tree, and IHP
  has only ``sg13g2_slgcp_1``. Every gate is first moved to the centre of its
  registers, since the placer leaves it beside its enable logic (up to 340 um
  away on IHP).

The spine carries the clock from the pin to the roots.

- The roots on each side of the pin, nearest first, are shared out over
  spine nets of at most ``CLOCK_SPINE_FANOUT`` loads: 16 on ASAP7, which gives
  two nets, and 8 on IHP, whose Liberty limits every fanout to 8, which gives
  four. Each spine net has its own driver beside the pin at the middle of the
  south edge (``BUFx16f_ASAP7_75t_L``, ``sg13g2_buf_16``). More drivers load
  the port: with nets of four loads ASAP7 had nine drivers and their outputs
  switched 85 ps after the edge, against 47 ps with two.
- The spine nets are routed on the clock layers (ASAP7 M5 to M7, IHP Metal4
  and Metal5) at twice the spacing, and on IHP at twice the width. ASAP7's
  width tables hold no double width (on M7 the next width after 0.032 um is
  0.16 um), and with a double-width rule the router fell back to the default
  rule along the whole net, so ASAP7 doubles only the spacing. The router
  picks each net's path.
- A spine net is not buffered along its length. On IHP the farthest root,
  about 1,000 um from the pin, sees about 60 ps more wire delay than the
  nearest at the slow corner, and a repeater would cost a whole stage (about
  150 ps) on every root behind it. The balance takes up the difference.

The tree builder makes one tree from each root, with a clock of its own on
each root's output while it works, so that it balances a region's gated
branches against the rest. It leaves the port's net and the spine nets alone,
since otherwise it buffers the port's few loads again (on IHP that added a
buffer of 120 to 170 ps ahead of the spine drivers). The regions are lifted
while it works, because it treats them as closed to its buffers. The leaf
cell that drives the registers is fixed (``BUFx6f_ASAP7_75t_R``,
``sg13g2_buf_4``), the upper levels take ``BUFx4`` to ``BUFx8`` in LVT on
ASAP7 and ``sg13g2_buf_2`` to ``sg13g2_buf_8`` on IHP, and each tree is held
to a skew of 30 ps on ASAP7 and 80 ps on IHP. In release 1.1 the builder
chose leaves up to ``BUFx24`` and ``sg13g2_buf_8`` and upper levels up to
``sg13g2_buf_16``, and the leaves drew 78% of ASAP7's clock power and 67% of
IHP's. A tighter bound of 15 ps on ASAP7 made the builder pad its trees with
132 buffers, most of them driving one or two loads, and cost 0.56 mW.

``flow/clock_balance.tcl`` then evens out the roots at the slow corner, with
placement parasitics. Each root is judged by the middle of its registers'
arrivals, so that equal middles leave the whole spread at that of the widest
root.

1. The latest root, with its driver at the cell that makes it earliest, sets
   the aim. It gets no delay cells.
2. Each other root gets delay cells ahead of its driver while it is early even
   with every cell at its slowest, and loses them while it is late even at the
   fastest and losing one brings it nearer the aim. A root whose chain has
   grown and shrunk again keeps its length, since one delay cell can be a
   larger step than the tolerance.
3. The masters of the root's last two delay cells and of its driver are picked
   together from their lists as the set that brings the root nearest the aim.
   A tap cell whose output slew exceeds ``CLOCK_ROOT_MAX_SLEW`` is passed over.
4. Every new cell is legalized at once, and the passes repeat, since each
   change moves the loads on a spine net and with them the other roots on it.
   The flow stops where the roots end further apart than
   ``CLOCK_BALANCE_TOLERANCE`` (12 ps on ASAP7, 0.15 ns on IHP).
5. The spine drivers, taps, delay cells and gate roots are then held against
   resizing, since each root's latency rests on them.

The lists give finer steps than a whole buffer. ASAP7's tap list holds seven
LVT and RVT buffers from ``BUFx12f`` to ``BUFx4``, its gate list six LVT gates
(whose delays do not follow their sizes), and its delay list four small
buffers. IHP's tap list holds ``sg13g2_buf_8`` to ``sg13g2_buf_2``, and its
delay list the buffers from ``sg13g2_buf_8`` to ``sg13g2_buf_1`` and the delay
gates ``sg13g2_dlygate4sd1_1`` and ``sd2_1``, which two cells combine into
steps of about 20 to 40 ps. Release 1.1 added whole ``BUFx2`` and
``sg13g2_buf_2`` cells, 30 and 110 ps a step, and each IHP lane region needed
five of them.

``pclk`` keeps a plain tree from its pin on the west edge, because its 151
registers all sit in the control region next to that pin. Without the tree
hook (``tools/``), the flow calls the tree builder without a skew bound.

Expected insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage delays below are the slow-corner figures of release 1.1's routed
layouts (the clock report's path of each register), with the cells' Liberty
tables for the cells that change. The latest root sets the insertion.

.. list-table:: Expected ``clk_adc`` arrival of the latest root, slow corner
   :header-rows: 1

   * - stage
     - ASAP7
     - IHP SG13G2
   * - port and spine driver
     - 40 ps (47 ps in RVT)
     - 250 ps
   * - spine wire to the farthest root
     - 12 ps
     - 60 ps
   * - clock gate
     - 21 ps
     - 175 ps
   * - tree levels below the gate
     - one, 31 ps
     - two, 300 ps
   * - leaf
     - 47 ps (30 registers)
     - 170 ps (8 registers)
   * - latest root's registers
     - about 150 ps
     - about 0.95 ns

The half-band 2 odd-phase gate, with 782 registers, is the deepest root on
IHP: three levels of fanout 8 below the gate take up to 4,096 registers, so
its registers are five stages below the spine drivers. A region tap with its
two levels below it (the lane regions) reaches about 0.76 ns and is delayed
to the aim. Release 1.1 had eight stages on that path (spine driver, delay,
tap, a tree level, gate, three levels) and 1.35 ns.

The skew is the spread inside the roots plus what the balance leaves between
them. Release 1.1's regions spread by at most 10 ps on ASAP7 and 83 ps on
IHP (with 250 ps allowed), and the balance's steps leave about 3 ps and
15 ps. After routing we expect 15 to 20 ps on ASAP7 and 80 to 110 ps on IHP at
the slow corner. The balance works at the slow corner only. At typical and
fast corners, cell and wire delays shrink by different factors, and a root
that was delayed by 500 ps of delay cells may drift by a few percent of that
against its neighbours, so the skew at those corners is expected to fall
less than the insertion. From release 1.1's ratios the insertion should be
about 0.72 and 0.57 of the slow figure on ASAP7 (typical, fast) and 0.64 and
0.43 on IHP.

Clock power falls with the leaf cells. On ASAP7 the registers' clock pins
alone draw 1.12 mW at SS (5,255 pins of 0.45 fF at 0.63 V and 1.2 GHz), so
the 2.0 mW target leaves 0.88 mW for every clock cell and wire. In release
1.1 that share was 1.65 mW: by instance, the leaves drew 1.00 mW of internal
power, the trees above them 0.24 mW, the gates 0.17 mW, the taps 0.15 mW,
and the spine and delay cells 0.06 mW. Leaves of ``BUFx6f`` in RVT in place
of LVT leaves up to ``BUFx24`` should save about 0.4 mW of the leaves'
internal power, which leaves about 2.3 mW, so the 2.0 mW target is at risk.
On IHP the clock pins draw 3.1 mW, and about 700 leaves of ``sg13g2_buf_4``
and no ``sg13g2_buf_16`` in the trees should bring the total to about
7.5 mW.

Measured on the release layouts (run 14), the latest ASAP7 root reached
177.3 ps, not 150. The latest roots were the half-band 2 tap, whose output
gate of 23 registers sits below two of the builder's buffers that drive one
and two loads, and the half-band 2 odd-phase gate, whose leaves of 25
registers take 47 ps. On IHP the latest root reached 1.212 ns, not 0.95: the
builder gave the gates' trees four levels, not the three that fanout 8
allows, because its upper levels split in twos and threes, and the far gates'
clock pins, up to 700 um of spine from the driver, switched 290 ps after it.
The skew came out at 17.8 ps on ASAP7 as expected, and at 129.7 ps on IHP,
over the expected range, because an IHP gate root has one size of gate and
no tap and can be moved only by whole delay cells of at least 90 ps. The
clock power came out at 2.297 mW and 8.086 mW.

Release 1.1's structure, for comparison: two spine nets, one for each half of
the strip; one tap in each region, clock gates included in the region trees;
the tree builder's own cells; and whole delay buffers ahead of each early tap,
so that the region means ended within about half a step of each other.

The figures below are from ``make -f mk/checks.mk clock-report`` on the
routed layouts of run 07 (the tree builder's single tree from each pin) and
run 08 (the structure), with the extracted parasitics. Insertion and skew are
the mean and the spread of the late arrival at every flip-flop of
``clk_adc``. The clock wire is the routed length of every net from the
``clk_adc`` pin through buffers and gates to the registers, and the power is
the clock network's share of the power report for both clocks, at the
constraints' clock rates.
The report also counts the ``clk_adc`` flip-flops that sit behind a clock
gate. For each gate it gives the flip-flops behind it and the enable duty,
which is the share of the sustained workload's activity window in which the
functional enable is high, and it ends with the duties' mean weighted by
flip-flops.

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
as in run 08. Release 1.1 (run 12) has these layouts.

Release 1.2 against release 1.1, from the release runs (runs 12 and 14): the
clock report, the workload's power report (``make -f mk/power.mk
workload-power``, typical and slow corners only) and the sign-off command's
setup and hold in the functional mode. The Vt mix is that of the logic and
clock-tree cells after leakage recovery.

.. list-table:: ASAP7, release 1.1 / release 1.2
   :header-rows: 1

   * - item
     - SS 0.63 V 100 C
     - TT
     - FF
   * - ``clk_adc`` insertion
     - 202.9 / 177.3 ps
     - 146.3 / 129.9 ps
     - 114.7 / 104.2 ps
   * - ``clk_adc`` skew
     - 35.5 / 17.8 ps
     - 29.4 / 13.9 ps
     - 26.2 / 15.1 ps
   * - clock wire
     - 6.57 / 6.56 mm
     - same
     - same
   * - clock power
     - 2.768 / 2.297 mW
     - 3.464 / 2.941 mW
     - 4.604 / 3.867 mW
   * - workload power, total
     - 9.947 / 9.715 mW
     - 12.52 / 12.29 mW
     - not computed
   * - workload leakage
     - 73.6 / 56.7 uW
     - 7.625 / 5.642 uW
     - not computed
   * - Vt mix, SLVT / LVT / RVT
     - 1.1 / 4.8 / 94.1% and 1.1 / 3.2 / 95.7%
     - same
     - same
   * - setup slack
     - +7.4 / +14.3 ps
     - +151.6 / +155.8 ps
     - +219.4 / +224.8 ps
   * - hold slack
     - +29.8 / +22.4 ps
     - +18.2 / +14.6 ps
     - +9.6 / +8.4 ps

.. list-table:: IHP SG13G2, release 1.1 / release 1.2
   :header-rows: 1

   * - item
     - slow 1.08 V 125 C
     - typical
     - fast
   * - ``clk_adc`` insertion
     - 1.347 / 1.212 ns
     - 0.865 / 0.778 ns
     - 0.585 / 0.522 ns
   * - ``clk_adc`` skew
     - 216.9 / 129.7 ps
     - 135.3 / 85.8 ps
     - 93.7 / 62.4 ps
   * - clock wire
     - 99.6 / 100.2 mm
     - same
     - same
   * - clock power
     - 9.812 / 8.086 mW
     - 12.574 / 10.369 mW
     - 15.950 / 13.160 mW
   * - workload power, total
     - 44.79 / 42.83 mW
     - 54.45 / 51.99 mW
     - not computed
   * - workload leakage
     - 26.4 / 25.56 uW
     - 7.889 / 7.689 uW
     - not computed
   * - setup slack
     - +254.4 / +415.7 ps
     - +1.782 / +1.760 ns
     - +2.197 / +2.167 ns
   * - hold slack
     - +214.4 / +157.4 ps
     - +127.2 / +81.3 ps
     - +62.8 / +28.7 ps

Sign-off holds every register on a port path to within 5% of the period or
30 ps of the mean ``clk_adc`` arrival on ASAP7 (41.7 ps), and within 2% or
300 ps on IHP (300 ps), at every corner. The port registers came out as
follows in runs 11 and 14.

.. list-table:: Port registers, farthest from the mean ``clk_adc`` arrival (run 11 / run 14)
   :header-rows: 1

   * - corner
     - ASAP7
     - IHP SG13G2
   * - slow
     - 17.2 / 4.9 ps
     - 111.9 / 62.4 ps
   * - typical
     - 14.4 / 4.6 ps
     - 92.7 / 54.0 ps
   * - fast
     - 12.6 / 6.3 ps
     - 71.4 / 50.9 ps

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

ECO 1: saturation status
------------------------

Release 1.3 adds STATUS bit 1 (SATURATED) and a new ID value to the frozen
release 1.2 layouts (see :doc:`specification`, Saturation status). The layout
is not rebuilt from the changed RTL. We patch release 1.2's final database, so
that every cell of the release stays where it is and only the new logic is
placed and routed.

Sources
~~~~~~~

Release 1.2's RTL, testbench, model, test cases, constraints and flow scripts
stay as they are, and ``make`` still rebuilds release 1.2's layouts from them.
The change lives in ``eco/eco1``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - clip flags in ``dec_output``, the saturation handshake in ``dec_cfg_sync``, the status bit and ID in ``dec_apb_regs``
   * - ``model.patch``, ``tb.patch``
     - the model's status bit and the new cases, and the testbench's case folder
   * - ``dec_asap7_eco1.json``, ``dec_ihp_eco1.json``
     - the patched design, with the bench runs ``saturation`` and ``saturation_reset`` added
   * - ``cones.py``
     - the gate-level patch, taken from a synthesis of the patched RTL
   * - ``eco1.tcl``
     - the layout change on release 1.2's final database

``make -f mk/eco.mk src`` copies the frozen sources to ``build/eco1/src``,
applies the patches and lets the patched model write that copy's cases.
``make -f mk/eco.mk KIT=asap7 synth`` runs the release's own synthesis on the
patched copy. The resulting netlist is the reference of the equivalence check
and the source of the patch. ``make -f mk/eco.mk KIT=asap7 final`` applies the
patch and builds the ECO layout, its views and GDS, and ``checks`` runs our own
checks on it.

New logic
~~~~~~~~~

Fourteen registers are new. Each sits beside the release register that does
the same job for OVERFLOW (or for the output stage), and takes its clock.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - scan
     - reference
   * - ``link.delay_clip[0..3]``
     - ``clk_adc``
     - yes
     - ``link.delay_valid[0..3]``
   * - ``link.clipped``
     - ``clk_adc``
     - yes
     - ``link.drop``
   * - ``crossings.saturated_request``, ``saturated_pending``
     - ``clk_adc``
     - yes
     - ``crossings.overflow_request``, ``overflow_pending``
   * - ``crossings.saturated_acknowledge_sync.meta``, ``.q``
     - ``clk_adc``
     - no, synchronizer
     - ``crossings.overflow_acknowledge_sync``
   * - ``crossings.saturated_request_sync.meta``, ``.q``
     - ``pclk``
     - no, synchronizer
     - ``crossings.overflow_request_sync``
   * - ``crossings.saturated_acknowledge``, ``saturated_set``
     - ``pclk``
     - yes
     - ``crossings.overflow_acknowledge``, ``overflow_set``
   * - ``registers.saturated``
     - ``pclk``
     - yes
     - ``registers.overflow``

The clip flag is registered in ``dec_output`` (``link.clipped``) before it
runs to the crossings at the west end, as ``drop`` is. A first patch that fed
the unregistered flag across the strip let synthesis fold it into the
request logic, and the two flag nets ran the length of the die (2.3 mm on IHP,
with a 0.22 ns slack on the request's own loop).

Two registers of the release change their input: ``registers.apb_prdata[0]``
(ID bit 0 becomes 1) and ``registers.apb_prdata[1]`` (STATUS bit 1). No other
register's next state changes, and no port changes.

The new synchronizers stay out of the scan chains, as every synchronizer of
the release does, so that no chain starts or ends on a synchronizer stage.
The other ten new registers are scan flops.

Patch
~~~~~

``cones.py`` reads the synthesized netlist of the patched RTL and release
1.2's final netlist. For each new or changed register it walks the input cone
back to registers and ports, which carry the same names in both. Each cone
gate is then looked for in the layout, first by structure (the same function
on the same nets, passing buffers on both sides), then by function: where the
gate's output depends on at most ten registers and ports, its truth table is
compared with those of the layout's nets over the same inputs. A gate that is
found is not copied, and nor is anything that only fed it. Gates of the layout
that fed only the old inputs of the two changed registers are swept.

.. list-table:: The patch of each kit (run 15)
   :header-rows: 1

   * - kit
     - cone gates
     - found by structure
     - found by function
     - copied
     - new registers
     - swept
   * - ASAP7
     - 68
     - 19
     - 5
     - 33
     - 14
     - 11
   * - IHP
     - 76
     - 20
     - 14
     - 40
     - 14
     - 12

``eco1.tcl`` applies the patch to release 1.2's final database:

#. The filler cells are removed and incremental global routing starts.
#. The copied gates and new registers are created and connected by name. New
   registers other than synchronizer stages are the kit's scan flops.
#. The two changed registers get their new inputs, and the swept gates are
   deleted.
#. Each new register joins the clock net of its reference while that net
   stays within the tree's leaf bound (30 sinks on ASAP7, 8 on IHP, which is
   also the Liberty fanout limit there). Otherwise it takes another leaf of
   the same clock root, traced through buffers and inverters only so that a
   leaf behind a clock gate never qualifies, whose latest sink sees the edge
   within a hundredth of the period of the reference. The nearest such leaf
   that is at most half full wins, since one more sink moves its edge
   least, and then the nearest with room. Synchronizer stages take the
   nearest with room at once, to stay close together. A register on such a
   leaf is placed among the leaf's sinks, if its region has room there, so
   that its clock wire is as short as theirs.
#. Each new scan flop is stitched into its reference's chain just ahead of
   the reference, and takes its scan enable from the same net. Pins that the
   patch leaves open (IHP's reset pins) take the reference's tie net.
#. New registers start on their references (or among their leaf's sinks)
   and gates at the median of the pins that they connect to. Every cell of
   the release is locked while the legalizer runs, so only new cells move.
#. A new load on a buffered release net moves to the nearest branch of that
   net's buffer tree that has a tenth of a clock period of slack to spare,
   judged on the release's own parasitics. Without this the reset of
   ``link.clipped`` hung on the root of the ``clk_adc`` reset tree and took
   8 ps from the ``mod_dither`` port path, the worst of the ASAP7 layout.
#. Design rules are repaired on the nets that the patch touched, with every
   release cell and every other net held. Some release nets on IHP exceed the
   Liberty's default fanout of 8, which sign-off does not judge, and they
   stay as they are.
#. Every net whose pins changed loses its wires, and the router draws those
   and the new nets again. After extraction one round of setup and hold
   repair runs with the release's margins, again only on what the patch
   touched, and the stage stops if timing is not met.

Fill, the final database, the views and the GDS then come from the release's
own stages (``mk/flow.mk`` with ``BUILD=build/eco1/KIT``), and the final
stage traces the scan chains again from the layout.

Sign-off
~~~~~~~~

``signoff/dec_asap7_eco1.toml`` and ``signoff/dec_ihp_eco1.toml`` include the
same locked limits as the release levels. They point the design and the bench
at the patched copy and ``files.synth`` at its synthesized netlist. Their
``[frozen]`` table starts from release 1.2's final DEF and keeps the ports,
the pin shapes and order, the outline, the placement of every release cell and
the clock tree. Under ``except`` stand the fourteen new registers, which are
new sinks of the clock tree, and the swept gates, which are removed cells. The
frozen check does not compare filler cells. The saturation toggles have their
own ``[[crossing]]`` entry beside the release's handshakes.

ECO 1 has its own targets, on top of the locked limits:

.. list-table::
   :header-rows: 1

   * - target
     - ASAP7
     - IHP
   * - setup at the slow corner
     - at least +10 ps
     - at least +300 ps
   * - hold at every corner
     - met
     - met
   * - cells added, repair buffers included
     - at most 100
     - at most 100
   * - nets rerouted
     - at most 2% of signal nets
     - at most 2% of signal nets
   * - ``clk_adc`` skew at the slow corner
     - at most 19.8 ps
     - at most 131.7 ps
   * - ``clk_adc`` insertion at the slow corner
     - at most 179.3 ps
     - at most 1.232 ns
   * - Vt mix
     - SLVT at most 32%, RVT at least 30%
     -
   * - workload leakage at TT after recovery
     - at most 5.75 uW
     -

Results
~~~~~~~

Every ECO target is met on both kits (runs 15 and 16). The frozen check
counts 48 cells added on ASAP7 and 61 on IHP, repair buffers included, 11 and
12 swept gates removed, no release cell moved or resized, and 143 and 196
nets rerouted (0.60% and 0.58% of the signal nets). Setup at the slow corner
is +14.2 ps (ASAP7) and +415 ps (IHP), and hold is met at every corner
(+8.4 ps and +29.1 ps at the fast corners). ``clk_adc`` insertion and skew
at the slow corner are 177.3 ps and 17.8 ps on ASAP7, as in release 1.2, and
1.214 ns and 130.1 ps on IHP (release 1.2: 1.212 ns and 129.7 ps). The ASAP7
Vt mix is unchanged (SLVT 1.1%, RVT 95.7%) and the workload leakage at TT is
5.65 uW.

Two rules of the plan could not be kept everywhere, and both stand in
``signoff/pending``. The four new synchronizer stages stay off the scan
chains, as every synchronizer of the release does, so 10 of the 14 new
registers are on a chain. On IHP the output region's leaves and the ``pclk``
leaves near the register bus were full, so seven new registers hang on
leaves of other regions (run 15), and ``pclk`` skew rose from 20.0 to
141.7 ps.

1.4 GHz speed grade
-------------------

Release 1.4 adds a faster bin of the ASAP7 block, level ``dec_asap7_1400mhz``.
The modulator runs at 5.6 GS/s, so ``clk_adc`` is 1.4 GHz and the output is
350 MS/s at one sample every four clocks. The SDC's period is 714.2 ps, under
the specification's 0.7142 ns. The grade drops into the 1.2 GHz block's slot,
so its die (181.17 x 36.18 um), its signal pins and its power pins are
release 1.3's, and its function is release 1.3's: the frozen RTL with ECO 1's
patch, as ``mk/eco.mk`` applies it. It is a new hardening from synthesis to
GDS. Only the implementation differs: the period that synthesis and every
repair aim at, the threshold flavours they pick, the regions sized from the
grade's own netlist, and the clock settings below.

The grade is a setting of the shared flow (``GRADE=1400mhz``, which reads
``flow/asap7/1400mhz.mk``). It sets the period (``ADC_PERIOD``, read by the
SDC) and the DEF whose die, regions and signal pins the floorplan copies
(``FLOORPLAN_REFERENCE_DEF``, the 1.2 GHz grade's floorplan, which is where
its pins are placed and never move afterwards). Without the setting the flow
and the SDC do what they did in release 1.3, and the rebuilt release layouts
are the same DEF for DEF.

Gap at 714.2 ps
~~~~~~~~~~~~~~~

Release 1.3's routed ASAP7 layout, timed at 714.2 ps at the slow corner with
its own extracted parasitics, gives the worst path of each class below
(``scripts/path_classes.tcl``). The path starts at the launch register's
output, so its clock arrival and clock-to-output (174.7 and 111.2 ps on the
accumulator path) are left out of the two columns. Cell delay counts every
later step into a driver pin, wire delay every step into a load pin.

.. list-table:: Release 1.3 at 714.2 ps, slow corner (slack at 833.3 ps for comparison)
   :header-rows: 1

   * - class
     - slack at 714.2
     - slack at 833.3
     - cells
     - wire
     - stages
   * - correlator accumulate and dump
     - -110.1 ps
     - +9.0 ps
     - 637.9 ps
     - 4.3 ps
     - 15
   * - correlator term pre-sum
     - -108.9 ps
     - +10.2 ps
     - 607.9 ps
     - 3.3 ps
     - 15
   * - combiner lanes
     - -109.0 ps
     - +10.1 ps
     - 654.2 ps
     - 6.1 ps
     - 15
   * - coefficient broadcast to the lanes
     - +110.5 ps
     - +229.6 ps
     - 345.4 ps
     - 11.4 ps
     - 5
   * - cross-lane fine code
     - -25.6 ps
     - +93.5 ps
     - 549.4 ps
     - 13.4 ps
     - 8
   * - half-band tap lines
     - -109.2 ps
     - +9.9 ps
     - 649.2 ps
     - 2.1 ps
     - 16
   * - sinc4
     - -108.7 ps
     - +10.4 ps
     - 630.8 ps
     - 8.6 ps
     - 14
   * - modulator port to its registers
     - +233.4 ps
     - +304.8 ps
     - 113.2 ps
     - 0.3 ps
     - 3
   * - dither output port
     - -60.6 ps
     - +10.9 ps
     - 363.4 ps
     - 23.3 ps
     - 7
   * - ``ddc_`` output port
     - +35.7 ps
     - +101.3 ps
     - 155.8 ps
     - 8.3 ps
     - 2
   * - ``ddc_ready`` input port
     - -44.0 ps
     - +21.5 ps
     - 324.9 ps
     - 7.4 ps
     - 6

Every class is cell delay. The wire is under 1% of the arithmetic paths,
because the strip is only 181 um long and each class stays inside its region.
The arithmetic classes all sit at +9 to +10 ps at 833.3 ps because leakage
recovery moved cells to RVT until the slack met its 10 ps floor (95.7% RVT).
Their gap is therefore one of logic depth, threshold flavour and sizing,
119 ps or 19% of the logic on the accumulator path, and not one of distance.
The dither output is the exception. Its worst path starts at the reset
synchronizer, whose registered flag gates the port, and passes four buffers
of the reset tree, which also feeds every synchronous reset of the domain,
before its gate, so it carries the most wire of any class (23 ps).

A trial of the flow at 714.2 ps on the patched RTL, with the release's
settings and only the die, pins and period changed, reached global routing
with +22.2 ps of setup slack at the slow corner and +7.2 ps of hold at the
fast one, one overflow track and 3.1% SLVT, 11.5% LVT and 85.3% RVT cells
(run 17). Synthesis for the shorter period did most of the work by logic
depth: the worst term pre-sum path took 520 ps in 12 stages against 608 ps in
15. The repairs split the reset flag's fanout, so the dither output's path
took 169 ps in four stages (+144 ps). That trial sets the plan below: the
release's floorplan and clock structure stay, and the budget is met by the
netlist that synthesis makes for the period and the flavours that the repairs
choose.

Budget
~~~~~~

.. list-table:: Setup budget of a register-to-register path at the slow corner
   :header-rows: 1

   * - item
     - ps
   * - period
     - 714.2
   * - setup uncertainty
     - 25.0
   * - clock skew (target)
     - 21.0
   * - clock variation on the unshared leaf levels, 5% early and late on about 60 ps
     - 6.0
   * - launch clock-to-output, ``SDFHx1`` at 3 fF (LVT 78, RVT 105)
     - 105.0
   * - capture setup time
     - 38.0
   * - left for cells and wire, 5% late derate included
     - 519.2

In release 1.3's layout the arithmetic classes take 608 to 654 ps of logic
after their launch register, 90 to 135 ps over this budget. At the slow corner
an LVT cell is 22 to 25% faster than its RVT twin and an SLVT cell 37 to 40%,
so flavour alone would need LVT on three quarters of each path's stages, or
SLVT on half. A netlist synthesized for the period needs far less, since its
paths are shallower (above). An LVT launch register gives back 27 ps. No class
has wire to give back.

The budget is a plan for a typical path. The routed grade's paths carry more
logic than its 519.2 ps, because the figures around the logic come out
better on the paths that need it. The longest logic of any class in the base
of release 1.5 (run 20, sign-off's parasitics at SS) is on the correlator
accumulator, from ``coupling_correlator.accumulator.sign`` to
``coupling_correlator.accumulator.upper[15]``, with 548.5 ps of cells and
wire at +10.2 ps:

.. list-table:: The routed grade's longest logic path against the budget, SS
   :header-rows: 1

   * - item
     - budget, ps
     - path, ps
   * - period less setup uncertainty
     - 689.2
     - 689.2
   * - launch clock at the register (late), capture clock (early), and the
       pessimism given back on their shared trunk
     - 27.0 lost (skew and variation)
     - 8.2 lost: 188.5 late, 153.3 early, 27.0 back
   * - launch clock-to-output
     - 105.0 (RVT)
     - 87.7 (SLVT launch register at 6 fF)
   * - capture setup time
     - 38.0
     - 34.6
   * - slack
     - 0
     - 10.2
   * - left for cells and wire
     - 519.2
     - 548.5

The two registers hang on leaves of the same region tap, so the clock
difference that the budget sets at 27 ps is 8.2 ps here, the launch
register kept SLVT through leakage recovery, and the capture register's setup
time is 3.4 ps under the budget's. Together that is 39.5 ps: 10.2 ps stay as
slack and 29.3 ps carry logic beyond the budget.

The port budgets count from the mean clock arrival at the registers. The SDC
measures it at a reference register, the one whose arrival is nearest the
mean at each corner (143.4 ps early at the slow corner in release 1.3), so
the time inside the block also holds the launch register's lateness against
that reference. On release 1.3's worst ``ddc_data`` path at 714.2 ps, for
example, the output register is clocked at 173.4 ps, its clock-to-output
takes 138.0 ps, an inverter and the port buffer take 163.8 ps and the pin is
reached at 475.5 ps, against 714.2 + 143.4 - 321.4 - 25.0 = 511.2 ps.

.. list-table:: Port budgets at 714.2 ps
   :header-rows: 1

   * - port
     - outside
     - inside, less uncertainty
     - what it must hold
   * - ``mod_`` inputs
     - 40%, 285.7 ps
     - 403.5 ps
     - input buffer, wire and the port register's setup
   * - ``mod_dither`` outputs
     - 40%, 285.7 ps
     - 403.5 ps
     - the launch register's lateness against the mean, its clock-to-output, the reset gate, the port buffer and wire
   * - ``ddc_ready`` input
     - 45%, 321.4 ps
     - 367.8 ps
     - input buffer, the select of the output and skid registers (fanout 40) and setup
   * - ``ddc_`` outputs
     - 45%, 321.4 ps
     - 367.8 ps
     - the output register's clock-to-output, the reset gate on ``ddc_valid``, the port buffer and wire

Threshold flavours
~~~~~~~~~~~~~~~~~~

Every step of the flow may use RVT, LVT and SLVT, and leakage recovery then
brings the mix back towards RVT.

- Synthesis maps onto all three flavours against the 714.2 ps period and
  picks each cell by its delay model. The trial's netlist held 2.3% SLVT, 7.9%
  LVT and 89.8% RVT cells.
- Placement repair, the timing repairs after the clock tree, at global
  routing and on the routed database may upsize and change flavour freely.
- The clock tree keeps release 1.3's cells: LVT buffers in its upper levels
  and ``BUFx6f_ASAP7_75t_R`` at the leaves. Recovery never swaps a cell that
  drives a clock, so the tree keeps its balance.
- Recovery on the routed database moves each cell, the most slack first, to
  the slowest flavour whose swap leaves setup at least 10 ps and hold at least
  5 ps, or the slack already there if less.

SLVT must end at most 32% of the cells and RVT at least 30%, counted by the
layout report (``scripts/layout_report.tcl``) over every standard cell but
taps and fill. The trial's 3.1% SLVT and 85.3% RVT before recovery leave a
wide margin, so no cap is put on SLVT during closure. Leakage of the
sustained workload is reported before and after recovery at TT and SS.

Leakage hardly moves the supply current. At the slow corner an LVT cell
leaks about 7 times its RVT twin and an SLVT cell about 43 times, so the
trial's mix would leak about 3 times release 1.3's. But release 1.3's
workload leakage was 5.6 uW at TT and 57 uW at SS, against 12.2 mW of total
power at TT, so even three times as much is under 1.5% of the total.

Floorplan
~~~~~~~~~

The die, the core (179.01 x 34.02 um, 126 rows), the regions and the signal
pins are the 1.2 GHz grade's. The floorplan copies the die, every region box
and every signal pin's layer, shape and position from that grade's floorplan
DEF, and the power pins follow from the same grid on the same die. The
regions and their order along the strip therefore stay as in release 1.3:
control, the lane band (port registers, lanes, correlators), sinc4,
half-band 1, half-band 2 and the output block. The data flow has not changed,
the ``mod_`` pins are spread over the lanes' boxes and the ``ddc_`` pins over
the output block's, and with wire under 1% of every arithmetic path, moving
or resizing a region would gain nothing. The grade's netlist is 1.1% larger in
cell area (3,570 against 3,531 um2 with scan flops), so it starts at 58.6%
against the 1.2 GHz grade's 58.0%, and its regions are planned at 51.8% to
60.8%, under the 65% allowed.

Static IR drop
~~~~~~~~~~~~~~

The grid, its straps on M8 and M9 and the power pins are release 1.3's.
Release 1.3's ASAP7 layout dropped 0.66% on VDD and 0.73% on VSS at 12.2 mW
(sign-off's ``ir`` check at TT, run 16). Switching power scales with the
clock, by 1.17, and the grade's cells are a few percent larger, so we expect
about 0.9%, under the 2% allowed. Sign-off's ``ir`` check measures it on the
grade's own sustained workload at 714.2 ps.

Clocks
~~~~~~

The ``clk_adc`` structure is release 1.2's (spine drivers at the pin, region
taps and large clock gates as roots, a tree from each root, roots balanced
at the slow corner), with the same cells and bounds. At 833.3 ps it gave
17.8 ps of skew at the slow corner. The grade's own target is 21 ps (3% of
the period), measured by the clock report at every corner. If the first
layout misses it, the balance tolerance (12 ps) is tightened first, since the
roots' middles set the spread, and the tree builder's bound second. Insertion
and clock power at SS, TT and FF are reported against release 1.3's. The
clock report also gives each tree's largest distance from a leaf buffer to
its sinks.

``pclk`` keeps its plain tree from the west pin. Scan shift at 100 MHz and
``pclk`` at 200 MHz are unchanged.

Two changes followed the first layouts (run 17). With the copied floorplan
the balance of the roots ended with their middles 19.5 ps apart, over its
12 ps tolerance, because every delay cell added to one root also loads the
spine net of its neighbours and moves them, so the aim kept moving. The flow
now trims the roots one at a time after the balance (``CLOCK_BALANCE_TRIM``):
the root furthest from the aim tries its chain as it is, one delay cell
longer and one shorter, keeps the best, and is left alone once it stops
improving. That brought the spread to 11.9 ps. The first final layout then
had 27.9 ps of skew at the slow corner. Under half-band 1's region tap, the
registers behind small clock gates arrived up to 28 ps after the tap's own
registers, which the balance cannot see since it only measures the roots.
A tighter tree-builder bound (15 and 10 ps) changed nothing. The grade
therefore makes every clock gate a root of its own
(``CLOCK_GATE_ROOT_MIN = 1``), so the balance sees and aligns those groups
too, which gave 10.7 ps after the clock tree.

The grade's bench and model copy use ``pclk`` at 4.95 ns instead of 5 ns.
At 5 ns the clock ratio is 7.0008, so the ``pclk`` edges stay within a tenth
of a ``clk_adc`` period of the ``clk_adc`` edges for hundreds of cycles, and
the model cannot place the cases' register accesses and resets away from
those edges. At 4.95 ns (202 MHz) the phase walks 1% of a period per cycle.
The ``pclk`` constraint stays at 5 ns in the SDC.

Results
~~~~~~~

The grade met its targets on the first layout with every clock gate a root.
The figures below are from the release run of release 1.4 (run 18, commit
9534c56), against release 1.3's ASAP7 layout from the same run.

.. list-table:: The 1.2 GHz grade (release 1.3) against the 1.4 GHz grade
   :header-rows: 1

   * - figure
     - 1.2 GHz, 833.3 ps
     - 1.4 GHz, 714.2 ps
   * - setup at SS / TT / FF (sign-off)
     - +14.2 / +155.7 / +224.9 ps
     - +8.1 / +127.0 / +183.7 ps
   * - hold at SS / TT / FF (sign-off)
     - +22.4 / +14.6 / +8.4 ps
     - +22.4 / +15.4 / +6.7 ps
   * - ``clk_adc`` largest insertion at SS / TT / FF (own)
     - 186.1 / 135.7 / 110.9 ps
     - 191.7 / 143.7 / 118.1 ps
   * - ``clk_adc`` skew at SS / TT / FF (own)
     - 17.8 / 13.9 / 15.1 ps
     - 11.7 / 14.9 / 17.5 ps
   * - clock power at SS / TT / FF (own)
     - 2.300 / 2.945 / 3.872 mW
     - 2.719 / 3.496 / 4.601 mW
   * - workload power at SS / TT / FF (own)
     - 9.73 / 12.30 / 16.04 mW
     - 11.54 / 14.59 / 19.03 mW
   * - workload leakage at SS / TT / FF after recovery (own)
     - 56.75 / 5.647 / 4.049 uW
     - 62.77 / 6.313 / 4.415 uW
   * - Vt mix SLVT / LVT / RVT (own)
     - 1.1 / 3.2 / 95.7%
     - 1.3 / 4.4 / 94.3%
   * - cells after synthesis, placement, final (taps left out)
     - 19,156 / 19,872 / 20,854
     - 19,446 / 20,199 / 21,198
   * - utilization at the floorplan, final; highest region
     - 58.0%, 61.2%; 64.5%
     - 58.6%, 62.0%; 65.5%
   * - static IR drop, VDD / VSS (sign-off, TT)
     - 0.66% / 0.73%
     - 0.85% / 0.95%

On the grade's routed database the arithmetic classes end at +10.1 to
+10.2 ps at SS with 500 to 567 ps of logic after the launch register (608 to
654 ps in release 1.3), the cross-lane fine code at +16.5 ps, and the dither
output port at +60.8 ps with 9.5 ps of wire (run 18, path classes). The
shorter period cost 6 ps of setup margin at SS. Recovery swaps cells
back to RVT until each path keeps a 10 ps floor, so both grades end near that
floor. The latest register is clocked 5.6 ps later at SS than in release 1.3,
with the 57 delay cells that the balance puts on the 32 roots. Skew fell from
17.8 to 11.7 ps at SS, because the small gates under half-band 1's tap are now
roots that the balance sees. The roots are balanced at SS alone, so at TT and
FF, where delay cells and buffers scale differently, the skew is larger (14.9
and 17.5 ps), still under the 21 ps target. Clock power and workload power
grow with the clock (1.17 times) and the 1.6% more cells. Leakage after
recovery is 12% higher at TT, because more cells keep LVT and SLVT (270 SLVT
and 932 LVT against 220 and 667). Before recovery the mix was 3.1 / 11.6 /
85.4%, and 2,002 cells were swapped.

Spare cells and ECO 2
---------------------

Release 1.5 rebuilds the 1.4 GHz grade with spare cells in its base layers,
so that a later change can be made in metal alone, and then makes the first
such change, ECO 2 (see :doc:`specification`, Read-only registers). The
grade keeps its level name, its locked limits, its die, pins, regions and
clock structure, and its function is still release 1.3's, so the base reads
ID 0x5244_0101 and ECO 2 is made on that layout alone. The 1.2 GHz ASAP7 and
IHP layouts keep release 1.2's bases and have no spares. Without the grade's
settings the flow builds exactly what it built before, and release 1.4's
spare-free grade is still built from its own commit (9534c56).

The requirements ask that every cell serve the function. The spares serve
the function's later changes: they are the cells that a change in metal
alone is made from, and the release notes list them as such.

Spare population
~~~~~~~~~~~~~~~~

A cluster is one row segment of 16 cells, 6.59 um long and 1.78 um2. Its tie
cell drives every input of the other 15, and their outputs stay open.

.. list-table:: One cluster
   :header-rows: 1

   * - kind
     - cell
     - number
     - what a change uses it for
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a longer wire, a split load
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - any function, with the inverters
   * - AND-OR, OR-AND
     - ``AO21x1``, ``AO22x1``, ``OA21x2``, ``OA22x2`` (RVT)
     - 1 each
     - a term added to or taken from a register's next state, a 2:1 select
   * - XOR, XNOR
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 1 each
     - compares and parity
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a new state bit
   * - tie low, tie high
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - the tie of the cluster's inputs; a constant 1 for a change

Every spare is RVT. A spare leaks for the life of the part while it waits,
and RVT leaks least (about a seventh of LVT at SS). A flavour is a base
layer, so a spare can never be swapped later, and the reach below is
therefore worked out with RVT delays.

The reach of a cluster follows from what a spare costs on a path. At SS an
RVT NAND2 with 40 ps of input slew and 1.44 fF of load takes 32.5 ps and an
AO21 38 ps. Wire adds 0.173 fF and 32 ohm a micron, which costs a driver
about 1.1 ps a micron (6.5 ps/fF), so a spare at a routed distance d from
the path adds about 2.25 d ps for the wire there and back, plus 0.006 d^2 ps
of RC. Distances below are Manhattan, and a route is taken as 1.2 times the
Manhattan distance.

- ``clk_adc`` at 714.2 ps: the closed paths end at the 10 ps floor of the
  leakage recovery, so no change can add a gate to them. A change is planned
  for a path with 100 ps (14% of the period) of slack. With the 5% late
  derate on the added delay, 95.2 ps are left, 57 ps of them for the wire of
  an AO21. That gives d = 23.9 um of route, or 19.9 um Manhattan from the
  register to the spare. A cluster spreads 3.3 um either side of its centre,
  so no register may lie more than 16.5 um from the nearest cluster's
  centre (``SPARE_DISTANCE``).
- ``pclk`` at 200 MHz: the register bus has half of the 5 ns period inside
  the block, and its longest path, from ``apb_paddr[7]`` through the map
  decode into ``cfg_dump[0]``, takes 0.67 ns at SS (1.77 ns of slack in
  release 1.5's trial). Three spares 100 um away add about 0.4 ns, so
  ``pclk`` sets no bound.

The clusters are spread by query from the floorplan's regions. Each region
gets a share of 44 clusters in proportion to the registers it holds, at
least one, which gives 45 after rounding. They stand on an even grid of the
region's largest box, two rows of clusters where the box is taller than a
third of its width. Each cluster goes into the row nearest its grid point,
east of any tap or fixed cell there. A narrow box (the front region, 48 x
2.7 um) gets one cluster, and its end registers are served by the lane
clusters just north of it. The reach is therefore checked where it is
decided, on the placed layout: the layout check measures every register, in
a region or not, against the nearest cluster's centre and fails above
16.5 um.

The spares stand fixed (FIRM) and do-not-touch, their tie nets too, so that
placement, repair, the clock tree and leakage recovery leave them as drawn.
They carry an instance property that the flow's own checks and the ECO read,
and a DEF read back gets it again from the names (``spare_REGION_N_KIND_I``).
The total is 720 cells and 80.0 um2, 2.2% of the cell area at the floorplan
(standard cells with scan flops, taps included, fill left out), under the 3%
allowed, and 60.3% against 58.9% of the core counted the same way in
release 1.4.

.. list-table:: Clusters by region
   :header-rows: 1

   * - region
     - registers
     - clusters
   * - control
     - 950
     - 8
   * - front
     - 146
     - 1
   * - lane0 to lane3
     - 220 each
     - 2 each
   * - correlators
     - 216
     - 2
   * - sinc4
     - 487
     - 4
   * - halfband1
     - 914
     - 7
   * - halfband2
     - 1,712
     - 14
   * - output
     - 132
     - 1

How each check treats the spares:

- The flow's constraint check passes over the clock pins of spare flops,
  which are tied off, and fails on anything else unconstrained or unclocked.
- The layout check (``flow/check_layout.py``) holds every spare fixed, with
  each input on a tie cell and no output on a net, the spare area under 3%
  of the cell area and every register within 16.5 um of a cluster's centre.
  Spare flops are left out of its scan-enable check.
- The scan check (``scripts/scan_chains.py``) requires spare flops to be on
  no chain, and every other scan flop on one.
- ``scripts/spare_report.tcl`` gives the spares by kind, flavour and region,
  their area and their leakage at TT and SS, the spares in use and the
  farthest register, and fails if a spare in use keeps an input on a tie
  net, a free spare has an input off its own tie net, or a register lies out
  of reach.
- The Vt mix is counted over every standard cell, spares included, as the
  leakage budget is stated for the product, and is also given over the
  working cells alone.

Spare flops
~~~~~~~~~~~

A spare flop's clock, data, scan input and scan enable all hang on its
cluster's tie-low net in the base, so it is on no clock net and in no chain.
On the tree it would be one more sink to balance and would draw clock power
on every edge for nothing (45 flops, 0.8% of the registers), and in a chain
it would change the chains' lengths and the tester's patterns for a bit that
holds nothing.

A change that needs one wires it in metal: its ``CLK`` moves from the tie
net to the nearest leaf net of its clock in the same region, its ``SE`` to
the ``scan_en`` buffer net that serves its neighbours, and its ``SI`` and
``QN`` are spliced into the nearest chain of its own clock (chain 8 for
``pclk``, one of chains 0 to 7 for ``clk_adc``), between two flops of that
chain, whose order file is written again. The leaf buffers are
``BUFx6f_ASAP7_75t_R`` at about 1 ps/fF at SS, so one more pin and 5 um of
wire (1.5 fF) move that leaf's arrival by about 1.5 ps; the change must time
that leaf's paths. Clock leaves run on M5 to M7, so such a change redraws
those masks too, unlike ECO 2, and adds a sink to the clock tree, so its
sign-off lists the flop under ``[frozen] except``. ECO 2 needs no flop.

Cost
~~~~

A trial of the base with spares (run 19) against release 1.4's grade (run 18):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - with spares, trial
   * - utilization at the floorplan, with scan flops and taps
     - 58.9%
     - 60.3%
   * - regions planned, final
     - 51.8 to 60.8%, 61.4 to 65.5%
     - 53.4 to 63.0%, 62.4 to 68.5%
   * - setup at SS, hold at SS and FF (sign-off)
     - +8.1, +22.4, +6.7 ps
     - +8.1 ps, met, +7.0 ps
   * - spare leakage at TT / SS
     - none
     - 0.08 / 0.95 uW, 1.3 / 1.5% of the layout's
   * - share of the cells
     - none
     - 720 of 21,868, all RVT

The front region ends highest, at 68.5%, under the 75% allowed.

presetn synchronizers
~~~~~~~~~~~~~~~~~~~~~

``presetn`` enters through two synchronizers: ``apb_reset`` into ``pclk``,
for the register bus and the ``apb_pready`` gate, and ``cfg_reset`` into
``clk_adc``, for the adc side of the configuration bank and the handshakes.
In release 1.4 neither belonged to a region, and the placer put
``apb_reset`` 62 um east of the register bus. The grade now fixes all four
flops in the four rows at the ``presetn`` pin, at the west edge of the
control region (``APB_RESET_AT_PIN``), as ``rst_adc_n``'s flops have been at
their pin since release 1.1. The register bus and the handshakes are in the
same region, within the strip's first 28 um.

ECO 2 at gate level
~~~~~~~~~~~~~~~~~~~

The change touches three registers of the register bus: ``apb_pslverr`` and
bits 0 and 1 of ``apb_prdata``. The base maps them on ``DFFHQN`` flops,
swapped for ``SDFHx1`` scan flops, which store D and give out QN, and the
port's inverter after QN gives the stored value. The net on each D pin is
therefore the register's next state in true polarity, and the change adds
one term to it. ``accept`` below is the net on the ``ready`` register's D
pin (``apb_psel`` with no response pending, out of reset), so every term is
also 0 in reset. ``unmapped`` (``registers._029_``) is the OR of address bits
0, 1, 5, 6 and 7 that the map decode already has, and ``a4_n``
(``registers._020_``) the decode's own inverted address bit 4. The
buffered bit 4 runs on M5, which the change keeps, so it takes no load.
These names come from the frozen synthesis, which gives the same netlist on
every build, and ``eco2.tcl`` stops if one is missing. The equivalence
checks (``equiv`` against the patched RTL's synthesis, ``rtl`` against the
patched RTL) prove the result.

.. list-table:: ECO 2 in spares
   :header-rows: 1

   * - gate
     - kind
     - function
   * - ``index_32_zero``
     - NOR2
     - not a3 and not a2
   * - ``index_32_differ``
     - XOR2
     - a3 xor a2
   * - ``index_4_high``
     - INV
     - a4
   * - ``read_only``
     - AO22
     - a4_n and index_32_zero, or a4 and index_32_differ: index 0, 5 or 6
   * - ``read_only_write_n``, ``read_only_write``
     - NAND2, INV
     - pwrite and read_only
   * - ``pslverr_next``
     - AO21
     - accept and read_only_write, or the base's next state
   * - ``id_low``, ``id_n``, ``id``
     - NOR2, NAND2, INV
     - not unmapped, not a4, index_32_zero: address 0x00
   * - ``accept_n``
     - INV
     - not accept
   * - ``prdata_1_next``
     - AO21
     - accept and id, or the base's next state (bit 1 rises)
   * - ``prdata_0_next``
     - OA21
     - id_n or accept_n, and the base's next state (bit 0 falls)

That is four inverters, two NAND2, two NOR2, two AO21 and one each of AO22,
OA21 and XOR2: 13 gates. The control region's eight clusters hold 16
inverters and 8 of each complex kind, so two of its clusters suffice.
``eco/eco2/gates.tcl`` lists the gates, and ``eco/eco2/eco2.tcl`` takes for
each the free spare of its kind nearest the three registers.

Routing in metal alone
~~~~~~~~~~~~~~~~~~~~~~

Only nets whose connections change are routed again: the 13 new nets, the
base nets that gain a spare's input or lose a register's D pin, and the two
clusters' tie nets. Their old wires are removed and drawn again whole. A
base net routed again must therefore lie wholly on M1 to M4, and
``eco2.tcl`` checks every touched base net and stops if one does not, so no
wire on M5 or above is ever redrawn. This is a rule of the change, not of
the router: a change that must load a net with wire from M5 up (a clock
leaf, for a spare flop) either finds a logically equal net on the lower
layers, as ECO 2 did for address bit 4, or takes those masks too.

The router moves neighbouring wires to make way and redraws any net that
has wire above its top layer, so it cannot be run on the layout as it is.
``flow/route_held.tcl`` reads the patched layout from DEF into a scratch
session, makes every routed net special, with its own wires and vias as
special shapes that the router must keep, and routes the open nets alone on
M2 to M4 (pins on M1). ``flow/splice_nets.py`` then copies those nets'
wiring into the patched DEF and checks that each joins the same pins and that
no other net is open. The release's own final stage writes the views from
that layout, and the GDS is merged as for the base.

Three checks prove the change metal-only.

- Sign-off's ``frozen`` check with ``base_layers`` (every cell of the base,
  fill included, in its place with its master, and no cell added),
  ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and
  ``layers`` M5 to M9 and V4 to V9 unchanged. Its figures count cells added,
  moved, removed and resized and nets rerouted.
- ``scripts/mask_compare.py`` compares the GDS with the base's layer by
  layer, every layer and datatype, through the whole hierarchy (each shape
  of each cell instance, as placed), so a moved, flipped or swapped cell
  shows on its device layers. It lists the layers that differ and fails on
  any outside M1 to M4 and V1 to V3.
- ``scripts/spare_report.tcl`` lists each spare in use with its kind and
  place, and fails on a spare wired only in part.

Results
~~~~~~~

The base with spares met every target of release 1.4 again, and ECO 2 was
made on it with no cell added, moved, removed or resized (run 20, and the
release run 21 at commit b477c4e, which found the same figures).

.. list-table:: The plan against the result
   :header-rows: 1

   * - figure
     - plan
     - result
   * - spares
     - 45 clusters, 720 RVT cells, at most 3% of the cell area
     - 720 cells, 80.0 um2, 2.1% at the end (2.2% at the floorplan)
   * - farthest register from a cluster's centre
     - at most 16.5 um
     - 15.7 um at placement, 15.5 um at the end
   * - spare leakage at TT and SS
     - a few percent of the layout's
     - 0.081 and 0.953 uW, 1.2% and 1.5%
   * - regions at the end
     - at most 75%
     - 62.8% to 69.6% (front highest)
   * - ``clk_adc`` skew at SS
     - at most 21 ps
     - 19.3 ps (21.6 at TT and 22.1 at FF, where no target applies)
   * - ECO 2 spares
     - 13 from two control clusters
     - 13 from three control clusters (``spare_control_1``, ``_2`` and ``_3``), each within 9.5 um of the nearest of the three registers
   * - nets rerouted, masks changed
     - changed nets only, M1 to M4 and V1 to V3
     - 25 nets; M2, M3, M4, V1, V2 and V3
   * - ``clk_adc`` slack after ECO 2
     - within 1 ps of the base's
     - the base's at SS, TT and FF to 0.1 ps

The nearest-first choice took one inverter pair from ``spare_control_3`` and
one AO21 from ``spare_control_1``, because ``spare_control_2``'s two
inverters and one AO21 were already taken; the plan's count of two clusters
holds for kinds, not for places. The figures of both levels at every corner
are in :doc:`releases`, Release 1.5.

Compact derivative
------------------

The wideband radio places eight instances of the 1.2 GHz ASAP7 block, so
its die area counts eight times. Release 1.6 adds a compact derivative of
that block (level ``dec_asap7_compact``): the same clock, corners, ports and
pin sides in a smaller 5:1 strip, about 70% full at the start, with release
1.5's spare cells. Its function is ECO 2's on release 1.3's (ID
0x5244_0102, a write to ID, GAIN or COUPLING answers with an error), built
from ECO 1's and ECO 2's patches applied in turn to a copy of the frozen
sources. The released levels are not touched: without the derivative's
settings (``flow/asap7/compact.mk``) the flow builds exactly what it built
before.

Outline
~~~~~~~

The core must hold the synthesized cells with every flop at its scan twin's
size, the spares and the taps. On the derivative's netlist these are
3,538.6 um2 of cells (3,143.5 um2 from synthesis, 19,228 cells, plus 395 um2
for 5,420 scan flops), about 78 um2 of spares (43 to 45 clusters of 1.78 um2)
and about 17 um2 of taps. At 70% that asks for a core of about 5,190 um2.

The core is a whole number of rows (0.27 um) high and a whole number of M7
strap pitches (10.8 um) wide, so that every strap column of the grid is the
same. Its width is the widest whole number of pitches that keeps the
utilization at 70% or more, and the row count then brings the die nearest
5:1.

- 16 pitches (172.8 um) would need a core 30.1 um high for 70%, and the die
  would be 5.4:1. At 5:1 that width gives 64%.
- 15 pitches (162.0 um) with 114 rows (30.78 um) give a core of
  4,986.4 um2, and with the 1.08 um margin a die of 164.16 x 32.94 um.

.. list-table:: Outline of the compact derivative against the 1.2 GHz block
   :header-rows: 1

   * -
     - 1.2 GHz block (release 1.2, 1.3)
     - compact derivative
   * - cells with scan flops, at the floorplan
     - 3,531 um2
     - 3,539 um2, and 76.5 um2 of spares
   * - core
     - 179.01 x 34.02 um, 6,089.9 um2
     - 162.00 x 30.78 um, 4,986.4 um2
   * - utilization at the start, scan flops, spares and taps counted
     - 58.3%
     - 72.8%
   * - die
     - 181.17 x 36.18 um, 6,554.7 um2
     - 164.16 x 32.94 um, 5,407.4 um2
   * - die aspect
     - 5.007
     - 4.984
   * - die area saved, one instance and eight
     -
     - 1,147.3 um2 (17.5%), 9,178 um2

The derivative starts at 72.8% rather than 70% because of the whole strap
pitches, and the regions below are sized for that.

Routability
~~~~~~~~~~~

Release 1.2's layout used 17.7% of the global router's capacity on M2 to
M7, after the 25% adjustment (M2 15.1%, M3 20.4%, M4 27.9%, M5 8.5%, M6
25.2%, M7 4.2%), and its tightest bin, in lane 0, was 84% of what detailed
routing can fill (run 14). The derivative's core is 1.22 times smaller for
about the same wire, since the longest nets (the broadcast, the tap lines)
get shorter while the local ones stay. Scaling every layer by 1.22 gives
about 21.6% in all and 34% on M4, the fullest layer, so the layers have room
to spare. The tightest bins do not: scaled by the lanes' density (76% against
60%) lane 0's bin comes to about 109% of what detailed routing can fill, and
the lanes' neighbours are as full. The regions' limit of 85% at the end
counts every cell standing in a region's box, clock and repair buffers
included, and leaves at least 15% of every row for pin access. Whether the
lanes route is therefore decided by the first placement at global route
(overflow, the tightest bins, the congestion map) before any detailed
route, and the fallback is two more rows (116 rows, a die of 164.16 x
33.48 um, 5,496 um2, 4.90:1, 71.7%), given to the lanes.

Regions
~~~~~~~

The data flow is release 1.2's, from the register bus in the west to the
output under the ``ddc_`` pins in the north-east. Three things change in the
shorter strip.

- The LMS unit leaves the register bus's column and joins the correlators'
  tier above the lanes (``LMS_BLOCK``), where it reads the correlators'
  dumps. Its paths to and from the register bus's adc side (the loaded
  configuration bank, the coefficient pair for the readback) are ``clk_adc``
  paths of one cycle with up to about 55 um of wire, and are timed as such.
- Each lane's copies of g and c (34 registers, each bit loading about 24 of
  the lane's product gates) stand in that lane's region, and so does lane
  0's copy of the previous word's last fine code (``LANE_REGISTERS``). The
  long wires then run between registers: from the LMS state to the copies,
  and from lane 3's port registers to lane 0's copy. In release 1.2 the
  copies stood with the LMS unit in the west column, up to 57 um from lane
  3's products.
- The register bus's column then holds about 125 um2 of cells. It is kept at
  least a spare cluster and a tap wide (7.6 um), so that a cluster fits in
  one of its rows, and the other regions share what is left.

Each region is sized for its content after the clock tree and repair: its
synthesized area times the growth measured on the 1.2 GHz layouts
(``REGION_GROWTH``, run 13: the port-register tier 1.26, the register bus
1.06, the correlators 1.05, the rest 1.04 to 1.06). The port-register tier
grows most and keeps at least seven rows (``FRONT_MIN_ROWS``). A region is
inclusive: its block's cells must stay inside, and clock and repair buffers,
which join no block, may stand in it, where they count toward its
utilization. The table gives the boxes and their utilization at the
floorplan with scan flops, spares and taps, and the expected final
utilization (planned times growth).

.. list-table:: Regions of the compact derivative
   :header-rows: 1

   * - region
     - box (um from the core's corner)
     - planned
     - expected at the end
   * - control (register bus, crossings)
     - 0 to 7.61, full height
     - 54.7%
     - 58%
   * - front (port registers, dither)
     - 8.91 to 70.90, 0 to 1.89
     - 56.9%
     - 72%
   * - lane0 to lane3, with their copies
     - 15.50 um each from 8.91, 1.89 to 18.90
     - 75.0 to 77.0%
     - 78 to 80%
   * - correlators and LMS
     - 8.91 to 70.90, 18.90 to 30.78
     - 75.5%
     - 79%
   * - sinc4
     - 72.20 to 85.54
     - 75.6%
     - 79%
   * - halfband1
     - 86.83 to 110.97
     - 76.0%
     - 79%
   * - halfband2
     - 112.27 to 162.00, under the output block
     - 76.5%
     - 80%
   * - output
     - 137.70 to 162.00, 27.00 to 30.78
     - 73.6%
     - 78%

Three long paths get their lengths in the new strip.

- Coefficient broadcast: the copies stand in their lanes, so a copy bit's
  loads are at most a lane's width and height away (15.5 x 17.0 um). The hop
  from the LMS state to the copies is between registers, up to about 55 um.
- Cross-lane fine code: lane 3's centre is 46.5 um from lane 0's, against
  36 um in release 1.2. The copy of lane 3's last fine code now stands in
  lane 0, so the long wire is the hop from the port registers under lane 3
  to that copy, and the path from the copy into lane 0's products is local.
  Release 1.3 had this class at +93.5 ps at 833.3 ps with 13.4 ps of wire
  (see Gap at 714.2 ps), and by the wire figures of Spare population 10.5 um
  more costs about 29 ps.
- Half-band tap lines: the histories run along columns of 24.1 um
  (half-band 1) and 49.7 um (half-band 2), against 27.2 and 56.0 um.

Pins
~~~~

The pins keep release 1.3's sides, layers and order along each edge, and
spread over the shorter edges. The lanes' pins stand under their lanes as
before, each lane's twelve in a group. The west and north pins are taken
from release 1.2's floorplan (``PIN_ORDER_REFERENCE_DEF``), whose pins
release 1.3 kept: each stands at the same share of the core's height or
length as there, on its layer's track grid and at least two tracks from the
pin before it. The layout check compares the side, layer and order of every
signal pin with that floorplan. It is seen to fail on a copy of the placed
DEF with ``pclk`` and ``presetn`` swapped (``make -f mk/flow.mk
layout-check-bad-order``).

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span
     - mean pitch
     - tracks per pin
   * - west
     - 99 (register bus, ``pclk``, ``presetn``, test)
     - M4 (0.048 um tracks)
     - 30.78 um
     - 0.31 um
     - 6.5
   * - south
     - 51 (``mod_`` by lane, ``clk_adc``, ``rst_adc_n``)
     - M5 (0.048 um tracks)
     - 12 pins a lane over 15.5 um
     - 1.29 um
     - 27
   * - north
     - 18 (``ddc_``)
     - M5
     - 86% to 94% of the length, 13.0 um
     - 0.72 um
     - 15

Power grid
~~~~~~~~~~

The grid is release 1.2's: followpin rails on M1 and M2, M7 straps of
0.544 um at 10.8 um, and a mesh of 1.6 um straps at 10.8 um on M8 and M9,
with the block's pins on M9. The core's 15 pitches give every M7 and M9
strap column the same share. Release 1.3 dropped 0.66% on VDD and 0.73% on
VSS at 12.2 mW (run 16). The derivative draws about the same power from a
core 1.22 times smaller at the same pitch, so the drop scales to about 0.8%
on VDD and 0.9% on VSS, under the 2% allowed.

Clock
~~~~~

The ``clk_adc`` structure is release 1.2's: two spine drivers at the pin in
the middle of the south edge, a tap for each region on the spine, the
clock gates with more than 100 registers as roots of their own, a tree from
each root, and the roots balanced by cell choice at SS. The spine's longest
branch is half the core, 81 um against 89.5 um. Release 1.3 had 186.1 ps of
largest insertion and 17.8 / 13.9 / 15.1 ps of skew at SS / TT / FF (run
18). With the spine 9.5% shorter and the registers closer together we
expect insertion at or a few ps under 186 ps and skew in the same range.
The 21 ps skew target holds at all three corners for the derivative, and
the roots are balanced at SS alone, so TT and FF are checked on the tree
stage's database before routing. A trial of the same floorplan without
spares, through the clock tree stage, separates the spares' share of the
skew.

Spares
~~~~~~

The spares follow release 1.5's rules (see Spare cells and ECO 2): the same
16-cell RVT cluster, 44 clusters shared by the regions in proportion to
their registers and at least one each, fixed and do-not-touch, inputs on
the cluster's tie cell, outputs open, at most 3% of the cell area. With the
lanes' copies counted in the lanes the shares round to 43 clusters, 688
cells and 76.5 um2, 2.1% of the cell area at the floorplan (standard cells
with scan flops, spares and taps, fill left out).
Where a row of a region's box can't hold its clusters side by side (the
half-band 1 column here), the clusters take more grid rows.

The reach is derived again at 833.3 ps with release 1.5's figures. A change
is planned for a path with 14% of the period of slack, 116.7 ps. With the 5%
derate on the added delay 111.1 ps are left, 73.1 ps of them for the wire of
an AO21 after its 38 ps. A spare at a routed distance d from the path adds
two nets of length d, one from the path to the spare and one back, at about
1.1 ps a micron each, so the wire costs 2.25 d + 0.006 d^2 ps. That allows
d = 30.1 um of route, 25.1 um Manhattan, and with the cluster's 3.3 um
half-length no register may lie more than 21.8 um from the nearest
cluster's centre (``SPARE_DISTANCE``). The narrower strip keeps the clusters
closer than that: at the floorplan the farthest fixed register is 11.2 um
away.

Cost
~~~~

Expected against release 1.3's 1.2 GHz layout (run 16 and the figures of run
18).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 1.2 GHz
     - compact, expected
   * - setup at SS / hold at SS, TT, FF
     - +14.2 / +22.4, +14.6, +8.4 ps
     - met, near the recovery's 10 ps floor / met
   * - workload power at SS / TT / FF
     - 9.73 / 12.30 / 16.04 mW
     - a little lower: the same registers and logic, shorter wires
   * - clock power at SS
     - 2.300 mW
     - at most 2.300 mW, fewer wire micrometres on the tree
   * - workload leakage at TT, SS after recovery
     - 5.647, 56.75 uW
     - about the same, plus 0.08 and 0.95 uW of spares
   * - die
     - 6,554.7 um2
     - 5,407.4 um2

Results
~~~~~~~

The first layout met the outline, the regions, the routes and timing, and
missed release 1.3's insertion at SS by 4.3 ps with RVT leaf buffers. LVT
leaves took 21 ps off every root and were kept (run 22). The first record
build bunched the west and north pins, and the floorplan now spreads them at
release 1.2's shares of each edge (run 23). The workload power stayed 0.6 to
1.0% over release 1.3's through six attempts, and the global route ends with
two edges over the router's reserve; both stand in ``signoff/pending``. The
figures below are from run 23, the record sign-off of the layout that the
release builds, and release run 24 found them again on the same layout.

.. list-table:: The plan against the result
   :header-rows: 1

   * - figure
     - plan
     - result
   * - die, aspect, starting utilization (scan flops, spares, taps)
     - 164.16 x 32.94 um, 4.984, at least 70%
     - the same, 72.8%
   * - regions at the end
     - at most 85%, about 78 to 80%
     - 61.3% to 80.0% (half-band 2 highest, front tier 71.7%)
   * - global route
     - no overflow; M4 about 34%
     - 2 edges over the adjusted capacity, none short of tracks; M4 33.9%, 22.3% in all; tightest bin 93%
   * - spares, farthest register
     - 3% of the cell area at most, 21.8 um
     - 688 cells in 43 clusters, 2.0%; 15.1 um
   * - ``clk_adc`` insertion at SS, skew at SS / TT / FF
     - at most 186.1 ps, at most 21 ps
     - 171.4 ps, 16.3 / 17.6 / 19.2 ps
   * - static IR drop, VDD / VSS
     - about 0.8% and 0.9%
     - 0.63% and 0.95%

.. list-table:: Release 1.3's 1.2 GHz layout against the compact derivative
   :header-rows: 1

   * - figure
     - release 1.3 (run 18)
     - compact (run 23)
   * - setup at SS / TT / FF (sign-off)
     - +14.2 / +155.7 / +224.9 ps
     - +11.8 / +152.9 / +221.8 ps
   * - hold at SS / TT / FF (sign-off)
     - +22.4 / +14.6 / +8.4 ps
     - +30.8 / +16.8 / +7.9 ps
   * - ``clk_adc`` largest insertion at SS / TT / FF (own)
     - 186.1 / 135.7 / 110.9 ps
     - 171.4 / 127.6 / 104.7 ps
   * - ``clk_adc`` skew at SS / TT / FF (own)
     - 17.8 / 13.9 / 15.1 ps
     - 16.3 / 17.6 / 19.2 ps
   * - clock power at SS / TT / FF (own)
     - 2.300 / 2.945 / 3.872 mW
     - 2.278 / 2.880 / 3.805 mW
   * - workload power at SS / TT / FF (own)
     - 9.73 / 12.30 / 16.04 mW
     - 9.827 / 12.38 / 16.15 mW
   * - workload leakage at SS / TT after recovery (own)
     - 56.75 / 5.647 uW
     - 66.9 / 6.879 uW, 0.91 / 0.08 uW of it in the spares
   * - Vt mix SLVT / LVT / RVT after recovery, all cells (own)
     - 1.1 / 3.2 / 95.7%
     - 1.5 / 3.7 / 94.8%
   * - die
     - 181.17 x 36.18 um, 6,554.7 um2
     - 164.16 x 32.94 um, 5,407.4 um2
   * - wire
     - 83,341 um
     - 85,333 um

The LVT leaves cost about 8 uW of leakage at SS. The tree is 15 ps shorter
at SS than release 1.3's, and its skew is wider at TT and FF, where the
roots, balanced at SS alone, drift apart by up to 3 ps more. Setup ends at the recovery's 10 ps floor on both.
The spread pins and the denser rows take 2% more wire than release 1.3's
layout, and the workload power is 1.0% higher at SS. The die is 17.5%
smaller, 1,147.3 um2 for one instance and 9,178 um2 for eight.

Second IHP base and ECO 2
-------------------------

The satellite product still carries ECO 1's function (ID 0x5244_0101) on
release 1.2's IHP base, which has no spare cells and no metal fill. Release
1.7 builds a second IHP base (level ``dec_ihp_spares``) from synthesis with
ECO 1's function, spare cells and metal fill, in release 1.2's outline,
regions and pins, and then makes ECO 2 on it in metal alone (level
``dec_ihp_spares_eco2``, ID 0x5244_0102), so that both products end on the
same function. The base's sources are a copy of ECO 1's patched sources
(``mk/ihp_spares.mk``), and ECO 2's are that copy with the patches of
``eco/eco2`` applied, the same patches as on ASAP7. ``dec_ihp``,
``dec_ihp_eco1`` and the other levels are not touched: without the base's
settings (``flow/ihp/spares.mk``) the flow builds what it built before.

The plan follows release 1.5's spare cells and ECO 2 on the ASAP7 grade
(Spare cells and ECO 2, above). Its figures come from the trial layouts of
run 25, which were made to size the spares and the fill. The base that is
released was laid out again after the review's fixes.

Floorplan
~~~~~~~~~

The die (2,248.68 x 449.82 um), the eleven regions and the 168 signal pins
are copied from release 1.2's floorplan (``FLOORPLAN_REFERENCE_DEF``), so the
LEF's outline, pin names, layers, edges and positions are release 1.3's and
the satellite chip takes the new block in place of the old one. ECO 1's
fourteen registers and the patched decode add about 0.3% of cells. With the
spares the starting utilization is 59.0%, against release 1.2's 58.0%, and
the regions are planned at 53.2 to 62.4%.

Both ``presetn`` synchronizers (``apb_reset`` into ``pclk`` and
``cfg_reset`` into ``clk_adc``) stand fixed in the rows at the ``presetn``
pin, at the west edge of the control region (``APB_RESET_AT_PIN``), as on
the ASAP7 grade, so the reset reaches the register bus, the ``apb_pready``
gate and the handshakes over a few tens of microns.

Spare population
~~~~~~~~~~~~~~~~

A cluster is one row segment of 16 cells, 51.84 um long and 196 um2, with
the kit's cells for the kinds of the ASAP7 population. Its tie-low cell
drives every input of the other 15, and their outputs stay open.

.. list-table:: One IHP cluster
   :header-rows: 1

   * - kind
     - cell
     - number
   * - inverter
     - ``sg13g2_inv_1``
     - 2
   * - buffer
     - ``sg13g2_buf_1``
     - 1
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - AND-OR, AND-OR-invert, OR-AND-invert
     - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - XOR, XNOR
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - tie low, tie high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each

The kit has no AND-OR-22 or OR-AND gate with a true output, so the
population takes the inverting AND-OR and OR-AND forms and the inverters
make up the polarity. The spare flop's reset pin hangs on the tie net with
its other inputs, which holds it in reset until a change wires it in.

The reach of a cluster follows from IHP's own figures at the slow corner. A
spare at a routed distance d from its path adds two legs of wire: the
path's gate drives the leg out to the spare's input, and the spare drives
the leg back to the register. The flow's wire figures are 0.173 fF and
2.07 ohm a micron. ``scripts/spare_reach.py`` takes the Liberty tables of
an ``sg13g2_nand2_1`` as the path's gate (5 fF of its own load, 0.1 ns of
input slew) and of the ``sg13g2_a21o_1`` spare, which it drives with the
slew that the gate gives it on the longer leg, and adds each leg's RC.

.. code-block:: text

    route_um driver_ns  slew_ns spare_ns   rc_ns added_ns
         250     0.216    0.332    0.466  0.0224    0.705
         260     0.224    0.343    0.477  0.0242    0.724
         270     0.231    0.354    0.487  0.0261    0.744

- ``clk_adc`` at 5.556 ns: a change is planned, as on ASAP7, for a path with
  14% of the period of slack, 0.78 ns, and with the 5% late derate on the
  added delay 0.74 ns are left. That gives d = 267 um of route, or 222.5 um
  Manhattan from the register to the spare. A cluster spreads 25.9 um either
  side of its centre, so no register may lie more than 196 um from the
  nearest cluster's centre (``SPARE_DISTANCE``). The spare's output slew is
  then about 0.33 ns, far under the library's 2.5 ns limit. A linear
  estimate (the gate at a fixed 0.26 ns, the wire at 5.0 ps/fF) gives 193 um;
  the tables, which carry the slew, decide.
- ``pclk`` at 20 ns: the register bus's worst setup path has 6.75 ns of
  slack at the slow corner (run 25). A spare 500 um away adds about 1.2 ns
  by the same tables, three in series 3.6 ns, so ``pclk`` sets no bound.

Clusters are spread by query from the regions, in proportion to each
region's registers, at least one a region, as on ASAP7. The grid spans the
box around all of a region's boxes (``SPARE_GRID_BOX``), where ASAP7 takes
the largest box alone: half-band 2 is L-shaped, and with its largest box a
register in its arm under the output block lay 198.4 um from a cluster in
the placed trial. Forty-five clusters asked for give 46 after rounding.

.. list-table:: Clusters by region
   :header-rows: 1

   * - region
     - registers
     - clusters
   * - control
     - 952
     - 8
   * - front
     - 146
     - 1
   * - lane0 to lane3
     - 220 each
     - 2 each
   * - correlators
     - 216
     - 2
   * - sinc4
     - 487
     - 4
   * - halfband1
     - 916
     - 8
   * - halfband2
     - 1,712
     - 14
   * - output
     - 132
     - 1

That is 736 cells and 9,014 um2, 1.5% of the cell area with scan flops and
fill cells left out, under the 3% allowed. The spares stand fixed and
do-not-touch, their tie nets too, and the layout check measures every
register against the nearest cluster's centre on the placed layout. The
spare report, the scan check and the layout check treat them as on ASAP7.

ECO 2 at gate level
~~~~~~~~~~~~~~~~~~~

The change is the ASAP7 one: ``apb_pslverr`` rises for a write to index 0,
5 or 6, ID bit 0 falls and bit 1 rises. On IHP the scan flops give Q, so the
net on each of the three registers' D pins is its next state in true
polarity, and the change adds a term to it. The terms take only base nets
that run on Metal3 or below (see Routing in metal alone), which rules out
the buffered address bit 4, the buffered ``apb_pwrite``, the map decode's
``mapped`` output and the ready register's own D net, all of which run on
Metal4 or Metal5 in the trial layout. The gates therefore rebuild what they
need from nets that stay low:

- ``accept``: psel with no response pending, out of reset, taken again from
  the reset input of the NOR that drives the ready register's D
  (``registers._293_``) and the decode's accept inverted
  (``registers._002_``), ahead of the buffer whose copy runs on Metal4.
- ``registers._012_``: the decode's own AND of ``accept`` and the address
  unmapped; ``registers._160_``: a mapped write's accept, inverted;
  ``registers._015_``: address bit 4 inverted; ``registers._013_``: address
  bits 3 and 2 both low.
- ``apb_paddr[3]`` and ``apb_paddr[2]``: the nets that their input buffers
  drive.

.. list-table:: ECO 2 in IHP spares
   :header-rows: 1

   * - gate
     - kind
     - function
   * - ``accept``
     - NOR2
     - accept, out of reset
   * - ``index_4_low``
     - BUF
     - a4 inverted, a copy for the change's three loads
   * - ``index_0_n``
     - NAND2
     - not (a4 low and a3, a2 low)
   * - ``mapped_index_0``
     - NOR2
     - index 0 and not (accept and unmapped)
   * - ``prdata_1_next``
     - A21O
     - mapped_index_0 and accept, or the base's next state (bit 1 rises)
   * - ``prdata_0_n``, ``prdata_0_next``
     - INV, A21OI
     - the base's next state, unless mapped_index_0 and accept (bit 0 falls)
   * - ``write``
     - NOR2
     - a mapped write accepted, out of reset
   * - ``index_32_differ``
     - XOR2
     - a3 xor a2
   * - ``index_4_high``
     - INV
     - a4
   * - ``read_only_n``, ``read_only``
     - A22OI, INV
     - index 0, 5 or 6
   * - ``pslverr_next``
     - A21O
     - write and read_only, or the base's next state

A write to an unmapped address already sets ``apb_pslverr`` in the base, so
the mapped write stands in for any write there. ``registers._015_`` already
drives seven loads, so the change reads it through a buffer of its own and
stays within the library's fanout of 8, which ``eco2.tcl`` checks on every
touched net. That is three NOR2, three inverters, two A21O and one each of
BUF, NAND2, A21OI, A22OI and XOR2: 13 gates.
The control region's eight clusters hold 16 NOR2 and 16 inverters, so two
clusters serve. ``eco/eco2/gates_ihp.tcl`` lists the gates in the base's own
nets and ``eco/eco2/eco2.tcl`` takes for each the free spare of its kind
nearest the three registers. A gate may name its spare where the nearest
one's pins can't be reached. The names are those of the frozen synthesis,
and ``eco2.tcl`` stops if one is missing or a touched net runs above Metal3.
Equivalence (``equiv`` against the patched RTL's synthesis and ``rtl``
against the patched RTL) proves the result.

Metal fill
~~~~~~~~~~

The kit's density rules, which the base's limits add, count each layer's
drawn and filler shapes over the die (global) and in 800 um windows at a
400 um step (local).

.. list-table:: Density rules and the base before fill (run 25)
   :header-rows: 1

   * - layer
     - global
     - local
     - before fill, global (worst window)
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - 36.3% (35.9%)
   * - GatPoly
     - at least 15%
     -
     - 22.0%
   * - Metal1
     - 35 to 60%
     - 25 to 75%
     - 29.8% (29.1%)
   * - Metal2, Metal3
     - 35 to 60%
     - 25 to 75%
     - 7.7%, 9.6% (7.3%, 8.3%)
   * - Metal4, Metal5
     - 35 to 60%
     - 25 to 75%
     - 4.6%, 6.1% (3.9%, 4.3%)
   * - TopMetal1, TopMetal2
     - 25 to 70%
     -
     - 11.4%, 11.2%

Activ and GatPoly pass with the cells alone, so they get no fill, and a
device layer is never drawn over a cell. Every metal layer needs fill.
``flow/metal_fill.py`` draws it into the GDS's top cell alone, on each
layer's filler purpose (datatype 22), after the cells are merged. A layer's
fill depends only on that layer's own drawn and pin shapes and the die: the
free area is the die less 1 um at its edge and less the layer's shapes grown
by a clearance, cut into tiles on a grid that starts at the die's lower left
corner, and any piece narrower than the least width is dropped.

.. list-table:: Fill by layer
   :header-rows: 1

   * - layer
     - clearance to drawn metal
     - tile, space
     - least width
   * - Metal1
     - 0.8 um
     - 5.0, 0.42 um
     - 1.0 um
   * - Metal2, Metal3
     - 0.7 um
     - 5.0, 0.42 um
     - 1.0 um
   * - Metal4, Metal5
     - 1.5 um
     - 5.0, 0.42 um
     - 1.0 um
   * - TopMetal1, TopMetal2
     - 3.0 um
     - 10.0, 3.0 um
     - 5.0 um

The clearances are above the kit's 0.42 um (3 um on the top metals), to
keep the fill's capacitance low, and as large as each layer allows while
still near 40%. Metal2 and Metal3 are routed densely enough that 0.7 um is
their most. On release 1.2's layout this fill gives 41.1, 38.7, 38.5, 42.6
and 42.3% on Metal1 to Metal5 and 36.3 and 36.9% on the top metals.
``scripts/density_report.py`` prints each layer's density before and after
fill, with its worst local window, and fails on any bound missed; the
sign-off command runs the kit's own density rules. The kit's deck judges a
local window only where all 800 um of it lie inside the chip, which never
happens on a die 450 um high, so the local bounds rest on our report alone,
which takes each window over its part inside the chip. Activ passes with
1.2 points to spare, so a base with fewer cells would need Activ fill; the
report and the kit's global rule would both fail first.

The abstract covers the whole core on every layer that holds shapes
(``write_abstract_lef -bloat_occupied_layers`` where the GDS is filled), so
the chip's router draws no wire across the fill. Its outline and pins stay
release 1.3's, which ``scripts/lef_compare.py`` checks pin by pin, power
pins included.

Floating fill adds capacitance. Measured on release 1.2's filled layout,
fill of the same layer lies within 1 um of 12 to 14% of the Metal2 and
Metal3 wire edges (none on Metal4 and Metal5, at 1.5 um), and fill on a
neighbouring layer covers 19 to 40% of the wire area. Taking the fill as
grounded, the worst case, that adds about 0.003 fF a micron beside and
0.004 to 0.008 fF above and below, against about 0.17 fF a micron: at most
7% on a net. As an estimate, the capacitance of every net, of the clock
nets alone and of the data nets alone was raised by 7% in the released
base's SPEF (``scripts/spef_scale.py``) and timed again with the flow's
timer. Setup at the slow corner falls by 71 ps at most (+588 to +518 ps in
the flow's timer, against +543 ps at sign-off), and hold at the fast corner
moves between -0.4 and +4.5 ps. With every net raised, the ``clk_adc`` mean
arrival at the slow corner rises from 1200.6 to 1216.4 ps, 2.9 ps over
release 1.3's 1213.5 ps, its skew falls from 118.9 to 107.4 ps and its clock
power rises from 8.296 to 8.416 mW. The sign-off command extracts from the
database, which has no fill, so its figures leave this out.

ECO 2 redraws wires on Metal1 to Metal3 only. Its GDS gets the same script
in the ECO's mode: fill is drawn again on Metal1, Metal2 and Metal3, and
every other layer's fill is copied from the base's GDS as it stands
(``FILL_KEEP_FROM``, ``FILL_LAYERS``), so the mask compare can hold every
other layer, fill included, to the base's. A copied fill could be stale, so
the ECO's checks also fill the ECO's GDS afresh on every layer and require
the result to equal its GDS layer for layer. Activ and GatPoly carry no
fill on either level, so their fill is unchanged by construction.

Clock
~~~~~

The clock structure is release 1.2's: spine drivers at the ``clk_adc`` pin,
one tap per region and the gates with more than 64 registers as roots of
their own, a tree from each root, and ``pclk`` as a plain tree from its pin
at the west end, where all its registers are. ECO 1's fourteen registers
are now in the netlist from synthesis, each in its block's region, so each
hangs on a leaf of its own region's tree, and ``pclk`` gets no far leaves.
``scripts/clock_leaves.tcl`` checks that for every working register (spare
flops, whose clock pins hang on their tie nets, are left out by name): its leaf
stands in its region (or the channel beside it), and for ``clk_adc`` its
tree starts at that region's tap or at a gate root of the same region. On
release 1.3's ECO 1 layout it fails on the two ``pclk`` registers of run 15,
and ``make`` also runs it on the base with one lane 0 register moved onto a
lane 3 leaf, where it must fail.

The balance of the roots is judged at the slow corner, on wires estimated
from the placement, and skew is reported at the slow, typical and fast
corners after routing. In the first trial the balance's pass over all roots
left the roots' middles 108 ps apart, and the routed tree had 163.8 ps of
skew at the slow corner, over release 1.3's 130.1 ps. Release 1.5's trim
(``CLOCK_BALANCE_TRIM``) puts right the root furthest from the aim alone,
one at a time, by one delay cell more or less with the best cells for each.
It had not run on IHP because the pass already ended within the 150 ps
tolerance. That is the finer trim at the roots that run 13 did not try.

With the trim run down to 60 ps, the first trial's routed skew fell to
91.9 ps, under the 110 ps of the pending row ``clock_skew_ihp``. The 60 ps
did not hold up: on layouts whose spare grid or count differed, the trim
stopped 72 to 81 ps apart, because no single root then came nearer the aim
by one cell more or less. The base is therefore trimmed to 90 ps. On the
released base (46 clusters on the regions' bounding boxes) the trim ended
79 ps apart, and the routed tree has 118.9 ps of skew at the slow corner,
68.7 ps at typical and 51.9 ps at fast, under this release's 130.1 ps but
over the pending row's 110 ps. How the routed skew follows the balance's
spread varies from layout to layout: with 80 ps left by the balance, one
trial routed to 128.3 ps and another to 165.3 ps (run 25).

Insertion and clock power follow from the latest roots, the gate roots of
the half-band 2 delay lines and the LMS unit, whose trees each take four to
five levels below one clock gate. The trim raises the early roots toward
them. On the released base the mean arrival at the slow corner is 1200.6 ps
(the largest 1255.0 ps), under release 1.3's 1213.5 ps, which its record
gives as its insertion. Clock power is 8.296 mW against release 1.3's
8.112 mW, and stays open; the structures tried are in the run record.

Routing in metal alone
~~~~~~~~~~~~~~~~~~~~~~

The change may redraw Metal1 to Metal3 and Via1 and Via2. The nets whose
connections change lose their wires and are drawn again whole on Metal2 and
Metal3 (pins on Metal1), in a scratch session where every other routed net
is held as special wiring (``flow/route_held.tcl``), and are spliced back
into the layout (``flow/splice_nets.py``). A base net routed again must
therefore lie wholly on Metal1 to Metal3, and ``eco2.tcl`` stops if one
does not. IHP's patches of access metal can be odd in both directions, which
a DEF special wire cannot hold, so the scratch layout holds such a patch as
two boxes one unit narrower that cover it exactly.

Three checks prove the change metal-only: sign-off's ``frozen`` check with
``base_layers`` (every cell of the base, fill included), ``clock_tree``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``layers`` Metal4,
Metal5, the top metals and their vias; ``scripts/mask_compare.py`` on the
GDS pair, fill included, allowing only Metal1 to Metal3 and Via1 and Via2
in any purpose; and the spare report with each spare in use.

Cost
~~~~

.. list-table:: The base (run 25) against release 1.2's IHP layout
   :header-rows: 1

   * - figure
     - release 1.2
     - second base
   * - utilization at the floorplan, scan flops and spares counted
     - 58.0%
     - 59.0%
   * - regions planned, final
     - 52.2 to 59.8%, 62.2 to 64.1%
     - 53.2 to 62.4%, 63.3 to 67.2%
   * - setup at slow, hold at fast (sign-off)
     - +415.7 ps, +28.7 ps
     - +542.8 ps, +50.0 ps
   * - spare leakage at typical / slow
     - none
     - 0.095 / 0.311 uW, 1.2 / 0.9% of the layout's
   * - static IR drop, worst rail (sign-off, from the pins)
     - 0.094%
     - 0.089%

ECO 3: the configuration crossing
---------------------------------

ECO 3 mends two faults of the configuration crossing (``dec_cfg_sync``)
that every product carried up to release 1.7.

- A write burst could apply in part. The ``pclk`` side copied the bank into
  its held transfer register at the edge that ended the access phase of a
  burst's first write, so that write crossed alone, and a dump boundary
  between it and the next transfer applied it without the rest of the burst
  for a whole window.
- A minimum ``presetn`` pulse whose fall the ``pclk`` synchronizer resolves
  an edge late resets the ``pclk`` side only after ``presetn`` has risen.
  The ``clk_adc`` side, released by its own synchronizer two edges after the
  rise, then took the bank request from before the reset (an odd number of
  transfers leaves it at 1) for a new one and loaded the held bank, which
  has no reset. The old settings became active at the next boundary while
  the registers read their reset values.

The mends are two terms in the RTL (``eco/eco3/rtl.patch``, on ECO 1's and
ECO 2's sources alike):

- A transfer starts only at a ``pclk`` edge where ``apb_psel`` is low, so
  every write of a burst waits in ``bank_pending`` and the burst crosses
  whole at the first idle edge after it. A single write crosses one
  ``pclk`` edge later than before, which the specification's window of
  ``4 * Tpclk + 16 * Tadc`` still covers. Software that holds ``apb_psel``
  high without a break also holds off every transfer, as the definition of
  a burst says.
- ``cfg_settled``, the ``clk_adc`` side's one-edge hold after its
  synchronizer, rises only once the synchronized bank request reads zero.
  After a normal reset the ``pclk`` side has forced the request to zero long
  before, so nothing moves. In the late case with the request at 1 every
  ``clk_adc`` handshake waits until the ``pclk`` side's reset has cleared
  it, and the loaded bank keeps its reset values. With the request at 0
  nothing waits and nothing stale can load. In both cases the coefficient
  mirror, OVERFLOW and SATURATED handshakes start from toggle pairs that
  agree once both sides have been reset: the ``clk_adc`` side requests and
  the ``pclk`` side only acknowledges, so a mismatch in between gives at most
  one more transfer of a held pair that stays still, or a set of a status
  bit that the ``pclk`` reset then clears.

Why an ECO on each layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is a few gates in one small unit. Three products have spare
cells (the 1.4 GHz grade, the compact derivative and the second IHP base),
so their change is made in metal alone, and their cell masks and the clock
tree are those of the signed-off layouts. The 1.2 GHz block on release 1.2's
base has no spares, so its gates are placed and routed by ECO 1's placement
script on ECO 1's layout, with every cell held. A new run from synthesis
would have given four new layouts to close again, at 1.2 and 1.4 GHz with
under 15 ps of setup slack, for three gates of logic.

.. list-table:: ECO 3 levels
   :header-rows: 1

   * - level
     - starts from
     - gates
     - layers that differ from the start's GDS (run 27)
   * - ``dec_asap7_eco3``
     - ``dec_asap7_eco1``
     - OR2, INV, OA21 added and placed
     - the base layers where the three gates and their fillers stand, M1 to M5, V0 to V4
   * - ``dec_asap7_1400mhz_eco3``
     - ``dec_asap7_1400mhz_eco2``
     - NOR2, two INV, OA21 from spares
     - M2 to M5, V1 to V4
   * - ``dec_asap7_compact_eco3``
     - ``dec_asap7_compact``
     - NOR2, two INV, OA21 from spares
     - M2 to M4, V1 to V3
   * - ``dec_ihp_spares_eco3``
     - ``dec_ihp_spares_eco2``
     - NOR2, three INV, O21AI from spares
     - Metal1 to Metal3, Via1, Via2

ECO 3 at gate level
~~~~~~~~~~~~~~~~~~~

On ASAP7 synthesis builds the inverted start as one AO332 gate, idle with
a write pending or just made, and it has two loads: the OR that selects
the held registers' old value and the AND that feeds the request and
pending registers. A NOR2 with ``apb_psel`` and an inverter give the same
signal with psel ORed in, and both loads move to it. ``cfg_settled``'s new
next state is an OA21 of its own output (through an inverter, since
ASAP7's scan flops give only QN), the synchronized request inverted (the
synchronizer's own QN) and the synchronizer's output, which was its D
before. On the 1.2 GHz block the OR2 that the full library offers replaces
the NOR2 and inverter.

On IHP synthesis builds the start from the handshake's idle state (an
XNOR), whose two loads are the start gate and the pending register's NOR3.
An inverter and a NOR2 with ``apb_psel`` give idle with psel low, and both
loads move to it. ``cfg_settled``'s next state is an O21AI of its output,
the synchronized request inverted and the synchronizer's output, and an
inverter. Two inverters of the nearest cluster are taken or shut in by held
wires, and ``cfg_settled`` lies beside another cluster, so its two gates
name their spares there.

``eco/eco3/eco3.tcl`` is ECO 2's spare script with one addition: a gate's
input pin may move to a net of the change (``eco_pins``). The gate files
(``eco/eco3/gates_*.tcl``) name the nets of each frozen layout, and the
script stops where a name is missing or a touched net runs above the
layers that the change may redraw. On the 1.4 GHz grade the synchronizer's
buffered output, which ``cfg_settled``'s D leaves, runs on M5, so there the
change redraws M5 and V4 too. Equivalence (``equiv`` and ``rtl`` against the
patched RTL) proves each result, and the ``frozen`` check and the mask
compare hold each layout to its layers.

ECO 4: the staged bank
----------------------

ECO 4 mends the two cases that ECO 3's crossing still got wrong, on every
product.

- A burst whose bank was ready while the transfer before it was still out
  waited for the next edge with ``apb_psel`` low. After unbroken traffic
  that could be any time later, so the window did not hold. This needs a
  slow ``clk_adc`` against ``pclk`` (the RTL shows it at ratios 2.0 to 2.7)
  or, at the products' own ratios, an acknowledge synchronizer that takes its
  edge more.
- A write set up as ``presetn`` fell could still load its bank after a
  minimum pulse. With the ``pclk`` reset synchronizer late, the write starts
  its transfer at the third edge, just before ``presetn`` rises. When the
  request arrived at the ``clk_adc`` side one edge after ``cfg_settled`` had
  checked it, the side took it, loaded the held bank, and loaded it again
  when the ``pclk`` reset pulled the request back.

The RTL change is in ``eco/eco4/rtl.patch``, the same on every product.

- The ``pclk`` side takes the bank at the first edge with ``apb_psel`` low
  after a change, as before. If the handshake is busy it copies the bank
  into a staged register (``bank_stage_*``, 26 bits, flag ``bank_staged``)
  instead of leaving it pending. The staged bank moves into the held
  register and toggles the request at the first edge where the handshake is
  idle, whatever ``apb_psel`` is then, so writes made in the meantime stay
  out of it and cross with their own burst. A bank taken while another is
  staged replaces it.
- The bank's ``clk_adc`` side (its acknowledge and the loaded bank) is held
  in reset by ``bank_live`` instead of ``cfg_live``. ``bank_live`` rises
  only after a two-flop synchronizer of the ``pclk`` side's own reset
  (``apb_reset_seen_sync``) has read it asserted and then released, both
  since the side's own reset began: ``apb_reset_passed`` is cleared while
  ``cfg_rst_n`` is low, unless the ``pclk`` reset is seen at that edge. The
  ``pclk`` side pulls the request to zero in its reset, so from then on the
  request that the side reads is one made after the reset. The other
  handshakes keep ECO 3's ``cfg_live``, so the status and mirror figures
  after a reset are unchanged.

Two zero reads of the request before ``cfg_settled`` rises would close the
case above, but not one where ``presetn`` rises just before the request
toggles with a ``clk_adc`` edge between the two, and on every handshake they
would delay the status restarts by one edge. Waiting for the ``pclk`` reset
itself does not depend on where the edges fall.

The window of ``4 * Tpclk + 16 * Tadc`` still holds with both changes, with
every synchronizer taking its edge more. The earlier transfer started at or
before the burst's last access phase ended. It returns, and the staged bank
starts, at most ``4 * Tadc + 4 * Tpclk`` after it started: up to three
``clk_adc`` edges for the request, one for the acknowledge, and three
``pclk`` edges for the acknowledge's synchronizer and one more for the start.
The staged bank then loads within four ``clk_adc`` edges and its strobe
reaches the dump logic one edge later, ``4 * Tpclk + 9 * Tadc`` after the
burst in all. Before ECO 4 the same bound held only when the bus was idle
once the earlier transfer had returned. The bank's wait after a reset ends
at the latest four ``clk_adc`` edges after the ``pclk`` side's release (one
``pclk`` edge later with a late synchronizer), and the first write after
the reset starts its transfer at release edge 5 at the earliest, after the
wait.

Why placed cells on every product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change needs 31 registers. The three products with spares have one
spare flop in each of their 45 or 46 clusters along the whole strip, and
only a few clusters lie near the register bus, so a metal-only change would
have run most of the staged bank's wires and its clock across the strip.
On every product the cells are therefore placed among the ECO 3 layout's,
as ECO 1's and ECO 3's were on the 1.2 GHz block, and every cell of the
start layout keeps its place and master. A new run from synthesis would
have given four layouts to close again at 1.2 and 1.4 GHz with about 10 ps
of setup slack, for a change at the west end of the strip.

The gate-level patch is the fan-in cones of the new registers and of the
56 registers whose inputs change (the held bank and the request and pending
flags on the ``pclk`` side, the loaded bank, its strobe and the acknowledge
on the ``clk_adc`` side), taken from the patched RTL's synthesis by ECO 1's
cone script, which reuses a gate of the start layout wherever one has the
same function and inputs. ``eco/eco4/eco4.tcl`` is ECO 1's placement script
with three additions:

- Where every leaf of the clock root is full and none lies within a
  hundredth of the period of the reference's edge, a register takes the
  nearest leaf that the ECO has added, or else a new one: a buffer of the
  full leaf's master on the nearest net of the level above with room. On
  IHP, whose ``pclk`` leaves held the Liberty fanout limit of eight, three
  leaves are added for the staged bank. On ASAP7 every new register finds
  room on an existing leaf.
- A spare that ECO 2 or ECO 3 wired into the logic that the patch replaces
  is tied back to its cluster's tie net and keeps its place.
- Every start cell is locked in place while the repairs run, since the
  repair's legalization otherwise moved one held gate by a site on IHP.

Equivalence (``equiv`` and ``rtl`` against the patched RTL) proves each
result, and the ``frozen`` check holds every start cell to its place and
the clock tree to its cells and sinks, with the new registers, the three
IHP leaf buffers and the swept gates listed.
