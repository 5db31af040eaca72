Second IHP base and ECO 2, layouts and record sign-off
======================================================

The second IHP base (``dec_ihp_spares``) was built from synthesis in
release 1.2's floorplan with spare cells and metal fill, at four threads in
the working checkout, about six minutes from the patched RTL to the filled
GDS. ECO 2 was then made on it in metal alone (``dec_ihp_spares_eco2``).
Trials of the clock structure and of the spare grid ran from the same
netlist in scratch folders. The layouts below decided the settings of
``flow/ihp/spares.mk``; the last one is the base that is released.

.. image:: ihp_spares.png
   :alt: the second IHP base, 2,248.7 x 449.8 um, spare clusters in red

Hold on the scan ports
----------------------

The first trial, with release 1.2's settings, passed every sign-off check
but ``slack`` and the density rules (no fill yet):

.. code-block:: text

    fail hold/func/fast_1p32V_m40C: -0.002346 ns (at least 0), scan_in[5] to lms.gain_lower3[15]$_DFF_P_/SCD

The flow's timer had the same path at +53.9 ps. The sign-off command puts
the port's reference arrival at the fast corner on a half-band 2 register,
34 ps later than the flow's reference, and its parasitics make the LMS
gate's delay cell 86 ps slower than the flow's. The next four ports' paths
had 5 to 44 ps; no other endpoint had less than 74 ps. Every hold repair of
the level now keeps 80 ps instead of 30 (``HOLD_MARGIN``), and sign-off's
worst hold at the fast corner rose to +21.0 ps on the next build.

Clock
-----

The first trial had 163.8 ps of ``clk_adc`` skew at the slow corner against
release 1.3's 130.1 ps. Release 1.2's balance of the roots ends when their
middles lie within 150 ps, so release 1.5's trim, which puts the furthest
root right one at a time, had never run on IHP. The trials, each routed and
measured with ``scripts/clock_report.tcl`` at the slow corner (the
activity of the first trial's workload run for power):

.. list-table:: ``clk_adc`` at the slow corner by structure
   :header-rows: 1

   * - structure
     - mean, largest arrival
     - skew
     - clock power
   * - release 1.3's IHP layout, the same script
     - 1213.5, 1295.9 ps
     - 130.1 ps
     - 8.112 mW
   * - first trial, release 1.2's settings, 30 ps hold margin
     - 1252.4, 1301.4 ps
     - 163.8 ps
     - 8.293 mW
   * - 80 ps hold margin
     - 1251.3, 1302.5 ps
     - 162.4 ps
     - 8.296 mW
   * - every clock gate a root
     - 1362.0, 1426.0 ps
     - 189.4 ps
     - 8.309 mW
   * - trim to 100 ps (the pass ended at 98 ps; no trim)
     - 1253.4, 1292.5 ps
     - 145.5 ps
     - 8.315 mW
   * - trim to 60 ps
     - 1255.5, 1299.8 ps
     - 92.9 ps
     - 8.345 mW
   * - trim to 60 ps, tree buffers of the two smaller sizes only
     - 1469.4, 1566.3 ps
     - 175.5 ps
     - 8.237 mW
   * - trim to 60 ps, two-times leaf buffers
     - the balance stopped 67 ps apart
     -
     -
   * - finer tap cells (``sg13g2_buf_16`` to ``_1``)
     - the balance stopped 154 ps apart
     -
     -
   * - 46 clusters, trim to 80 ps
     - 1180.2, 1288.4 ps
     - 165.3 ps
     - 8.643 mW
   * - clusters on the regions' bounding boxes, 43 and 42 clusters, trim to 90 ps
     - 1168.5, 1245.6 ps
     - 154.0 ps
     - 8.705 mW
   * - the same, 44 clusters
     - 1276.4, 1344.6 ps
     - 128.3 ps
     - 8.408 mW
   * - the same, 45 asked (46 placed): kept
     - 1200.6, 1255.0 ps
     - 118.9 ps
     - 8.296 mW

The trials above the 46-cluster rows started from the first trial's
placement; the rest were built from synthesis. The trim to 60 ps first gave
92.9 ps, and the base was built with it and signed off with its fill
(SIGNOFF PASS). The layout check of CI then found a
register in half-band 2's arm under the output block 198.4 um from the
nearest cluster, over the 196 um that the plan derives, because the spare
grid covered the region's largest box alone. The grid now spans the box
around all of a region's boxes (``SPARE_GRID_BOX``). On every layout that
changed the spares, the trim to 60 ps or 70 ps stopped 72 to 81 ps apart and
stopped the flow, so the level trims to 90 ps. Of the three such layouts
that routed, the one kept meets release 1.3's skew and mean arrival.

Its clock power stays 2.3% over release 1.3's (``ihp_spares_clock_power`` in
``signoff/pending``). Its tree has 102.7 mm of wire against release 1.3's
100.3 mm and 18 delay cells. The kept layout's skew is 118.9, 68.7 and 51.9
ps at the slow, typical and fast corners, and ``pclk``'s 13.7 ps at the slow
corner (release 1.3: 141.7 ps).

