Integration notes
=================

Raisin-DEC is a flat hard block with one instance per receive channel: eight on
the ASAP7 radio SoC and two on the IHP satellite receiver. This page lists what
the chip around it must provide and what it can rely on. Ports and registers
are in :doc:`interface`.

Clocks
------

``clk_adc`` is the modulator clock divided by four, generated outside the block
and delivered to the pin at the middle of the south edge. Its modulator-side
data must be launched from the same divided clock, so that the front end and
the block agree on which word is which. ``pclk`` is the APB clock and has no
phase relation to ``clk_adc``. Both clocks run at the shift rate in scan shift.

Resets
------

``rst_adc_n`` and ``presetn`` are active low and may change at any time. Each
must stay low for at least three rising edges of its running clock, because
the block's synchronizers are plain flip-flops that assert the reset on a clock
edge. Either may be applied alone:

- ``rst_adc_n`` alone restarts the datapath and the calibration from their
  reset state and keeps the register settings.
- ``presetn`` alone returns the registers to their reset values. The datapath
  keeps running, and the reset values reach it at its next dump boundary.

Power-up needs both. Settings written while ``rst_adc_n`` is held low apply
from the first word after it is released, which is the usual bring-up order.

Bring-up
--------

1. Hold ``rst_adc_n`` low, release ``presetn``.
2. Write DELAY with the front end's dither round trip in ``clk_adc`` cycles
   (from the edge that updates ``mod_dither`` to the edge that registers the
   word carrying that dither), and DUMP, STEP and FREEZE as needed.
3. Release ``rst_adc_n``. The first word is taken at the third ``clk_adc``
   edge after release, and the gain and coupling estimates start to settle
   from their reset values (1.0 and 0).

The coupling estimate is only right on a busy input. On a slow tone with
little noise the residue follows the signal, and the coupling correlator
drifts away from the true value, so software should set FREEZE while the
input is such a tone and release it on normal traffic.

A later change of DUMP, STEP, DELAY or FREEZE takes effect at a dump boundary,
and software must allow up to ``4 * Tpclk + 16 * Tadc`` after its last write
for that. GAIN and COUPLING show the current estimates, updated within two
handshake round trips. Read GAIN first: that read also captures the matching
COUPLING value.

Output link
-----------

The down-converter sees one sample every four clocks at full rate. It may hold
``ddc_ready`` low for a while, since the block buffers two samples. Beyond
that, samples are dropped and STATUS.OVERFLOW is set until software clears it.

From release 1.3, STATUS.SATURATED is set when the output saturator clips a
sample. Software that sees it can back off the gain ahead of the block and
clear the bit by writing 0x2, which leaves OVERFLOW as it is. ID reads
0x5244_0101 on release 1.3 and 0x5244_0100 on release 1.2.

Power
-----

The block's power pins are stripes on the top power layer along the strip (M9
on ASAP7, TopMetal2 on IHP). The static IR-drop figures in the run records are
the block's own drop from those pins to the cells, against the block's limits
of 2% (ASAP7) and 3% (IHP). The drop of the chip's grid down to the pins comes
on top of that, so the chip's budget must allow for both.

Test
----

In test mode (``test_mode`` high) the reset synchronizers are bypassed, so the
tester drives both resets directly. ``scan_en`` shifts nine chains, eight on
``clk_adc`` and one on ``pclk``, through ``scan_in`` and ``scan_out`` on the west
edge, and opens every clock gate.

ASAP7 1.4 GHz grade
-------------------

Release 1.4 adds a second ASAP7 block for a modulator at 5.6 GS/s, with
``clk_adc`` at 1.4 GHz and 350 MS/s at the output. Its die, LEF outline,
signal pins (names, layers, shapes and positions) and power pins are release
1.3's, so a chip floorplan made for the 1.2 GHz block takes it unchanged.
Its registers, reset behaviour and output stream are release 1.3's too, and
ID reads 0x5244_0101 on both grades, so software cannot tell them apart.
What an integrator sees differ:

