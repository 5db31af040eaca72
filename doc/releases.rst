Releases
========

Release 1.9
-----------

Release 1.9 is commit 049067e. It makes ECO 4 on each product's
ECO 3 layout and mends the two cases of the configuration crossing that ECO
3 left. A burst that ends while the transfer before it is still out is
staged and crosses as soon as that transfer returns, whatever ``apb_psel``
does next, so the specification's window holds after any traffic. The bank
side on ``clk_adc`` leaves a ``presetn`` reset only once it has seen the
``pclk`` side's own reset asserted and released since its reset began, so a
write set up as ``presetn`` falls can no longer load its bank after a
minimum pulse, whichever synchronizers resolve late, and neither can a
write between two pulses close together (the ECO 4 review's F1). Ports,
pins, LEFs, IDs and every figure that the specification gives after a reset
are unchanged. The specification's qualification of the window and the
integration notes' advice to leave ``apb_psel`` low after writes are gone.

.. list-table:: The products' levels
   :header-rows: 1

   * - product
     - level
     - made on
     - how
   * - ASAP7 1.2 GHz block
     - ``dec_asap7_eco4``
     - ``dec_asap7_eco3``
     - 214 cells placed, 97 removed, every cell of ECO 3 held
   * - ASAP7 1.4 GHz grade
     - ``dec_asap7_1400mhz_eco4``
     - ``dec_asap7_1400mhz_eco3``
     - 213 placed, 93 removed, 2 spares tied off again
   * - ASAP7 compact derivative
     - ``dec_asap7_compact_eco4``
     - ``dec_asap7_compact_eco3``
     - 216 placed, 93 removed, 2 spares tied off again
   * - IHP satellite product
     - ``dec_ihp_spares_eco4``
     - ``dec_ihp_spares_eco3``
     - 284 placed (3 ``pclk`` leaf buffers among them), 135 removed, 2 spares tied off again

The change needs 31 registers, and the spare flops lie one to a cluster
along the whole strip, so on every product its cells are placed next to the
register bus (see the implementation notes). Setup slack is that of the
ECO 3 layout on every level, within 0.2 ps. Hold at the fast corner falls
by 2.0 ps on the 1.2 GHz block and 1.0 ps on the grade, on APB input ports
whose capture leaf took new registers, rises by 1.0 ps on the compact
derivative and falls by 1.1 ps on IHP, all of it met: +6.4, +8.5, +8.9 and
+48.9 ps. Sign-off power rises by 0.02 to 0.13 mW and wire by 2.2 to 3.0%
(run 29).

``align`` of every ECO 4 level now runs at ``pclk`` 2.4 times the ``clk_adc``
period with a single write that ends while the transfer before it is out
and is followed by 72 back-to-back reads over two boundaries, and a
directed bench of its own holds the synchronizers' first stages late over
3,940 points in three sweeps (one pulse, two pulses close together, and a
staged bank with a write of the next burst). ECO 3 fails the first and the
third, the draft of ECO 4 failed the second, and ECO 4 passes all three.

The release run (run 30 in ``runs/``) rebuilt the thirteen earlier levels
from synthesis in a fresh clone of ec7e768 beside the working checkout and
ran the sign-off command and the project's own checks on each, and signed
off the four ECO 4 levels whole at 3672ffa. Every level is SIGNOFF PASS with
``lock`` and ``record``, and the ECO levels with ``frozen``, ``equiv`` and
``rtl``. Between 3672ffa and 049067e only the late ``presetn`` bench, its
mutant, CI and documents changed, none of which the sign-off command reads.

Known limitations
~~~~~~~~~~~~~~~~~

Every row of ``signoff/pending`` stands as in release 1.8 and holds for the
ECO 4 level of the same product, with the figures that the rows now give:
``clock_insertion`` and ``clock_power`` on the 1.2 GHz block,
``compact_workload_power`` and ``compact_route_overflow`` on the compact
derivative, ``ihp_spares_clock_power`` (8.328 mW) on the IHP product, the
rows of release 1.2's and 1.3's IHP layouts, and ``eco1_scan``, which now
counts ECO 4's two new synchronizer stages.

- The window with a staged bank that a later burst replaces, and at a ratio
  of exactly 2, rests on the review's runs and on reasoning, not on a
  project test. The late ``presetn`` bench never makes ``cfg_reset`` late.
- One control mutant of the staged bank (its load enable inverted) survives
  the testbench on every ECO 4 level, since with on-time synchronizers no
  write can land before a staged start. The late ``presetn`` bench catches
  it only with two synchronizers two edges late, beyond the one edge that
  the specification allows for, at ratios 2 to 3 and IHP's clocks.
- Above a ratio of about 60 the window is longer than the shortest dump
  window, so a burst can miss two boundaries (the review's F3); the
  products' ratios are 3.6 to 7.
- The ``pclk`` skew on IHP is 26.6 ps with the three new leaves, against
  14.3 ps on ECO 3; no target names it.

Release 1.8
-----------

Release 1.8 is commit 77df2e8. It makes ECO 3 on each product's release 1.7
layout, which mends the configuration crossing in two places: a bank
transfer starts only at a ``pclk`` edge where ``apb_psel`` is low, so the
writes of a burst apply together at one dump boundary, and the ``clk_adc``
side leaves a ``presetn`` reset only once the bank request reads zero, so a
minimum pulse that the ``pclk`` synchronizer resolves an edge late no longer
leaves the old bank loaded. Ports, pins, LEFs, IDs and every other register
bit are unchanged. The specification and interface now define a burst and
state the wait states after ``presetn``, the mirror's landing edge, the least
clock ratio, ``test_mode``'s out-of-reset flags, the first word that uses a
new DELAY and the status bits just after ``presetn`` rises.

.. list-table:: The products' levels
   :header-rows: 1

   * - product
     - level
     - made on
     - how
   * - ASAP7 1.2 GHz block
     - ``dec_asap7_eco3``
     - ``dec_asap7_eco1``
     - 3 cells placed and routed, every cell of ECO 1 held
   * - ASAP7 1.4 GHz grade
     - ``dec_asap7_1400mhz_eco3``
     - ``dec_asap7_1400mhz_eco2``
     - 4 spares in metal, M2 to M5 and V1 to V4 redrawn
   * - ASAP7 compact derivative
     - ``dec_asap7_compact_eco3``
     - ``dec_asap7_compact``
     - 4 spares in metal, M2 to M4 and V1 to V3 redrawn
   * - IHP satellite product
     - ``dec_ihp_spares_eco3``
     - ``dec_ihp_spares_eco2``
     - 5 spares in metal, Metal1 to Metal3 (fill included), Via1 and Via2 redrawn

Setup and hold at every corner and the clock figures of each ECO 3 level
equal those of the layout that it was made on, and its sign-off power lies
within 0.001 mW of it (run 27). Wire grows by 26 to 1,080 um. The testbench of each ECO 3 level adds a burst
of four writes across a boundary to ``align`` and a late-resolving
``presetn`` pulse to ``config``; both fail on every product's RTL before
ECO 3 and pass after it.

The release run (run 28 in ``runs/``) made a fresh clone of 10862a5 beside
the working checkout and ran ``make signoff``, which rebuilt all thirteen
levels from synthesis and ran the sign-off command and the project's own
checks on each. The nine earlier levels passed, and the four ECO 3 levels
failed ``record`` alone, on a figure that their record lacked. With the
record completed (77df2e8) they passed whole on the same build. Every level
is SIGNOFF PASS with ``lock`` and ``record``, and the ECO levels with
``frozen``, ``equiv`` and ``rtl``; every final DEF and netlist is the
working checkout's.

Known limitations
~~~~~~~~~~~~~~~~~

Every row of ``signoff/pending`` stands as in release 1.7, and holds for
the ECO 3 level of the same product, whose figures are its start's:
``clock_insertion`` and ``clock_power`` on the 1.2 GHz block,
``compact_workload_power`` and ``compact_route_overflow`` on the compact
derivative, ``ihp_spares_clock_power`` (8.297 mW) on the IHP product, and
the rows of release 1.2's and 1.3's IHP layouts.

- The four-state run covers each ECO 3 level's final netlist; the review's
  power-up check from unknown states ran on a reduced top only.

Release 1.7
-----------

Release 1.7 is commit e707078. It gives the IHP product a second base
(level ``dec_ihp_spares``) with ECO 1's function, 736 spare cells and metal
fill, in release 1.2's IHP outline, regions and pins, and makes ECO 2 on it
in metal alone (level ``dec_ihp_spares_eco2``), so that the IHP product now
reads ID 0x5244_0102 and answers a write to ID, GAIN or COUPLING with
``apb_pslverr = 1``, as the ASAP7 products with ECO 2 do. Every view, GDS,
picture, power and ECO layout rule of the flow now follows the content of
its inputs. The seven earlier levels are built as before.

.. list-table:: Release 1.3's IHP layout against ECO 2 on the second base
   :header-rows: 1

   * - corner
     - setup, hold (sign-off)
     - ``clk_adc`` mean and largest arrival, skew (own)
     - clock power (own)
     - workload power (own)
   * - slow 1.08 V 125 C
     - +415.4 / +542.8 ps, +158.4 / +265.7 ps
     - 1213.5 and 1295.9 / 1200.6 and 1255.0 ps, 130.1 / 118.9 ps
     - 8.112 / 8.296 mW
     - 42.94 / 43.06 mW
   * - typical 1.20 V 25 C
     - +1759.7 / +1663.3 ps, +81.9 / +128.5 ps
     - 778.3 and 829.6 / 770.0 and 804.8 ps, 85.9 / 68.7 ps
     - 10.400 / 10.636 mW
     - 52.12 / 52.28 mW
   * - fast 1.32 V -40 C
     - +2166.4 / +2094.3 ps, +29.1 / +50.0 ps
     - 522.0 and 558.6 / 516.9 and 544.5 ps, 62.3 / 51.9 ps
     - 13.199 / 13.495 mW
     - 64.49 / 64.70 mW

.. list-table:: Figures that do not depend on the corner (release 1.3 / second base)
   :header-rows: 1

   * - figure
     - value
   * - utilization at the floorplan with scan flops and spares, regions at the end
     - 58.0%, 62.2 to 64.4% against 59.0%, 63.3 to 67.2% (output; at most 75%)
   * - ``pclk`` skew at the slow corner (own)
     - 141.7 against 13.7 ps
   * - registers on a clock leaf outside their region (own)
     - 2 ``pclk`` registers against none
   * - spares
     - none against 736 cells in 46 clusters, 9,014 um2 (1.4% of the cell area), leaking 0.095 uW at typical and 0.311 uW at slow; farthest register 167.1 um from a cluster (196 um allowed)
   * - static IR drop, VDD and VSS (sign-off)
     - 0.094% and 0.082% against 0.085% and 0.089%
   * - LEF
     - the same outline and pins, power pins included; obstructions now cover every layer
   * - DRC, LVS (sign-off)
     - clean with no waiver, the main and extra rules; the second base with the density rules after fill

.. list-table:: Density of the second base (ECO 2 the same on every layer), global
   :header-rows: 1

   * - layer
     - bounds
     - before fill
     - after fill
   * - Activ, GatPoly
     - 35 to 55%, at least 15%
     - 36.3%, 22.0%
     - no fill
   * - Metal1 to Metal5
     - 35 to 60% (local 25 to 75%)
     - 29.8, 7.7, 9.6, 4.6, 6.1%
     - 41.0, 37.8, 37.8, 41.4, 40.2%
   * - TopMetal1, TopMetal2
     - 25 to 70%
     - 11.4, 11.2%
     - 36.3, 36.9%

ECO 2 took 13 spares of the base, ten from ``spare_control_0`` and three
from ``spare_control_1``, with no cell added, moved, removed or resized. It
routed 26 nets again (13 new, 13 of the base's), and the masks that differ
from the base's are Metal2 and Metal3 (drawn and fill) and Via1 and Via2;
Metal1 is unchanged, and so is every layer's fill from Metal4 up. Its
setup and hold at every corner are the base's to the picosecond.

The release run (run 26 in ``runs/``) made a fresh clone of the commit beside
the working checkout and ran ``make signoff``, which rebuilt all nine levels
from synthesis and ran the sign-off command and the project's own checks on
each. The seven earlier levels' final DEFs and netlists are those of the
working checkout before this release, and the two new levels' are run 25's,
byte for byte. A second build with nothing changed rewrote no file.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
   * - ``dec_asap7``, ``dec_ihp`` (release 1.2)
     - SIGNOFF PASS, ``lock`` and ``record`` among the checks passed
   * - ``dec_asap7_eco1``, ``dec_ihp_eco1`` (release 1.3)
     - SIGNOFF PASS, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_1400mhz`` (release 1.5, base with spares)
     - SIGNOFF PASS, ``lock`` and ``record`` among them
   * - ``dec_asap7_1400mhz_eco2`` (release 1.5, ECO 2)
     - SIGNOFF PASS, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_compact`` (release 1.6)
     - SIGNOFF PASS, ``lock`` and ``record`` among them
   * - ``dec_ihp_spares`` (release 1.7, second IHP base)
     - SIGNOFF PASS, ``lock`` and ``record`` among them, the density rules included; release bars passed
   * - ``dec_ihp_spares_eco2`` (release 1.7, ECO 2 on it)
     - SIGNOFF PASS, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them, the density rules included; release bars passed

The release bars leave out the kit's extra DRC rules on a block of over
10,000 cells; ``make signoff`` ran them on both levels, with no marker.

Known limitations
~~~~~~~~~~~~~~~~~

Every row of ``signoff/pending``:

- ``clock_insertion``, ``clock_power``, ``clock_skew_ihp``: as in release
  1.6, on ``dec_asap7``, ``dec_ihp`` and their ECO 1 levels. The second IHP
  base meets neither the 1.20 ns (its mean arrival is 1.2006 ns), nor the
  7.8 mW, nor the 110 ps (118.9 ps; a trial reached 91.9 ps).
- ``eco1_scan``, ``eco1_clock_leaves_ihp``: as in release 1.6. The second
  base has every register on a leaf of its own region.
- ``compact_workload_power``, ``compact_route_overflow``: as in release 1.6.
- ``ihp_spares_clock_power``: the second base's clock power at the slow
  corner is 8.296 mW against release 1.3's 8.112 mW, 2.3% over, after the
  attempts of run 25.

Other limitations:

- The fill is in the GDS alone, so no timing figure of the sign-off or of
  the views includes it. Taken as grounded, it would cost up to 71 ps of
  setup at the slow corner and move hold by under 5 ps (an estimate, run
  25), and the ``clk_adc`` mean arrival would rise to 1216.4 ps, 2.9 ps over
  release 1.3's fill-free figure.
- Release 1.7's target names the largest insertion at 1.214 ns, but release
  1.3's 1.214 ns is its mean arrival; its largest is 1295.9 ps. The second
  base's mean is 1200.6 ps and its largest 1255.0 ps, under release 1.3's
  by either measure.
- The kit's density deck judges a local window only where it lies wholly
  inside the chip, and none fits in the 450 um die, so the local bounds are
  checked by ``scripts/density_report.py`` alone.
- Activ passes its global minimum without fill by 1.3 points.
- The balance's trim reached 60 ps on one spare layout and stopped 72 to 81
  ps apart on the others, and the routed skew follows the balance's spread
  loosely (128.3 and 165.3 ps from about 80 ps). Splitting the latest gate
  roots into clones was not tried.

Release 1.6
-----------

Release 1.6 is commit 937ee48. It adds a compact derivative of the 1.2 GHz
ASAP7 block for the eight-channel radio (level ``dec_asap7_compact``): the
same clock, corners, port budgets, ports, pin layers and pin order along each
edge as release 1.3's 1.2 GHz block, on a 5:1 die 17.5% smaller, with
release 1.5's spare cells. Its function is ECO 2's (ID 0x5244_0102, a write
to ID, GAIN or COUPLING answers with ``apb_pslverr = 1``), built from ECO 1's
and ECO 2's patches applied in turn to the frozen sources. ECO 2's bench
cases now read every register back after each read-only write, and write one
on the edge where OVERFLOW sets and one while ``presetn`` falls, on
``dec_asap7_1400mhz_eco2`` and on the derivative. The released levels are
built as before.

.. list-table:: Die area
   :header-rows: 1

   * -
     - 1.2 GHz block (release 1.3)
     - compact derivative
     - saved
   * - one instance
     - 181.17 x 36.18 um, 6,554.7 um2
     - 164.16 x 32.94 um, 5,407.4 um2
     - 1,147.3 um2, 17.5%
   * - eight channels
     - 52,437.6 um2
     - 43,259.4 um2
     - 9,178.2 um2

.. list-table:: Release 1.3's 1.2 GHz layout against the compact derivative, run 24
   :header-rows: 1

   * - corner
     - setup, hold (sign-off)
     - ``clk_adc`` largest insertion, skew (own)
     - clock power (own)
     - workload power, leakage after recovery (own)
   * - SS 0.63 V 100 C
     - +14.2 / +11.8 ps, +22.4 / +30.8 ps
     - 186.1 / 171.4 ps, 17.8 / 16.3 ps
     - 2.300 / 2.278 mW
     - 9.73 / 9.827 mW, 56.75 / 66.9 uW
   * - TT 0.70 V 25 C
     - +155.7 / +152.9 ps, +14.6 / +16.8 ps
     - 135.7 / 127.6 ps, 13.9 / 17.6 ps
     - 2.945 / 2.880 mW
     - 12.30 / 12.38 mW, 5.647 / 6.879 uW
   * - FF 0.77 V 0 C
     - +224.9 / +221.8 ps, +8.4 / +7.9 ps
     - 110.9 / 104.7 ps, 15.1 / 19.2 ps
     - 3.872 / 3.805 mW
     - 16.04 / 16.15 mW, 4.049 / 4.778 uW

.. list-table:: Figures that do not depend on the corner (release 1.3 / compact)
   :header-rows: 1

   * - figure
     - value
   * - utilization at the floorplan (scan flops, spares, taps), highest region at the end
     - 58.3%, 64.5% against 72.8%, 80.0% (half-band 2; at most 85%)
   * - global route
     - 3 edges over the router's adjusted capacity in release 1.2 against 2, none short of tracks on either
   * - Vt mix SLVT / LVT / RVT after recovery, all cells
     - 1.1 / 3.2 / 95.7% against 1.5 / 3.7 / 94.8%
   * - workload leakage before recovery, TT and SS
     - 10.53 and 90.66 uW against 10.46 and 90.59 uW
   * - static IR drop, VDD and VSS
     - 0.66% and 0.73% against 0.63% and 0.95%
   * - spares
     - none against 688 cells in 43 clusters, 76.5 um2 (2.0% of the cell area), farthest register 15.1 um from a cluster (21.8 um allowed)
   * - LEF
     - the same pin names, layers, edges and order; outline and pin positions listed by ``lef_compare.py --order``
   * - DRC, LVS (sign-off)
     - every one of the 68 windows judged over 11 draws, 0 judged markers; GDS metal and vias traced to the cells' pins, as on the other ASAP7 levels

The release run (run 24 in ``runs/``) made a fresh clone of the commit beside
the working checkout and ran ``make signoff``, which rebuilt all seven levels
from synthesis and ran the sign-off command and the project's own checks on
each.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
   * - ``dec_asap7``, ``dec_ihp`` (release 1.2)
     - SIGNOFF PASS, ``lock`` and ``record`` among the checks passed
   * - ``dec_asap7_eco1``, ``dec_ihp_eco1`` (release 1.3)
     - SIGNOFF PASS, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_1400mhz`` (release 1.5, base with spares)
     - SIGNOFF PASS, ``lock`` and ``record`` among them
   * - ``dec_asap7_1400mhz_eco2`` (release 1.5, ECO 2)
     - SIGNOFF PASS, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_compact`` (release 1.6)
     - SIGNOFF PASS, ``lock`` and ``record`` among them; release bars passed

Known limitations
~~~~~~~~~~~~~~~~~

Every row of ``signoff/pending``:

- ``clock_insertion``: ``clk_adc`` insertion at the slow corner is 177.3 ps
  on ASAP7 against 170 ps and 1.214 ns on IHP against 1.20 ns (release 1.3).
- ``clock_power``: ``clk_adc`` clock power at the slow corner is 2.300 mW on
  ASAP7 against 2.0 mW and 8.112 mW on IHP against 7.8 mW (release 1.3).
- ``clock_skew_ihp``: ``clk_adc`` skew at the IHP slow corner is 130.1 ps
  against 110 ps (release 1.3).
- ``eco1_scan``: 10 of the 14 registers that ECO 1 adds are on a scan chain;
  the other 4 are synchronizer stages.
- ``eco1_clock_leaves_ihp``: on IHP 7 of the 14 registers that ECO 1 adds
  hang on a clock leaf outside their own region.
- ``compact_workload_power``: the derivative's workload power is 9.827 /
  12.38 / 16.15 mW at SS / TT / FF against release 1.3's 9.73 / 12.30 /
  16.04 mW, 0.6 to 1.0% over, after six attempts (runs 22 and 23).
- ``compact_route_overflow``: the derivative's global route ends with 2
  gcell edges over the router's 25% reserve by one track each, none short of
  tracks, with no router marker after detailed routing (run 23).

Other limitations:

- The derivative's clock is balanced at SS, and its skew is 17.6 and 19.2 ps
  at TT and FF, under the 21 ps target with less margin than at SS.
- The trial without spares (run 22) could not separate a share of the skew
  that the spares add: the region taps' own spread moved by several ps
  either way with the placement.
- The derivative's LVT leaf buffers add about 8 uW of leakage at SS.
- The derivative's pin positions differ from the 1.2 GHz block's, so a chip
  floorplan moves its routes to them; the order along each edge is kept.
- The derivative's bench and model copy place their cases against both
  release kits' clocks, as ECO 1's copy does.
- A change that needs a spare flop must wire its clock to a leaf net, which
  runs on M5 to M7, so it redraws those masks too.
- The IHP ``presetn`` synchronizer stays where release 1.2 put it.
- The grade's bench and model copies run ``pclk`` at 4.95 ns, not 5 ns; the
  constraint stays at 5 ns.
- ECO 2's read-only writes are sections of existing bench runs, not runs of
  their own, because the sign-off command takes at most twelve runs. The
  bench does not check ``apb_prdata`` on a write itself, only on the reads
  that follow it.
- Release 1.2's other limitations stand on every level: the clock report
  counts every clock net at the full rate, the coupling correlator's bias on
  slow in-band tones (V1), the one surviving mutant of ``dec_lms.sv``, the
  reset ports' Liberty arcs, no ASAP7 LVS deck, and no metal fill or IHP
  density check.

Release 1.5
-----------

Release 1.5 is commit b477c4e. It rebuilds the 1.4 GHz grade with 720 spare
cells designed into its base layers and makes the first change on that base
in metal alone, ECO 2: a write to ID, GAIN or COUPLING now answers with
``apb_pslverr = 1`` and changes nothing, and ID reads 0x5244_0102 (see
:doc:`specification`, Read-only registers). The grade's level
``dec_asap7_1400mhz`` is the base with spares, with release 1.3's function,
and the new level ``dec_asap7_1400mhz_eco2`` is ECO 2 on it. Both
``presetn`` synchronizers of the grade now stand fixed at their pin beside
the register bus. Release 1.4's grade, without spares, is still built from its
own commit (9534c56). The 1.2 GHz ASAP7 and IHP layouts of releases 1.2 and
1.3 are unchanged: rebuilt from this commit they are the same DEF for DEF as
from release 1.4's commit, and so are their final netlists.

.. list-table:: Spares of the base, by region (each cluster: two each of INV, NAND2 and NOR2; one each of BUF, AO21, AO22, OA21, OA22, XOR2, XNOR2, SDFH, TIEHI and TIELO; all RVT)
   :header-rows: 1

   * - region
     - clusters
     - cells
   * - control
     - 8
     - 128
   * - front, output
     - 1 each
     - 16 each
   * - lane0 to lane3, correlators
     - 2 each
     - 32 each
   * - sinc4
     - 4
     - 64
   * - halfband1
     - 7
     - 112
   * - halfband2
     - 14
     - 224
   * - total
     - 45
     - 720 cells, 80.0 um2, 2.1% of the cell area

Every register lies within 15.5 um of a cluster's centre, against the 16.5 um
that the plan derives. The spares leak 0.081 uW at TT and 0.953 uW at SS,
1.2% and 1.5% of the layout's leakage.

.. list-table:: Release 1.4's grade against the base with spares, run 21
   :header-rows: 1

   * - corner
     - setup, hold (sign-off)
     - ``clk_adc`` largest insertion, skew (own)
     - clock power (own)
     - workload power, leakage after recovery (own)
   * - SS 0.63 V 100 C
     - +8.1 / +10.8 ps, +22.4 / +26.2 ps
     - 191.7 / 195.9 ps, 11.7 / 19.3 ps
     - 2.719 / 2.806 mW
     - 11.54 / 11.64 mW, 62.77 / 66.07 uW
   * - TT 0.70 V 25 C
     - +127.0 / +128.1 ps, +15.4 / +15.8 ps
     - 143.7 / 147.2 ps, 14.9 / 21.6 ps
     - 3.496 / 3.606 mW
     - 14.59 / 14.70 mW, 6.313 / 6.844 uW
   * - FF 0.77 V 0 C
     - +183.7 / +185.1 ps, +6.7 / +9.5 ps
     - 118.1 / 119.7 ps, 17.5 / 22.1 ps
     - 4.601 / 4.745 mW
     - 19.03 / 19.17 mW, 4.415 / 4.781 uW

.. list-table:: Figures that do not depend on the corner (release 1.4 / base with spares)
   :header-rows: 1

   * - figure
     - value
   * - Vt mix SLVT / LVT / RVT after recovery, all cells
     - 1.3 / 4.4 / 94.3% against 1.3 / 4.6 / 94.1% (1.3 / 4.8 / 93.9% over the working cells alone)
   * - workload leakage before recovery, TT and SS
     - 11.12 and 95.37 uW against 12.24 and 103.5 uW
   * - utilization at the floorplan (taps counted) and at the end, highest region
     - 58.9%, 62.0%, 65.5% against 60.3%, 63.4%, 69.6%
   * - static IR drop, VDD and VSS
     - 0.85% and 0.95% against 0.89% and 0.80%
   * - LEF outline and pins
     - the same as release 1.3's on both

The skew met its 21 ps target at SS with less margin than in release 1.4,
and at TT and FF, where no target applies, it is over 21 ps (run 20).

.. list-table:: ECO 2 on the base
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 13, all in the control region: 4 INV, 2 NAND2, 2 NOR2, 2 AO21, 1 AO22, 1 OA21, 1 XOR2 (listed by instance and place in run 20)
   * - cells added, moved, removed, resized (``frozen``)
     - 0, 0, 0, 0
   * - nets rerouted
     - 25: 13 new, 10 base signal nets, 2 tie nets
   * - masks that differ from the base's
     - M2, M3, M4, V1, V2, V3; M1, M5 to M9, V4 to V9 and every base layer unchanged
   * - ``clk_adc`` setup and hold, SS, TT and FF
     - the base's, to 0.1 ps
   * - ``pclk`` setup at SS
     - +1.764 ns against the base's +1.782 ns
   * - bench, coverage, mutants on the patched RTL
     - 12 runs bit-exact on the RTL, the synthesized and the final netlists; 99.6% lines, 98.4% branches; 30 of 30 and 19 of 20

The release run (run 21 in ``runs/``) made a fresh clone of the commit beside
the working checkout and ran ``make signoff``, which rebuilt all six levels
from synthesis and ran the sign-off command and the project's own checks on
each.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
   * - ``dec_asap7``, ``dec_ihp`` (release 1.2)
     - SIGNOFF PASS, ``lock`` and ``record`` among the checks passed
   * - ``dec_asap7_eco1``, ``dec_ihp_eco1`` (release 1.3)
     - SIGNOFF PASS, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_1400mhz`` (release 1.5, base with spares)
     - SIGNOFF PASS, ``lock`` and ``record`` among them; release bars passed
   * - ``dec_asap7_1400mhz_eco2`` (release 1.5, ECO 2)
     - SIGNOFF PASS, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them; release bars passed

Known limitations
~~~~~~~~~~~~~~~~~

Every row of ``signoff/pending`` concerns the release 1.2 and 1.3 layouts,
and is unchanged. The grade and ECO 2 add none.

- ``clock_insertion``: ``clk_adc`` insertion at the slow corner is 177.3 ps
  on ASAP7 against 170 ps and 1.214 ns on IHP against 1.20 ns (release 1.3).
- ``clock_power``: ``clk_adc`` clock power at the slow corner is 2.300 mW on
  ASAP7 against 2.0 mW and 8.112 mW on IHP against 7.8 mW (release 1.3).
- ``clock_skew_ihp``: ``clk_adc`` skew at the IHP slow corner is 130.1 ps
  against 110 ps (release 1.3).
- ``eco1_scan``: 10 of the 14 registers that ECO 1 adds are on a scan chain;
  the other 4 are synchronizer stages.
- ``eco1_clock_leaves_ihp``: on IHP 7 of the 14 registers that ECO 1 adds
  hang on a clock leaf outside their own region.
- Only the 1.4 GHz grade has spare cells. The 1.2 GHz ASAP7 and the IHP
  blocks have none, so a change to them needs new base layers, as ECO 1 did.
- A change that needs a spare flop must wire its clock to a leaf net, which
  runs on M5 to M7, so it redraws those masks too. ECO 2 needed none.
- The IHP ``presetn`` synchronizer stays where release 1.2 put it, since
  moving it would change that layout; only the grade's are fixed.
- The grade's bench and model copies run ``pclk`` at 4.95 ns, not 5 ns; the
  constraint stays at 5 ns.
- ECO 2's read-only writes are sections of three existing bench runs
  (``registers``, ``apb_reset``, ``saturation``), not runs of their own,
  because the sign-off command takes at most twelve runs and the grade has
  twelve. No run writes a read-only register on the exact edge of an
  OVERFLOW set (SATURATED's is run) or while ``presetn`` falls, and the bench
  does not check ``apb_prdata`` after a write.
- Release 1.2's other limitations stand on every level: the clock report
  counts every clock net at the full rate, the coupling correlator's bias on
  slow in-band tones (V1), the one surviving mutant of ``dec_lms.sv``, the
  reset ports' Liberty arcs, no ASAP7 LVS deck, and no metal fill or IHP
  density check.

Release 1.4
-----------

Release 1.4 is commit 9534c56. It adds a faster bin of the ASAP7 block, the
1.4 GHz grade (level ``dec_asap7_1400mhz``), for a radio whose modulator runs
at 5.6 GS/s. ``clk_adc`` is 1.4 GHz (constrained at 714.2 ps) and the output
is 350 MS/s, one sample every four clocks. Its function is release 1.3's
exactly: the frozen RTL with ECO 1's patch, as ``make`` applies it, and ID
reads 0x5244_0101 on both grades. It is a new hardening from synthesis to GDS
in release 1.3's die, with the same LEF outline, signal pins and power pins,
so it drops into the 1.2 GHz block's slot. Only the implementation differs:
synthesis and every repair aim at the shorter period and may pick LVT and
SLVT cells, leakage recovery brings the mix back to RVT, and every clock gate
is a root of the clock structure (:doc:`implementation`, 1.4 GHz speed
grade). Releases 1.2 and 1.3 are unchanged and still built and signed off
from the same checkout.

.. list-table:: The 1.2 GHz grade (release 1.3) against the 1.4 GHz grade, ASAP7, run 18
   :header-rows: 1

   * - corner
     - setup, hold (sign-off)
     - ``clk_adc`` largest insertion, skew (own)
     - clock power (own)
     - workload power, leakage after recovery (own)
   * - SS 0.63 V 100 C
     - +14.2 / +8.1 ps, +22.4 / +22.4 ps
     - 186.1 / 191.7 ps, 17.8 / 11.7 ps
     - 2.300 / 2.719 mW
     - 9.73 / 11.54 mW, 56.75 / 62.77 uW
   * - TT 0.70 V 25 C
     - +155.7 / +127.0 ps, +14.6 / +15.4 ps
     - 135.7 / 143.7 ps, 13.9 / 14.9 ps
     - 2.945 / 3.496 mW
     - 12.30 / 14.59 mW, 5.647 / 6.313 uW
   * - FF 0.77 V 0 C
     - +224.9 / +183.7 ps, +8.4 / +6.7 ps
     - 110.9 / 118.1 ps, 15.1 / 17.5 ps
     - 3.872 / 4.601 mW
     - 16.04 / 19.03 mW, 4.049 / 4.415 uW

.. list-table:: Figures that do not depend on the corner (release 1.3 / grade)
   :header-rows: 1

   * - figure
     - value
   * - Vt mix SLVT / LVT / RVT after recovery
     - 1.1 / 3.2 / 95.7% against 1.3 / 4.4 / 94.3% (the grade was 3.1 / 11.6 / 85.4% before)
   * - workload leakage before recovery, TT and SS
     - 10.53 and 90.66 uW against 11.12 and 95.37 uW
   * - cells after synthesis, detailed placement and at the end (taps left out)
     - 19,156, 19,872, 20,854 against 19,446, 20,199, 21,198
   * - utilization at the floorplan and at the end, highest region
     - 58.0%, 61.2%, 64.5% against 58.6%, 62.0%, 65.5%
   * - static IR drop, VDD and VSS
     - 0.66% and 0.73% against 0.85% and 0.95%
   * - throughput
     - 4.0 clocks a sample (300 MS/s) against 4.0 (350 MS/s)

Release 1.3's workload leakage before recovery is that of release 1.2's
recovery stage, on which ECO 1 was made, and its cell counts after synthesis
and placement are release 1.2's.

The release run (run 18 in ``runs/``) made a fresh clone of the commit beside
the working checkout and ran ``make signoff``, which rebuilt all five levels
from synthesis and ran the sign-off command and the project's own checks on
each. The four release levels' ``record`` check found the figures of releases
1.2 and 1.3 again, so the grade's settings in the shared flow left them as
they were. The grade then passed the release bars (``--release``), and
fifteen draws of its DRC item judged all 76 windows with no judged marker.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
   * - ``dec_asap7``, ``dec_ihp`` (release 1.2)
     - SIGNOFF PASS, 28 and 29 checks passed, ``lock`` and ``record`` among them
   * - ``dec_asap7_eco1``, ``dec_ihp_eco1`` (release 1.3)
     - SIGNOFF PASS, 29 and 30 checks passed, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_1400mhz`` (release 1.4)
     - SIGNOFF PASS, 28 checks passed, ``lock`` and ``record`` among them; release bars passed

Release 1.4 also carries fixes from a review of release 1.3, none of which
changes a layout. Both ECO configurations now count fourteen new registers.
The ECO script lost two variables that nothing read, and it stops on a
fanout report line that it cannot parse. The clock report gives each tree's
largest distance from a leaf buffer to its registers. With it, the 800 um
``pclk`` leaves of release 1.3's IHP layout were traced. In release 1.2 every
``pclk`` leaf stands within 50 um of its registers. The two flops of the
``presetn`` synchronizer (``apb_reset``) belong to no region and are not
fixed, unlike those of ``rst_adc_n``, and the placer put them at the middle
of the strip (x = 899 um) beside the ``rst_adc_n`` synchronizer, 800 um east
of the register bus, each with a leaf of its own. ECO 1's two new ``pclk``
registers, placed at the west end, found no leaf there with room and hang on
those two leaves, 881 um from the farther one. The ECO layouts rebuilt after
these edits are the same DEF for DEF as release 1.3's.

Known limitations
~~~~~~~~~~~~~~~~~

Every row of ``signoff/pending`` concerns the release 1.2 and 1.3 layouts.
The grade has none.

- ``clock_insertion``: ``clk_adc`` insertion at the slow corner is 177.3 ps
  on ASAP7 against 170 ps and 1.214 ns on IHP against 1.20 ns (release 1.3).
  The grade's is 191.7 ps at the slow corner by the same report, on which it
  has no target.
- ``clock_power``: ``clk_adc`` clock power at the slow corner is 2.300 mW on
  ASAP7 against 2.0 mW and 8.112 mW on IHP against 7.8 mW (release 1.3).
- ``clock_skew_ihp``: ``clk_adc`` skew at the IHP slow corner is 130.1 ps
  against 110 ps (release 1.3).
- ``eco1_scan``: 10 of the 14 registers that ECO 1 adds are on a scan chain;
  the other 4 are synchronizer stages, which stay off the chains as every
  synchronizer does.
- ``eco1_clock_leaves_ihp``: on IHP 7 of the 14 registers that ECO 1 adds
  hang on a clock leaf outside their own region.
- The ``presetn`` synchronizer's placement on IHP, above, is left as it is,
  since moving it would change release 1.2's layout.
- The grade's bench and model copy run ``pclk`` at 4.95 ns, not 5 ns, so that
  register accesses can be placed away from the ``clk_adc`` edges. The
  constraint stays at 5 ns.
- Release 1.2's other limitations stand on every level: the clock report
  counts every clock net at the full rate, the coupling correlator's bias on
  slow in-band tones (V1), the one surviving mutant of ``dec_lms.sv``, the
  reset ports' Liberty arcs, no ASAP7 LVS deck, and no metal fill or IHP
  density check.

Release 1.3
-----------

Release 1.3 is commit 98537ef. It makes one functional change, by an ECO on
release 1.2's layouts (ECO 1): STATUS bit 1 (SATURATED) tells software that
the output saturator clipped a sample, so that the gain ahead of the block can
be backed off, and ID reads 0x5244_0101 (release 1.2 read 0x5244_0100), so
that software can tell the two apart (see :doc:`specification`, Saturation
status). The ports, every other register bit and the output stream are
bit-exact to release 1.2.

The change was made as a block team makes one after its layout is frozen.
Release 1.2's RTL, testbench, model, test cases, constraints and flow stay as
they are, and ``make`` rebuilds release 1.2's routed database from them. The
RTL, model and testbench changes are patches in ``eco/eco1``, applied to a
copy under ``build/``. The layout change is a script on release 1.2's final
database that adds the new logic and reroutes only what it touches
(:doc:`implementation`, ECO 1). The plan was reviewed before the first patch
(design review, E1 to E10), and run 15 records the ECO layouts.

.. list-table:: The ECO's own figures (sign-off ``frozen`` and slack, and the project's clock report)
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - cells added (repair buffers included), removed, resized, moved
     - 48, 11, 0, 0
     - 61, 12, 0, 0
   * - nets rerouted
     - 143 (0.60% of 23,949)
     - 196 (0.58% of 33,887)
   * - setup at the slow corner
     - +14.2 ps (target +10)
     - +415 ps (target +300)
   * - hold, worst corner
     - +8.4 ps (FF)
     - +29.1 ps
   * - ``clk_adc`` insertion and skew at the slow corner
     - 177.3 ps, 17.8 ps
     - 1.214 ns, 130.1 ps
   * - workload leakage at TT, Vt mix
     - 5.65 uW, SLVT 1.1%, RVT 95.7%
     -

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - ASAP7 1.2 / 1.3
     - IHP 1.2 / 1.3
   * - STATUS bits, ID
     - 1 / 2, 0x5244_0100 / 0x5244_0101
     - same
   * - registers
     - 5,406 / 5,420
     - same count as ASAP7
   * - bench runs, mutants all and control, lines and branches
     - 10 / 12 runs, 30 of 30 and 19 of 20 both, 99.6% and 98.3% / 99.6% and 98.4%
     - same
   * - setup (slow), hold (worst corner)
     - +14.3 / +14.2 ps, +8.4 / +8.4 ps
     - +416 / +415 ps, +28.7 / +29.1 ps
   * - ``clk_adc`` insertion, skew, clock power (slow)
     - 177.3 / 177.3 ps, 17.8 / 17.8 ps, 2.297 / 2.300 mW
     - 1.212 / 1.214 ns, 129.7 / 130.1 ps, 8.086 / 8.112 mW
   * - ``pclk`` skew (slow)
     - 4.7 / 4.6 ps
     - 20.0 / 141.7 ps
   * - workload leakage (TT, typical)
     - 5.64 / 5.65 uW
     - 7.69 / 7.70 uW

The release run (run 16 in ``runs/``) made a fresh clone of the commit beside
the working checkout and ran ``make signoff``: both kits were rebuilt from
synthesis to release 1.2's layouts, ECO 1 was applied to them, the sign-off
command ran on the four levels, and the project's own checks ran on all four
layouts. The release levels' ``record`` check found every figure of release
1.2's release run again, so the ECO starts from release 1.2's layout. The ECO
levels' release bars (``--release``) passed on the same layouts. Nine draws
of the ASAP7 DRC item judged every one of the 76 windows of the ECO layout
with no judged marker, and both IHP antenna decks found no marker on the ECO
GDS.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
   * - ``dec_asap7``, ``dec_ihp`` (release 1.2's layouts, rebuilt)
     - SIGNOFF PASS, 28 and 29 checks passed, ``lock`` and ``record`` among them
   * - ``dec_asap7_eco1``, ``dec_ihp_eco1`` (release 1.3)
     - SIGNOFF PASS, 29 and 30 checks passed, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them; release bars passed

Known limitations
~~~~~~~~~~~~~~~~~

- Release 1.2's three missed ``clk_adc`` targets stand unchanged in
  ``signoff/pending``: insertion (177.3 ps against 170 ps on ASAP7,
  1.214 ns against 1.20 ns on IHP), clock power (2.300 against 2.0 mW,
  8.112 against 7.8 mW) and the IHP skew (130.1 against 110 ps).
  The ECO neither caused nor fixed them.
- On IHP every leaf of the output region's clock tree already held eight
  sinks, the Liberty fanout limit, so all five new ``clk_adc``
  registers of the output stage hang on leaves of the halfband regions and
  stand among those leaves' sinks, with longer data wires to the output
  stage. Two new ``pclk`` registers hang on leaves 800 um east of the
  register bus, and ``pclk`` skew at the slow corner rose from 20.0 to
  141.7 ps. No target is set on ``pclk``, and sign-off passes.
- The rest of release 1.2's limitations stand: the clock report counts every
  clock net at the full rate, the coupling correlator's bias on slow in-band
  tones (V1), the one surviving mutant of ``dec_lms.sv``, the reset ports'
  Liberty arcs, no ASAP7 LVS deck, and no metal fill or IHP density check.

Release 1.2
-----------

Release 1.2 is commit ec212e7. It recovers ``clk_adc`` insertion, skew and
clock power on both kits with a changed clock structure (run 13,
:doc:`implementation`, Clocks and margins), reviewed before its first layout
(design review, D1 to D13):

- Clock gates with many registers hang on the spine as roots of their own,
  beside one tap in each region, so that no gate sits below a tap and a tree
  level.
- The roots share spine nets of at most 16 (ASAP7) and 8 (IHP) loads, each
  with its own driver beside the pin.
- The tree builder drives the registers from fixed leaf cells
  (``BUFx6f_ASAP7_75t_R``, ``sg13g2_buf_4``) under smaller tree buffers, and
  leaves the port's net and the spine to the flow.
- The roots are balanced by picking the masters of their taps, gates and
  delay cells from lists, in place of whole delay buffers.
- The regions are sized from growth factors measured again on run 13's
  layouts, and a reset synchronizer flop that would straddle a region's
  edge steps into the channel.

The RTL is the one frozen at commit 3b3fc97, and the testbench and test
cases are the locked ones, unchanged. Release 1.1 is still built from its own
commit, c534481.

.. list-table:: ``clk_adc`` at the slow corner, release 1.1 / release 1.2
   :header-rows: 1

   * - kit
     - insertion
     - skew
     - clock power
     - target
   * - ASAP7, SS 0.63 V 100 C
     - 202.9 / 177.3 ps
     - 35.5 / 17.8 ps
     - 2.768 / 2.297 mW
     - 170 ps, 25 ps, 2.0 mW
   * - IHP, slow 1.08 V 125 C
     - 1.347 / 1.212 ns
     - 216.9 / 129.7 ps
     - 9.812 / 8.086 mW
     - 1.20 ns, 110 ps, 7.8 mW

At the typical and fast corners the skew and clock power are below release
1.1's on both kits, and :doc:`implementation` gives every corner with the
workload's power and leakage, the Vt mix, and setup and hold slack. ASAP7
setup at SS rose from +7.4 to +14.3 ps, and the ASAP7 workload leakage at TT
after recovery fell from 7.63 to 5.64 uW.

The release run (run 14 in ``runs/``) made a fresh clone of the commit
beside the working checkout, so that the locked limits and the locked
testbench were compared, and ran ``make signoff``: both kits rebuilt from
synthesis to GDS and the hand-off views, the sign-off command on each level,
and the project's own checks. A first release run at commit c0c92b3 had
failed the IHP ``record`` check alone, because the exception figures had not
been recorded for the new layout, and commit ec212e7 records them. The
sign-off command's release bars (``--release``) passed on the same layouts.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
     - main figures
   * - ``dec_asap7``
     - SIGNOFF PASS, 28 checks passed, ``lock`` and ``record`` among them; release bars passed
     - setup +14.3 ps (SS), hold +8.4 ps (FF), die 181.17 x 36.18 um (5.007:1, 6,555 um2), IR drop 0.73%, 0 judged DRC markers
   * - ``dec_ihp``
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them; release bars passed
     - setup +416 ps (slow), hold +28.7 ps (fast), die 2,248.68 x 449.82 um (4.999:1, 1,011,500 um2), IR drop 0.09%, DRC and LVS clean

The project's own checks passed in the same run: scan shift through all nine
chains on both kits, the four-state reset check, the clock and layout
reports, the region table (no region above 75%), the read-back of the
hand-off views with their bad copies, and the power of the sustained
workload. Over 14 further draws of the ASAP7 DRC item on the release layout
every one of the 76 windows was judged at least once, with no judged marker.
The kit's IHP antenna deck and the project's copy that judges each layer
on its own net both found no marker on the release GDS.
:doc:`integration` (Hand-off) gives the hand-off views' figures
for this release.

Known limitations
~~~~~~~~~~~~~~~~~

- Three targets of the release are missed, each listed in
  ``signoff/pending``. The ``clk_adc`` insertion is 177.3 ps on ASAP7
  against 170 ps and 1.212 ns on IHP against 1.20 ns: the latest roots sit
  five cell stages below the pin, and the tree builder's upper levels split
  in twos and threes. The clock power is 2.297 mW against 2.0 mW and
  8.086 mW against 7.8 mW: the registers' clock pins alone draw 1.12 and
  3.1 mW, and the leaf buffers most of the rest. The IHP skew is 129.7 ps
  against 110 ps: a gate root on IHP has one size of gate and no tap, so the
  balance moves it only by whole delay cells of at least 90 ps. Three
  structures were tried for each (run 13).
- The clock report counts every clock net at the full clock rate, so the
  clock gates do not lower its power figures. 71.7% of the ``clk_adc``
  registers sit behind a gate, at an enable duty of 0.358 weighted by
  registers on the sustained workload.
- The coupling correlator is biased by a slow in-band tone (design review,
  finding V1). The integration notes tell software to set FREEZE while such a
  signal is present.
- One mutant survives in every draw of the sign-off command's mutation check
  (the ``pending`` flag of ``dec_lms.sv``), and the project's proof
  (``make -f mk/formal.mk mutant-proof``) shows that it differs at no output
  of the LMS unit.
- The Liberty views give the reset ports' setup arcs from the clock pin,
  with the insertion delay included, while the block bounds them without the
  clock latency. ``test_mode`` and the unread ``apb_penable`` have no arcs.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to every
  cell pin and holds each cell's layout to its library's.
- The block carries no metal fill, and IHP's density rules were not run.

Release 1.1
-----------

Release 1.1 is commit c534481. It changes the ASAP7 layout alone: the
``clk_adc`` spine asked for twice the width and spacing, which ASAP7's width
tables cannot give, and the router had drawn it at the default rule. The
spine now doubles only the spacing, and the router keeps that rule (design
review, finding C2). The IHP layout is byte for byte that of release 1.0.
The RTL is the one frozen at commit 3b3fc97.

The release run (run 12 in ``runs/``) cloned the commit beside the working
checkout, so that the locked limits were compared, and ran ``make signoff``:
both kits rebuilt from synthesis to GDS and the hand-off views, the sign-off
command on each level, and the project's own checks. The sign-off command's
release bars (``--release``) passed on the same layouts.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
     - main figures
   * - ``dec_asap7``
     - SIGNOFF PASS, 28 checks passed, ``lock`` and ``record`` among them; release bars passed
     - setup +7.4 ps (SS), hold +9.6 ps (FF), die 181.17 x 36.18 um (5.007:1, 6,555 um2), IR drop 0.76%, 0 judged DRC markers
   * - ``dec_ihp``
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them; release bars passed
     - setup +254 ps (slow), hold +63 ps (fast), die 2,248.68 x 449.82 um (4.999:1, 1,011,500 um2), IR drop 0.10%, DRC and LVS clean

The project's own checks passed in the same run: scan shift through all nine
chains on both kits, the four-state reset check, the clock and layout
reports, the region table (no region above 75%), the read-back of the
hand-off views with their bad copies, and the power of the sustained
workload. The ASAP7 DRC deck judges 36 of the die's 76 windows in a run,
so further draws of the DRC item alone were made on the release layout:
over 15 draws every window was judged at least once, with no judged marker.
The hand-off views are those of release 1.0, built again, and
:doc:`integration` (Hand-off) gives their figures for this release.

Known limitations
~~~~~~~~~~~~~~~~~

- The coupling correlator is biased by a slow in-band tone (design review,
  finding V1). With such a tone and little front-end noise the residue
  follows the signal, and in the model the coupling settled at 0.49 where
  the true coefficient is 0.03. The design keeps the planned correlator, and
  the integration notes tell software to set FREEZE while such a signal is
  present.
- One mutant survives in every draw of the sign-off command's mutation check:
  the ``pending`` flag of ``dec_lms.sv`` set on every cycle without a strobe.
  The command's own proof of it did not finish. The project's proof
  (``make -f mk/formal.mk mutant-proof``) shows that it differs at no output
  of the LMS unit, given that the register bank never hands over a DUMP
  below 255 and that the crossing changes the loaded bank only with its
  strobe and never holds the strobe for four ``clk_adc`` edges, both of which
  smaller proofs show.
- The worst ASAP7 setup path (+7.4 ps at SS) runs from lane 0 into the
  sinc4 and pays 34 ps of skew, because the tap balance works in whole delay
  buffers.
- The Liberty views give the reset ports' setup arcs from the clock pin,
  with the insertion delay included, while the block bounds them without the
  clock latency. A chip that keeps that bound must time the resets on the
  flat netlist. ``test_mode`` and the unread ``apb_penable`` have no arcs.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to every
  cell pin and holds each cell's layout to its library's, but extracts no
  device.
- The block carries no metal fill, and IHP's density rules were not run.
  Fill and its density check are left to the chip.
- ``signoff/pending`` has no rows.

Release 1.0
-----------

Release 1.0 is commit c222fbc. Its release run (run 09 in ``runs/``)
cloned that commit beside the working checkout, so that the locked limits
were compared, and ran ``make signoff``: both kits rebuilt from synthesis to
GDS and the hand-off views, the sign-off command on each level, and the
project's own checks. The RTL is the one frozen at commit 3b3fc97.

.. list-table:: What is signed off
   :header-rows: 1

   * - level
     - verdict
     - main figures
   * - ``dec_asap7``
     - SIGNOFF PASS, 28 checks passed, ``lock`` and ``record`` among them
     - setup +13.9 ps (SS), hold +9.3 ps (FF), die 181.17 x 36.18 um (5.007:1, 6,555 um2), IR drop 0.74%, 0 judged DRC markers
   * - ``dec_ihp``
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them
     - setup +254 ps (slow), hold +63 ps (fast), die 2,248.68 x 449.82 um (4.999:1, 1,011,500 um2), IR drop 0.10%, DRC and LVS clean

The project's own checks passed in the same run: scan shift through all nine
chains on both kits, the four-state reset check, the clock and layout
reports, the region table (no region above 75%), the read-back of the
hand-off views with their bad copies, and the power of the sustained
workload.

Hand-off views
~~~~~~~~~~~~~~

Each kit hands over the GDS, the LEF abstract, the final netlist, Liberty
views at the slow, typical and fast corners, the SPEF and the SDC, all built
by ``make final`` into ``build/<kit>/final/``. :doc:`integration` (Hand-off)
describes them, with the power pins, the obstructions, the clock insertion
delays and the pin positions. The views were read back in the release run
and matched the flat timing within the bounds given there.

Known limitations
~~~~~~~~~~~~~~~~~

- The coupling correlator is biased by a slow in-band tone (design review,
  finding V1). With such a tone and little front-end noise the residue
  follows the signal, and in the model the coupling settled at 0.49 where
  the true coefficient is 0.03. The design keeps the planned correlator, and
  the integration notes tell software to set FREEZE while such a signal is
  present.
- One mutant survives in every draw of the mutation check: the ``pending``
  flag of ``dec_lms.sv`` set on every cycle without a strobe. The loaded bank
  changes only with a strobe, so no input that the specification allows can
  show it. The sign-off command's own proof did not finish, so it stays
  listed as a survivor.
- The ASAP7 DRC deck judges 36 of the die's 76 windows in each run. Over
  17 draws on the release layout every window was judged at least
  once, with no judged marker, except the south-east corner window
  (``x18y0``, 171.6 to 181.2 um by 0 to 9.0 um), which no draw picked. That
  window is unchecked.
- The kit's antenna deck, as shipped, is clean on the IHP release layout, as
  is sign-off's antenna check. A stricter copy that counts only diode-marked
  active as protection flags 1,710 markers (558 gates from Metal5 up, 10 on
  Metal3 and 26 on Metal4, worst ratio 1,340). That copy overstates the risk
  where the driver joins the net below the judged metal, and the flagged nets
  were not sorted into real and apparent cases.
- The Liberty views give the reset ports' setup arcs from the clock pin,
  with the insertion delay included, while the block bounds them without the
  clock latency. A chip that keeps that bound must time the resets on the
  flat netlist. ``test_mode`` and the unread ``apb_penable`` have no arcs.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to every
  cell pin and holds each cell's layout to its library's, but extracts no
  device.
- ``signoff/pending`` has no rows.

Release 1.0 also passed the sign-off command's release bars on its own
layouts (run 11). Two of its limitations were settled after it: the strict
antenna copy's 1,710 markers were all gates whose drain joins at or below the
judged layer, as a copy that judges each layer on its own net showed, and
the surviving mutant was proved to show at no output (run 11). Its one
unchecked DRC window stays unchecked on the release 1.0 layout, and was
judged clean on the release 1.1 layout (run 12).