Metal fill
----------

``flow/metal_fill.py`` fills Metal1 to TopMetal2 in the GDS's top cell. Its
first version left narrow pieces and notches: the kit's extra rules marked
704 Metal2 fillers under 1 um wide and 275 spacings under 0.42 um, with
fewer on the other layers. It now drops every piece that the width or space
check of those rules would mark, and keeps each layer's clearance from the
die edge as well. The sign-off DRC then passed with the density rules and
the extra rules:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 785 s

.. list-table:: Density of the released base, global (worst 800 um window)
   :header-rows: 1

   * - layer
     - bound, global
     - drawn
     - with fill
   * - Activ
     - 35 to 55%
     - 36.3% (35.9%)
     - no fill
   * - GatPoly
     - at least 15%
     - 22.0%
     - no fill
   * - Metal1
     - 35 to 60%
     - 29.8% (29.1%)
     - 41.0% (40.7%)
   * - Metal2
     - 35 to 60%
     - 7.7% (7.3%)
     - 37.8% (36.3%)
   * - Metal3
     - 35 to 60%
     - 9.6% (8.3%)
     - 37.8% (35.6%)
   * - Metal4
     - 35 to 60%
     - 4.6% (3.9%)
     - 41.4% (39.3%)
   * - Metal5
     - 35 to 60%
     - 6.1% (4.3%)
     - 40.2% (32.4%)
   * - TopMetal1, TopMetal2
     - 25 to 70%
     - 11.4%, 11.2%
     - 36.3%, 36.9%

The fill's capacitance, estimated on the released base by raising the
capacitance of chosen nets 7% in its SPEF (``scripts/spef_scale.py``) and
timing it again with the flow's timer, at the slow and fast corners:

.. list-table:: Estimate of the fill's effect (not sign-off figures)
   :header-rows: 1

   * - nets raised
     - setup, slow
     - hold, fast
     - ``clk_adc`` mean arrival, skew, clock power, slow
   * - none
     - +588.3 ps
     - +61.8 ps
     - 1200.6 ps, 118.9 ps, 8.296 mW
   * - all
     - +517.6 ps
     - +65.9 ps
     - 1216.4 ps, 107.4 ps, 8.416 mW
   * - clock nets only
     - +587.7 ps
     - +61.4 ps
     -
   * - data nets only
     - +518.3 ps
     - +66.3 ps
     -

With every net raised the mean arrival would be 2.9 ps over release 1.3's
1213.5 ps; release 1.3's layout has no fill, so the two are not compared on
the same footing, and the estimate takes the fill as grounded, its worst
case.

ECO 2
-----

The gates were wired from the base's spares by ``eco/eco2/eco2.tcl`` with
``gates_ihp.tcl``, and the changed nets routed with every other net held.
Three things stopped it on the way:

- The nearest free inverter of ``spare_control_1`` had its output shut in
  by held wires (no access point), so ``read_only`` names the cluster's
  other inverter.
- On the released base the buffered ``accept_n`` on the ready NOR's second
  input runs on Metal4, so ``accept`` takes ``registers._002_``, the same
  signal ahead of that buffer, on Metal1 to Metal3.
- A first record sign-off of ECO 2 failed ``electrical``: address bit 4
  inverted (``registers._015_``) drove its seven base loads and three of the
  change's, 10 against the library's fanout of 8. The change now reads it
  through a spare buffer, and ``eco2.tcl`` stops on any touched net over the
  limit.

The held routing also had to keep IHP's access patches that are odd in both
directions; DEF cannot hold them as special wires, and each is now held as
two overlapping boxes one unit narrower.

.. code-block:: text

    nets touched: 26
    base nets rerouted: 13
    new nets: 13
    layers that differ: Metal2.drawing Metal2.filler Via1.drawing Via2.drawing Metal3.drawing Metal3.filler
    mask compare: passed
    fill check: layers that differ: none

Thirteen spares were used, ten from ``spare_control_0`` and three from
``spare_control_1``. The fill of
Metal1 to Metal3 was drawn again and every other layer's copied from the
base; a fresh fill of the ECO's GDS on every layer equals it.