.. list-table:: The two ASAP7 grades at the chip's boundary
   :header-rows: 1

   * - item
     - 1.2 GHz (release 1.3)
     - 1.4 GHz (release 1.4)
   * - ``clk_adc`` period in the block's SDC
     - 833.3 ps
     - 714.2 ps
   * - time outside the block on ``mod_`` (40%) and ``ddc_`` (45%)
     - 333.3 and 375.0 ps
     - 285.7 and 321.4 ps
   * - longest front-end round trip that DELAY covers (15 edges)
     - 12.5 ns
     - 10.7 ns
   * - ``clk_adc`` earliest to latest register in the Liberty views, slow / typical / fast
     - 127 to 158, 93 to 117, 75 to 97 ps
     - 129 to 158, 95 to 121, 76 to 101 ps
   * - workload power at TT, static IR drop of the block's own grid
     - 12.3 mW, 0.73%
     - 14.6 mW, 0.95%
   * - views
     - ``build/eco1/asap7/final/``
     - ``build/asap7_1400mhz/final/``

DELAY counts ``clk_adc`` edges, so a front end whose round trip is fixed in
time needs a larger DELAY on the faster grade: a round trip of 6 ns is 7.2
edges at 1.2 GHz and 8.4 at 1.4 GHz. A round trip longer than 10.7 ns does not
fit the faster grade's range. The ``pclk`` rate (200 MHz), the APB timing and
scan shift (100 MHz) are the same on both. The block's own IR drop is still
measured from its M9 pins, and the chip's grid down to them comes on top. The
grade's views are built by ``make grade`` and read back by
``make grade-checks``, with the same file names as the release's, and their
ports against the flat timing differ by at most -18.1 ps (slow, an
``apb_pwdata`` hold arc), inside the same -25 to +8 ps window (run 18).

ECO 2 on the 1.4 GHz grade
--------------------------

From release 1.5 the 1.4 GHz grade is built with spare cells in its base
layers, and ECO 2 (``dec_asap7_1400mhz_eco2``) is made on that base in metal
alone: only M1 to M4 and V1 to V3 differ from the base's masks. The die, LEF
outline, pins and power pins stay release 1.3's, so the chip floorplan is
unchanged, and a chip that has taped out with the base can take ECO 2 as a
metal re-spin.

What the chip sees change with ECO 2:

- Software: a write to ID (0x00), GAIN (0x14) or COUPLING (0x18) now ends
  with ``apb_pslverr = 1``. It changed nothing before and changes nothing now.
  A driver that wrote to these addresses and checked the error must expect
  it. ID reads 0x5244_0102, so software can tell ECO 2 from the base
  (0x5244_0101) and from release 1.2 (0x5244_0100).
- Timing: ``clk_adc`` slack is the base's at every corner. The ``pclk``
  paths into the three changed registers are up to 18 ps longer at SS, with
  1.76 ns of setup slack left, and the Liberty views are written from the
  ECO's own layout.
- Views: built by ``make eco2`` in ``build/eco2/asap7_1400mhz/final/`` and
  read back by ``make eco2-checks``, with a LEF equal to the base's.
- Test: the nine scan chains and their order are the base's. The 45 spare
  scan flops are on no chain, and the test program does not change.

The 720 spare cells (2.1% of the cell area) leak about 1 uW at SS, 1.5% of
the block's leakage. The grade's base without ECO 2 is still built by
``make grade`` and reads ID 0x5244_0101. Release 1.4's grade, without
spares, is built from its own commit (9534c56); its layout differs from the
base's inside the block only, not at its boundary. The 1.2 GHz ASAP7 and
the IHP blocks have no spares, so any change to them needs new base layers.

ASAP7 compact derivative
------------------------

From release 1.6 the 1.2 GHz ASAP7 block also comes as a compact derivative
(``dec_asap7_compact``) for the eight-channel radio. It keeps the 1.2 GHz
block's clock, corners, port budgets, ports and pin layers, and each edge's
pins in the same order, on a die 17.5% smaller. Its function is ECO 2's: ID
reads 0x5244_0102 and a write to ID, GAIN or COUPLING ends with
``apb_pslverr = 1``, as on the 1.4 GHz grade with ECO 2, where the 1.2 GHz
block of release 1.3 reads 0x5244_0101 and accepts those writes silently. It
carries 688 spare cells in its base layers for later changes in metal alone.

