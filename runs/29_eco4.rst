ECO 4 on every product, layouts and partial sign-off
=====================================================

ECO 4 mends the two cases of the configuration crossing that ECO 3 left
(see the implementation notes, ECO 4: the staged bank). Its layouts are made
on each product's ECO 3 layout with ``mk/eco4.mk``, about four minutes each
at three threads, in the working checkout of run 28's builds.

The faults, before the mend
---------------------------

Both new tests were run on each product's ECO 3 sources and on ECO 4's.
``align`` runs at ``pclk`` 2.4 times the ``clk_adc`` period on the ECO 4
levels. On ECO 3's RTL, all four products:

.. code-block:: text

    align: BENCH FAIL transfer at cycle 9164: got 00b8, expected 00b9
    ...
    BENCH FAIL 20 checks failed in test=align

DELAY 9 stays active past the boundary at cycle 9122, because DELAY 4's
single write ended while the FREEZE transfer before it was out, and the 72
reads that follow keep ``apb_psel`` high. On ECO 4's RTL the request toggles
at cycle 9048 with ``apb_psel`` high (the staged bank), DELAY 4 loads at 9051
and is active from 9122. At ratios 6 and 3.6 the same case passes on both
RTLs.

The late ``presetn`` bench on ECO 3's sources (``late-presetn-eco3``):

.. code-block:: text

    LATE PRESETN FAIL asap7 clk_adc phase 0.0000 ns, rise 20 ps after E3: loaded bank step 14 dump 1023 delay 9 freeze 0 at 221.241 ns, expected the reset values
    LATE PRESETN FAIL 233 of 3540 points

The 233 points are those of the one-pulse sweep at which no ``clk_adc`` edge
falls between E3 and the rise of ``presetn``; ECO 3 passes the whole
two-pulse sweep. With only the ``pclk`` synchronizer late, ECO 3 passes every
point, so the fault needs both late synchronizers.

The review, and the layouts made twice
--------------------------------------

The layouts were first made from the patch as written. The ECO 4 review
(design review, F1) then showed two ``presetn`` pulses close together for
which the bank side's record of the ``pclk`` reset, left set by the first
pulse, let it out of the second with a stale request. The two-pulse sweep
of the late ``presetn`` bench, written from the review's case, fails on that
patch at 248 of its 3,300 points on every product:

.. code-block:: text

    LATE PRESETN FAIL two pulses ratio 2 clk_adc phase 0.2250 ns, gap 2.6250 pclk periods: loaded bank step 10 dump 2781 delay 4 freeze 0 at 400879.685 ns, expected the reset values
    LATE PRESETN FAIL 248 of 3540 points

The mend clears that record while ``cfg_rst_n`` is low (commit dd1909d),
and every point of both sweeps passes with it on every product (``LATE
PRESETN PASS 3540 points``; the bench's third sweep, added after this run, makes
it 3,940). The gate-level patch and the four layouts were
made again from the mended RTL, and all figures below are from them.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - change (sign-off ``frozen``)
     - nets rerouted
     - notes
   * - ``dec_asap7_eco4``
     - 214 cells added, 97 removed, none moved or resized
     - 506
     - every new register on an existing leaf, 3 of them beside their reference instead of among the leaf's sinks
   * - ``dec_asap7_1400mhz_eco4``
     - 213 added, 93 removed
     - 478
     - 2 spares that ECO 2 and ECO 3 had wired in tied off again
   * - ``dec_asap7_compact_eco4``
     - 216 added, 93 removed
     - 484
     - 2 spares tied off again
   * - ``dec_ihp_spares_eco4``
     - 284 added, 135 removed
     - 656
     - 3 ``pclk`` leaf buffers added for 23 of the new registers, 2 spares tied off again, 39 repair buffers for fanout and slew of the new nets

Five first attempts stopped and were mended before these:

- On the grade, the compact derivative and IHP the script stopped with
  ``418 supply pins are not on a supply net``: a start layout read back from
  DEF has no supply connection rules. The script now adds the grid's own.
- On IHP, ``no net above the leaves of pclk has room for another leaf``:
  every full reference leaf got a leaf of its own, and the three buffers of
  the level above had room for four. A register now takes the nearest leaf
  that the ECO added with room before a new one is made.
- On IHP, sign-off's netlist reader stopped with ``Cannot add cell
  \eco4_clock_leaf_0 because a signal with the same name was already
  created``. The buffer and its net now have different names.