.. image:: ihp_spares_eco2.png
   :alt: ECO 2 on the second base, the thirteen spares in use in yellow

.. image:: ihp_spares_fill.png
   :alt: a 60 x 30 um window of the base, Metal2 blue and Metal3 green, fill hatched

Sign-off
--------

The released base, with ``--record``, which wrote its row into
``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        30 of 30 items passed
            setup/func/slow_1p08V_125C 0.54277 ns, hold/func/fast_1p32V_m40C 0.049969 ns
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.08475 %, drop/VSS 0.089333 % (at most 3)
    PASS  drc          3 of 3 items passed
            deck ran 862 KLayout rules, density
    PASS  lvs          8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dec_ihp_spares: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

ECO 2, with ``--record``:

.. code-block:: text

    PASS  frozen       ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes;
                       layers Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1, TopVia2: 0 changes
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26
    PASS  equiv        5420 of 5420 registers' next states proved equal to the synthesised netlist
    PASS  rtl          5420 of 5420 registers' next states proved equal to the RTL
    PASS  slack        30 of 30 items passed
            setup/func/slow_1p08V_125C 0.54277 ns, hold/func/fast_1p32V_m40C 0.049969 ns (the base's)
    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS dec_ihp_spares_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The first record run of ECO 2, before the buffer on ``registers._015_``,
failed only ``electrical`` on that net's fanout of 10.

Own checks
----------

``make ihp-spares-checks`` on the base and ``make ihp-eco2-checks`` on ECO 2,
in the working checkout. On the base:

.. code-block:: text

    SCAN PASS 9 chains, 1330 shifts at 40.0 ns
    workload: XCHECK PASS 11990 clk_adc and 3331 pclk cycles, 6 reads
    slow     clk_adc    5264    1136.1    1200.6    1255.0     118.9     1027.9
    slow     pclk        156     390.8     400.7     404.5      13.7      353.6
    slow     clock power 8.296 mW (internal 3.974, switching 4.320, leakage 0.0022)
    CLOCK LEAVES PASS
    CLOCK LEAVES FAIL 1 registers        (a lane 0 register moved onto a lane 3 leaf)
    spares: 736 cells in 46 clusters, 9013.94 um2, 1.44% of the cell area
    leakage typical  spares 0.0948 uW of 7.704 uW (1.23%)
    leakage slow     spares 0.3112 uW of 34.516 uW (0.90%)
    distance: 5441 registers, the farthest (modulator.dither_held\[0\]$_DFF_P_) lies 167.1 um from the nearest cluster, at most 196 planned
    DENSITY PASS
    FAIL Metal2 global 7.73% below 35%   (the GDS before fill)
    HANDOFF PASS build/ihp_spares/final/raisin_dec
    LEF COMPARE PASS against build/eco1/ihp/final/raisin_dec.lef
    LEF COMPARE FAIL 1 differences against build/eco1/ihp/final/raisin_dec.lef   (mod_valid moved)

On ECO 2 the same figures of the clock at every corner, to 0.1 ps at most,
and its own:

.. code-block:: text

    SCAN PASS 9 chains, 1330 shifts at 40.0 ns
    registers: XCHECK PASS 4490 clk_adc and 1247 pclk cycles, 126 reads
    workload: XCHECK PASS 11990 clk_adc and 3331 pclk cycles, 6 reads
    CLOCK LEAVES PASS
    spares in use: 13
    HANDOFF PASS build/eco2/ihp_spares/final/raisin_dec
    LEF COMPARE PASS against build/ihp_spares/final/raisin_dec.lef
    DENSITY PASS
    layers that differ: Metal2.drawing Metal2.filler Via1.drawing Via2.drawing Metal3.drawing Metal3.filler
    FAIL layers outside Metal1 Metal2 Via1 differ: Via2.drawing Metal3.drawing Metal3.filler   (the compare seen to fail)
    fill check: layers that differ: none

The workload power of ECO 2 is the base's, 43.06 / 52.28 / 64.70 mW at the
slow, typical and fast corners, against release 1.3's IHP layout at 42.94 /
52.12 / 64.49 mW in the same working checkout, 0.2 to 0.3% over. Every
region ends at 63.3 to 67.2% (output highest), against release 1.3's 62.2
to 64.4%; the limit is 75%.

The kit's density deck judges its 800 um windows only where a whole window
lies inside the chip, and no window fits in a die 450 um high, so it marks
no local window even on the GDS before fill. ``scripts/density_report.py``
takes each window's density over its part inside the chip, and is the only
check of the local bounds here.

Not run here: the kit's stricter antenna deck, and any timing with the fill
extracted, which the flow cannot do from the database.