.. list-table:: The 1.2 GHz block (release 1.3) and the compact derivative at the chip's boundary
   :header-rows: 1

   * - item
     - 1.2 GHz block
     - compact derivative
   * - LEF outline
     - 181.17 x 36.18 um, 6,554.7 um2
     - 164.16 x 32.94 um, 5,407.4 um2
   * - die area of eight channels
     - 52,438 um2
     - 43,259 um2, 9,178 um2 less
   * - signal pins
     - 99 west (M4), 51 south and 18 north (M5)
     - the same names, layers, edges and order; moved along the shorter edges
   * - power pins
     - 16 VDD and 17 VSS shapes on M9
     - 15 each on M9
   * - ``clk_adc`` earliest to latest register in the Liberty views, slow / typical / fast
     - 127 to 158, 93 to 117, 75 to 97 ps
     - 113 to 142, 82 to 108, 65 to 90 ps
   * - ``pclk`` in the same views
     - 73 to 82, 53 to 60, 42 to 47 ps
     - 57 to 63, 42 to 46, 33 to 37 ps
   * - workload power at TT, static IR drop of the block's own grid
     - 12.3 mW, 0.73%
     - 12.4 mW, 0.95%
   * - ID, read-only writes
     - 0x5244_0101, no error
     - 0x5244_0102, ``apb_pslverr = 1``
   * - views
     - ``build/eco1/asap7/final/``
     - ``build/asap7_compact/final/``

A chip floorplan made for the 1.2 GHz block must move its neighbours and
its top-level routes to the new pin positions, which ``scripts/lef_compare.py
--order`` lists pin by pin against the 1.2 GHz LEF. The pin order along
each edge is the same, so the routes to the modulator, the down-converter
and the register bus keep their order and need no crossing. The clock tree
is 7 to 16 ps shorter at its latest register, which the chip's tree
balances against the views. The views are built by ``make compact`` and read back by
``make compact-checks``. The scan chains have the 1.2 GHz block's count and
clocks, and the 43 spare scan flops are on no chain.

IHP second base and ECO 2
-------------------------

From release 1.7 the satellite receiver's block comes on a second IHP base
(``dec_ihp_spares``) with spare cells and metal fill, and with ECO 2 made
on that base in metal alone (``dec_ihp_spares_eco2``). ECO 2 is the
product's level: ID reads 0x5244_0102 and a write to ID, GAIN or COUPLING
ends with ``apb_pslverr = 1``, as on the ASAP7 products with ECO 2. Release
1.3's block on release 1.2's base (``dec_ihp_eco1``, ID 0x5244_0101) is
still built.

What the satellite chip's integrator sees change:

- Outline and pins: none. The LEF's outline, pin names, directions, layers
  and shapes, power pins included, are release 1.3's, which
  ``scripts/lef_compare.py`` checks pin by pin, so the new block drops into
  the old one's place.
- Obstructions: the LEF now covers the whole core on every layer that holds
  shapes, Metal1 to TopMetal2, because the fill takes most of the room that
  release 1.3's detailed obstructions left open. A chip route that crossed
  the block through those gaps must go round it, and the chip's power mesh
  joins the block at its TopMetal2 pins as before.
- Metal fill: the block is filled inside to the kit's density rules on
  Metal1 to Metal5, TopMetal1 and TopMetal2 (datatype 22, in the block's top
  cell). The fill keeps each layer's own clearance from the die edge (1 um
  on Metal1 to Metal3, 1.5 um on Metal4 and Metal5, 3 um on the top
  metals), so the chip's shapes along the edge and a second instance
  abutted keep the kit's spacing. The chip's fill must keep out of the
  block's outline; Activ and GatPoly pass inside it without fill.
- Timing: the Liberty views are written from the layout, whose extraction
  has no fill. As an estimate the fill costs up to 71 ps of setup at the
  slow corner, against 543 ps of sign-off slack, moves hold by under 5 ps
  and adds up to 16 ps to the clock's arrival (see :doc:`implementation`,
  Metal fill).
- Software: the ID and the read-only writes, as above.
- Test: nine scan chains with the same clocks; the 46 spare scan flops are
  on no chain.

