ECO 3 on every product, layouts and partial sign-off
=====================================================

ECO 3 mends the configuration crossing on the four products (see the
implementation notes, ECO 3: the configuration crossing). The
machine had been replaced, so every base was rebuilt first, at four threads
in the working checkout: the seven earlier levels' and the second IHP
base's final DEFs came out with the SHA-256 that run 26 recorded. The ECO
layouts were then made on them with ``mk/eco3.mk``, a few minutes each.

The faults, before the mend
---------------------------

The two new scenarios were run on each product's RTL before ECO 3 (the ECO
patches of the model and the bench applied, the RTL patch left out). On
ECO 1's sources at ASAP7's clocks, as run again for this record:

.. code-block:: text

    config: BENCH FAIL transfer at cycle 7600: got 0027, expected 0025
    align: BENCH FAIL transfer at cycle 8652: got fdf3, expected fdf2
    apb_reset: BENCH PASS

``align`` fails on the first word after the boundary that a burst of four
writes straddles (DELAY 9 active a window early), and ``config`` on the
first words of the window after a late-resolving ``presetn`` pulse (the
stale bank STEP 14, DELAY 9, DUMP 1023 active while the registers read their
reset values). The same two lines came from the grade's, the compact
derivative's and the IHP copies' RTL at their clock ratios, and the other
ten runs passed on each. With the RTL patch every run of every level passes
(sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants``, below).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - change
     - nets touched
     - layers that differ from the start's GDS
   * - ``dec_asap7_eco3``
     - 3 cells added by ECO 1's placement script, none moved or swept
     - 9
     - base layers under the new cells and fillers, M1 to M5, V0 to V4
   * - ``dec_asap7_1400mhz_eco3``
     - 4 spares (NOR2, two INV, OA21 of ``spare_control_1``)
     - 10
     - M2 to M5, V1 to V4
   * - ``dec_asap7_compact_eco3``
     - 4 spares (the same kinds in ``spare_control_1``)
     - 10
     - M2 to M4, V1 to V3
   * - ``dec_ihp_spares_eco3``
     - 5 spares (NOR2, three INV, O21AI in ``spare_control_1`` to ``_3``)
     - 13
     - Metal1 to Metal3 drawn, Metal2 and Metal3 fill, Via1, Via2

Four first attempts stopped and were mended before the layouts above:

- On the grade, ``eco3.tcl`` stopped with ``net net207 has wires on M5``.
  That net is the buffered ``cfg_reset`` output that feeds ``cfg_settled``
  and 28 LMS gates, and it must be drawn again once ``cfg_settled``'s D
  leaves it. The grade's change may now redraw M5 and V4, and its
  ``[frozen]`` table holds M6 and up.
- On IHP, the router stopped with ``DRT-0073 No access point for
  spare_control_1_inv_1/Y``, the inverter that ECO 2 had also found shut in.
  The two ``cfg_settled`` gates now name their spares in
  ``spare_control_3``, beside the register.
- On the 1.2 GHz block, sign-off's netlist reader stopped with ``Cannot add
  cell \eco3_settled because a signal with the same name was already
  created``, and ``parasitics`` missed the three new nets, because the patch
  gave each new cell its output net's name. The cells are now
  ``eco3_gate_1`` to ``_3``.
- The own workload power of each ECO 3 level wrote into the release's power
  table folder; it now writes its own.

Figures
-------

Sign-off (partial runs of the working checkout; the release run is run 28)
and the own clock and power checks, ECO 3 against its start layout:

.. list-table::
   :header-rows: 1

   * - level
     - setup at slow, hold at slow and fast
     - ``clk_adc`` insertion, skew, clock power at slow (own)
     - workload power SS / TT / FF (own)
   * - ``dec_asap7_eco3``
     - +14.2, +22.4, +8.4 ps, as ECO 1
     - 177.3 ps mean (186.1 largest), 17.8 ps, 2.300 mW, as ECO 1
     - 9.729 / 12.30 / 16.04 mW
   * - ``dec_asap7_1400mhz_eco3``
     - +10.8, +26.2, +9.5 ps, as ECO 2
     - 195.9 ps largest, 19.3 ps, 2.806 mW, as ECO 2
     - 11.64 / 14.70 / 19.17 mW
   * - ``dec_asap7_compact_eco3``
     - +11.8, +34.4, +7.9 ps, as the base
     - 171.4 ps largest, 16.3 ps, 2.278 mW, as the base
     - 9.827 / 12.38 / 16.15 mW, as the base
   * - ``dec_ihp_spares_eco3``
     - +542.8, +265.7, +50.0 ps, as ECO 2
     - 1200.6 ps mean, 118.9 ps, 8.297 mW (ECO 2: 8.296)
     - 43.07 / 52.28 / 64.70 mW

On IHP the ``pclk`` skew reads 14.3 ps against ECO 2's 13.7 ps, no
``pclk`` tree cell having changed. The spare reports list each spare in
use, and the farthest register from a cluster is unchanged (15.5, 15.1 and
167.1 um). The mask compare passes on the three metal-only levels and fails,
as it must, with the top changed layer left out of the allowed list.

The partial sign-off runs passed ``design``, ``bench`` (16 items),
``coverage``, ``mutants``, ``gatesim``, ``equiv``, ``rtl``, ``structure``,
``crossings``, ``frozen``, ``placement``, ``routing``, ``corners``,
``parasitics``, ``slack``, ``clocks`` and ``electrical`` on all four levels,
and ``drc``, ``lvs``, ``antenna``, ``grid``, ``power``, ``ir``, ``sdc``,
``constrained``, ``exceptions`` and ``size`` on all four.
The mutant that survives is release 1.2's (``lms.pending``), which the
project's formal proof covers. The record of the four levels was written
from a run of ``bench``, ``size``, ``placement``, ``routing``, ``power``,
``slack``, ``constrained`` and ``exceptions``.

Review
------

The review of ECO 3 (see the design review, ECO 3 review) came
after these layouts and changed no RTL. Two of its cases stand open, with
no project test: a burst that ends while the transfer before it is out and
is followed by unbroken traffic waits for the next idle edge (at ratios
below about 3.2 in the RTL), and a write accepted as ``presetn`` falls can
still race a late ``pclk`` reset synchronizer. Both are in the release
notes.

.. image:: ihp_spares_eco3.png
   :alt: ECO 3 on the second IHP base, the spares in use in yellow