- On IHP, ``frozen`` failed with ``registers._401_ (was 94.08 75.6 MX, is
  93.6 75.6 MX)``: the repair moved a held gate by one site. Every start cell
  is now locked in place while the repairs run.
- On IHP, the clock leaves check failed for the 23 registers on the new
  leaves, which it took for ``clk_adc`` registers with no root, since it
  reads the clock from the net's name. The new leaves are now named after
  their root, as the tree builder's are.

On the grade the fast hold slack of the flow's own report fell from 6.6 to
3.3 ps, on APB input ports captured by a ``pclk`` leaf that took nine of the
staged registers (21 to 30 sinks), and the script's repair round cannot
reach those held paths. Sign-off's own extraction gives 8.5 ps there, and
every level meets hold.

Figures
-------

Sign-off figures from runs of every check but ``drc`` and ``lvs`` with
``--record`` (all passing), against each ECO 3 level's (run 28).

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow (ps)
     - hold, slow and fast (ps)
     - power (mW)
     - wire (um)
     - cell area
   * - ``dec_asap7_eco4``
     - +14.2 (+14.2)
     - +19.9, +6.4 (+22.4, +8.4)
     - 12.194 (12.177)
     - 85,849 (83,367)
     - 3,723.3 um2 (3,703.8)
   * - ``dec_asap7_1400mhz_eco4``
     - +11.0 (+10.8)
     - +26.2, +8.5 (+26.2, +9.5)
     - 14.566 (14.549)
     - 90,543 (88,257)
     - 3,860.1 um2 (3,840.5)
   * - ``dec_asap7_compact_eco4``
     - +11.8 (+11.8)
     - +35.6, +8.9 (+30.8, +7.9)
     - 12.263 (12.246)
     - 87,259 (85,377)
     - 3,800.1 um2 (3,780.4)
   * - ``dec_ihp_spares_eco4``
     - +542.8 (+542.8)
     - +267.3, +48.9 (+265.7, +50.0)
     - 51.985 (51.856)
     - 1,296,048 (1,258,890)
     - 628,555 um2 (625,572)

Bench, coverage and mutants on every level: 12 runs pass on the RTL and on
the synthesized and final netlists, 99.6% of lines and 98.5% of branches,
30 of 30 mutants and 18 of 20 in control logic. Static IR drop 0.73%,
0.89%, 0.95% and 0.09% of the rail.

The own checks (``make -f mk/eco4.mk PRODUCT=... checks``) pass on all four:
every chain shifts (5,427 flops on the chains, 24 synchronizer stages off
them, 2 of them new), the four-state runs leave no output unknown, the
hand-off views read back and their bad copies fail, each LEF equals its
start's, and on IHP every register hangs on a leaf of its own region.

.. list-table:: Own checks at the slow corner, against ECO 3 (run 27)
   :header-rows: 1

   * - level
     - ``clk_adc`` mean, largest arrival, skew
     - clock power
     - workload power, SS / TT / FF
   * - ``dec_asap7_eco4``
     - 177.4, 186.1, 17.8 ps (177.3, 17.8)
     - 2.304 mW (2.300)
     - 9.743 / 12.32 / 16.06 mW
   * - ``dec_asap7_1400mhz_eco4``
     - 185.5, 195.9, 19.3 ps (195.9, 19.3)
     - 2.809 mW (2.806)
     - 11.65 / 14.72 / 19.20 mW (11.64 / 14.70 / 19.17)
   * - ``dec_asap7_compact_eco4``
     - 165.1, 171.4, 16.3 ps (171.4, 16.3)
     - 2.281 mW (2.278)
     - 9.840 / 12.39 / 16.17 mW (9.827 / 12.38 / 16.15)
   * - ``dec_ihp_spares_eco4``
     - 1202.0, 1257.8, 121.6 ps (1201, 118.9)
     - 8.328 mW (8.297)
     - 43.16 / 52.39 / 64.84 mW (43.07 / 52.28 / 64.70)

The Vt mix after recovery is 1.0% SLVT and 95.8% RVT on the 1.2 GHz block,
1.3% and 94.1% on the grade and 1.5% and 94.8% on the compact derivative,
and the typical workload leakage is 5.66, 6.90 and 6.90 uW (7.85 uW on IHP).

Not run here: ``drc`` and ``lvs``, which the whole runs of run 30 cover.
The ``pclk`` skew on IHP rose from 14.3 to 26.6 ps with the new leaves;
no target names it.