.. list-table:: Release 1.3's IHP block and the second base with ECO 2 at the chip's boundary (run 25)
   :header-rows: 1

   * - item
     - release 1.3 (``dec_ihp_eco1``)
     - second base with ECO 2
   * - LEF outline and pins
     - 2,248.68 x 449.82 um, 170 pins on Metal2, Metal3 and TopMetal2
     - the same
   * - ``clk_adc`` mean arrival and skew at the slow corner (own)
     - 1213.5 ps, 130.1 ps
     - 1200.6 ps, 118.9 ps
   * - workload power at slow / typical / fast (own)
     - 42.94 / 52.12 / 64.49 mW
     - 43.06 / 52.28 / 64.70 mW (the base)
   * - spare cells
     - none
     - 736, 13 of them in use by ECO 2
   * - views
     - ``build/eco1/ihp/final/``
     - ``build/eco2/ihp_spares/final/``

The views are built by ``make ihp-eco2`` and read back by ``make
ihp-eco2-checks``. A later change to the IHP product can again be made in
metal on the same base, from the spares that ECO 2 left free.

ECO 3 on every product
----------------------

From release 1.8 every product carries ECO 3 (levels ``dec_asap7_eco3``,
``dec_asap7_1400mhz_eco3``, ``dec_asap7_compact_eco3`` and
``dec_ihp_spares_eco3``), made on the product's release 1.7 layout. The
ports, pins, outline and LEF are unchanged, and ID still reads 0x5244_0102
(0x5244_0101 on the 1.2 GHz block).

What software sees change:

- The writes of a burst (accesses with ``apb_psel`` high from one to the
  next, with no idle ``pclk`` cycle) take effect together at one dump
  boundary. A driver that writes STEP, DUMP, DELAY and FREEZE back to back
  gets them applied as one bank.
- A burst's bank is taken at the first ``pclk`` edge where ``apb_psel`` is
  low. A master that keeps ``apb_psel`` high for a long run of accesses,
  such as back-to-back polling of STATUS, holds the settings back until it
  pauses for one cycle. The window of ``4 * Tpclk + 16 * Tadc`` counts
  from the end of the run.
- After a ``presetn`` pulse, the loaded bank returns to the reset values,
  also when the ``pclk`` synchronizer takes its edge more.

The views are built by ``make eco3`` in ``build/eco3/<product>/final/``
(product ``asap7``, ``asap7_1400mhz``, ``asap7_compact`` or ``ihp_spares``)
and read back by ``make eco3-checks``. Each product's LEF equals its start
layout's, which ``scripts/lef_compare.py`` checks. The three products with
spares keep their cell masks, and the 1.2 GHz block gets three new cells
placed among ECO 1's.

ECO 4 on every product
----------------------

From release 1.9 every product carries ECO 4 (levels ``dec_asap7_eco4``,
``dec_asap7_1400mhz_eco4``, ``dec_asap7_compact_eco4`` and
``dec_ihp_spares_eco4``), made on the product's ECO 3 layout. The ports,
pins, outline and LEF are unchanged, and ID reads as before. Software sees
two cases change, both toward what the specification already stated:

- A burst that ends while the transfer of the burst before it is still out
  now crosses as soon as that transfer returns, whatever the bus does next,
  so the window of ``4 * Tpclk + 16 * Tadc`` holds after any traffic. A
  driver needs no idle cycle after its writes.
- After a minimum ``presetn`` pulse, the loaded bank keeps the reset values
  whichever synchronizers resolve late, including for a write set up as
  ``presetn`` fell.

The views are built by ``make eco4`` in ``build/eco4/<product>/final/`` and
read back by ``make eco4-checks``. Each product's LEF equals its start
layout's. The change adds 31 registers and about 180 gates next to the
register bus on every product and removes about 100, more than the spares
near it hold, so its cells are placed among the start layout's, every one of
which keeps its place. On IHP the ``pclk`` leaves were full at the fanout
limit, and three leaf buffers are added for the new registers. The spares
are left as they were, but for the two on each product with spares that
ECO 2 and ECO 3 had wired into the logic that ECO 4 replaces, which are tied
off again.

Hand-off
--------

The chip gets the block as a set of views in ``build/<kit>/final/``, built
from the routed layout by ``make final``. The file names are the same on both
kits. Before they are handed over, ``make -f mk/handoff.mk KIT=<kit>
handoff-check`` reads them back in a fresh run of the open tools (see below).
Figures in this section are from run 14, the release run of release 1.2.

Release 1.3 is built by ECO 1 on release 1.2's layouts. Its views have the
same names in ``build/eco1/<kit>/final/``, built by ``make eco`` and read back
by ``make -f mk/eco.mk KIT=<kit> checks``. Their pins have the same names,
directions, layers and shapes as release 1.2's on both kits. On IHP the
antenna figures of two pins (``apb_prdata[1]`` and ``apb_paddr[3]``) differ,
because nets behind them changed.

.. list-table:: Views of each kit
   :header-rows: 1

   * - file
     - target in ``mk/flow.mk``
     - corner
     - use
   * - ``raisin_dec.gds``
     - ``gds``
     - none
     - layout for the chip's GDS merge, DRC and LVS
   * - ``raisin_dec.lef``
     - ``views``
     - none
     - abstract for the chip's floorplan and router
   * - ``raisin_dec_slow.lib``
     - ``views``
     - ASAP7 SS 0.63 V 100 C, IHP slow 1.08 V 125 C
     - setup timing of the chip
   * - ``raisin_dec_typical.lib``
     - ``views``
     - ASAP7 TT 0.70 V 25 C, IHP typical 1.20 V 25 C
     - typical timing and power
   * - ``raisin_dec_fast.lib``
     - ``views``
     - ASAP7 FF 0.77 V 0 C, IHP fast 1.32 V -40 C
     - hold timing of the chip
   * - ``raisin_dec.v``
     - ``views``
     - none
     - final netlist without fill cells, for gate-level runs, equivalence and flat chip timing
   * - ``raisin_dec.spef``
     - ``views``
     - one extraction for all corners
     - parasitics of that netlist
   * - ``raisin_dec.sdc``
     - ``views``
     - none
     - the block's constraints as the layout wrote them, with port budgets and port drivers
   * - ``raisin_dec_views.sdc``
     - ``views``
     - none
     - the same without the port drivers, from which the Liberty views are made
   * - ``raisin_dec.def``
     - ``final``
     - none
     - routed design, read by the GDS merge and the pin table
   * - ``scan_chains.tsv``
     - ``final``
     - none
     - order of the nine scan chains for the tester

The GDS fills every row with filler cells but holds no metal fill, so the
chip's fill must cover the block, and the block's metal density has not
been checked.

Each Liberty view is a timing model of the whole block at one corner, written
under the flow's own constraints, which run the functional clocks with
``scan_en`` free and ``test_mode`` held at 0. So ``test_mode`` has no arc, the
scan ports are timed at the functional clock periods, and ``apb_penable``,
which the register bus never reads, has no arc either.

The port budgets in the SDC count from the mean clock arrival at the block's
registers. The Liberty views count from the clock pin instead, with the
block's insertion delay already in their setup and hold constraints, so the
chip times the block's ports against its own clock at that pin. Note that the
clock-to-output and insertion delays of the views carry no on-chip variation
derate, while the setup and hold constraints were taken with the block's 5%
derate. The chip's own derate must therefore be applied to the block as to
any other cell, which is also how we check the views.

Power pins and obstructions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Supply pins, from the LEF
   :header-rows: 1

   * - kit
     - pin
     - layer
     - stripes
     - width
     - placement
   * - ASAP7
     - ``VDD``
     - M9
     - 16
     - 1.6 um
     - vertical, 10.8 um pitch, x = 8.38 to 170.38 um, from y = 1.07 um for 34.04 um
   * - ASAP7
     - ``VSS``
     - M9
     - 17
     - 1.6 um
     - vertical, 10.8 um pitch, x = 2.98 to 175.78 um, same span
   * - IHP
     - ``VDD``
     - TopMetal2
     - 11
     - 2.2 um
     - horizontal, 37.8 um pitch, y = 31.03 to 409.03 um, from x = 3.84 um for 2,240.6 um
   * - IHP
     - ``VSS``
     - TopMetal2
     - 12
     - 2.2 um
     - horizontal, 37.8 um pitch, y = 12.13 to 427.93 um, same span

Positions are the lower or left edges of the stripes, from the block's
south-west corner. ``VDD`` and ``VSS`` alternate half a pitch apart.

The LEF obstructs every routing layer over the block's own wires and the
core. On ASAP7 these are M1 to M7 shape by shape, M8 with the six straps of
the block's mesh and M9 with the supply stripes, and the threshold implant
layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP), so the chip's technology
LEF must define those, as the kit's does. On IHP they are Metal1 to Metal5
shape by shape, TopMetal1 over the core, and TopMetal2 in one rectangle from
y = 12.13 to 430.13 um. The chip's TopMetal2 grid therefore cannot cross the
block between the stripes. It lands on the block's stripes at their pitch or
stops at the block's edge.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's tree balances to the block's clock pins, and the block's own tree
follows behind them. The Liberty views carry that tree as the clock pins'
minimum and maximum clock tree paths. The table gives them at the sharpest
input edge of the tables and without derate, and the chip's timer reads the
same tables at its own slew.

.. list-table:: Earliest to latest register, from the Liberty views
   :header-rows: 1

   * - kit
     - corner
     - ``clk_adc``
     - ``pclk``
   * - ASAP7
     - slow
     - 127 to 158 ps
     - 73 to 82 ps
   * - ASAP7
     - typical
     - 93 to 117 ps
     - 53 to 60 ps
   * - ASAP7
     - fast
     - 75 to 97 ps
     - 42 to 47 ps
   * - IHP
     - slow
     - 956 to 1,080 ps
     - 431 to 450 ps
   * - IHP
     - typical
     - 607 to 689 ps
     - 274 to 285 ps
   * - IHP
     - fast
     - 408 to 468 ps
     - 187 to 193 ps

The clock report (``make -f mk/checks.mk KIT=<kit> clock-report``) gives
larger figures, because it times the final SDC with a driver of the
specification's size on each clock pin and the 5% late derate. At the slow
corner it has ``clk_adc`` reach its registers after 168 to 186 ps on ASAP7
and 1,165 to 1,295 ps on IHP.

Views against the flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``handoff-check`` reads the technology LEF, the block's LEF and one corner's
Liberty into OpenROAD, wraps the block in a netlist that brings every pin to
a port, and times it under the budgets of ``raisin_dec_views.sdc``. It first
checks that every LEF pin is in the Liberty and in the netlist with the same
direction, and that every port that the netlist times has its arc. It then
compares the slack at each port, setup and hold, with the flat timing of the
final netlist and SPEF in OpenSTA at the same corner. Last, it compares the
GDS with the LEF in KLayout: the top cell's extent must match the LEF's size
within a manufacturing grid step, each LEF pin shape must have a GDS pin
shape on the same layer at the same place, and each pin a label of its name.
``handoff-check-bad`` spoils copies of the LEF (one pin moved by 1 um) and of
the slow Liberty (one hold arc removed, one setup arc eased) and expects the
check to fail on each, naming the pin.

The model may be pessimistic by up to the setup uncertainty (25 ps on ASAP7,
170 ps on IHP), because it pairs the latest clock at the port registers with
the earliest data. It may be optimistic by up to the hold uncertainty (8 ps
on ASAP7, 50 ps on IHP), which covers the interpolation of its tables. Beyond
either, the check fails.

.. list-table:: Model minus flat slack, largest difference at each corner
   :header-rows: 1

   * - kit
     - slow
     - typical
     - fast
   * - ASAP7
     - -18.3 ps, ``apb_pwdata[7]`` hold
     - -12.5 ps, ``apb_pwdata[7]`` hold
     - -9.2 ps, ``apb_pwdata[7]`` hold
   * - IHP
     - -32.8 ps, ``ddc_ready`` hold
     - -19.9 ps, ``ddc_ready`` hold
     - -14.5 ps, ``apb_paddr[4]`` hold

The two resets are the exception. The block bounds them with a maximum delay
that leaves the clock latency out, which a Liberty check cannot express,
because it counts from the clock pin. Their setup arcs therefore show up to
the latest insertion delay more slack than the block's own bound, and the
check allows exactly that. A chip that keeps the block's latency-free bound
must time the resets on the flat netlist.

Pin positions
~~~~~~~~~~~~~

The pins sit on three edges and none on the east edge. The modulator pins
are on the south edge, lane by lane, with ``clk_adc`` and ``rst_adc_n`` at its
middle. The down-converter pins are on the north edge between 86% and 94% of
its length, and the APB, test and scan pins on the west edge. The tables are
generated from the final DEF by ``make -f mk/handoff.mk KIT=<kit>
pin-table`` and give each bus as one row with the span of its bits. On the
west edge the pin placer chooses the order, so the APB and scan buses come in
mixed bit order, and the chip must take each bit's place from the LEF.

ASAP7:

.. include:: generated/pins_asap7.rst

IHP SG13G2:

.. include:: generated/pins_ihp.rst
