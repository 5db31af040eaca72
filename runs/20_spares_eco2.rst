Spare cells and ECO 2
=====================

The base with spares and ECO 2 as the reviewed plan has them, in the working
checkout at commit 58e795b and its successors, four threads, with sign-off
recording their figures (``--record``). The release run (run 21) rebuilt both
from a fresh clone and found the same figures.

Base with spares
----------------

.. image:: asap7_1400mhz_spares.png
   :alt: The grade's base, 181.2 x 36.2 um, with its 45 spare clusters in red

Both ``presetn`` synchronizers stand at the pin, in the four rows from
13.50 to 14.31 um at the west edge. The layout check at placement:

.. code-block:: text

    core 179.01 x 34.02 um, 21650 cells, utilization 61.2%
    spares 720 cells in 45 clusters, 80.0 um2, 2.15% of the cell area
    spares: 5420 registers, the farthest (second_half.even_line\[6\]\[11\]$_DFF_P_) lies 15.7 um from the nearest cluster

.. code-block:: text

    SIGNOFF PASS dec_asap7_1400mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: cell_area_um2=3840.5 wire_length_um=88073 power_mw=14.548 setup_slack_ns=0.010825 hold_slack_ns=0.009529

.. list-table:: The base against release 1.4's grade (run 18)
   :header-rows: 1

   * - figure
     - release 1.4
     - base with spares
   * - setup at SS; hold at SS, TT, FF (sign-off)
     - +8.1; +22.4, +15.4, +6.7 ps
     - +10.8; +26.2, +15.8, +9.5 ps
   * - ``clk_adc`` skew at SS, TT, FF (own)
     - 11.7, 14.9, 17.5 ps
     - 19.3, 21.6, 22.1 ps
   * - ``clk_adc`` largest insertion at SS, TT, FF (own)
     - 191.7, 143.7, 118.1 ps
     - 195.9, 147.2, 119.7 ps
   * - clock power at SS, TT, FF (own)
     - 2.719, 3.496, 4.601 mW
     - 2.806, 3.606, 4.745 mW
   * - workload power at SS, TT, FF (own)
     - 11.54, 14.59, 19.03 mW
     - 11.64, 14.70, 19.17 mW
   * - workload leakage at TT, before and after recovery (own)
     - 11.12 and 6.313 uW
     - 12.24 and 6.844 uW
   * - workload leakage at SS, before and after recovery (own)
     - 95.37 and 62.77 uW
     - 103.5 and 66.07 uW
   * - Vt mix SLVT / LVT / RVT, all cells (own)
     - 1.3 / 4.4 / 94.3%
     - 1.3 / 4.6 / 94.1%
   * - utilization at the floorplan (with taps), final; regions final
     - 58.9%, 62.0%; 61.4 to 65.5%
     - 60.3%, 63.4%; 62.8 to 69.6%

The spares leak 0.081 uW at TT and 0.953 uW at SS, 1.2% and 1.5% of the
layout's leakage with default activity (``spare-report``). Counted over the
working cells alone, the Vt mix is 1.3 / 4.8 / 93.9%.

``clk_adc`` skew met its target at SS (19.3 against 21 ps) but with less
margin than release 1.4's 11.7 ps, and at TT and FF it is now over 21 ps,
where the target does not apply. The latest registers are the gain
correlator's window sums (195.9 ps), the earliest half-band 2's even history
(176.6 ps). The balance left the roots' middles 11.9 ps apart, inside its
12 ps tolerance, against 8.8 ps in release 1.4, and the spread under each
root grew too. The spares and the fixed synchronizers change the placement
that the trees are built on, but no run separated their share from the
placement's own variation (the trial of run 19 gave 16.2 ps at SS). We left
it, since the target is met and a tighter balance would be a new clock
setting tried on the release layout.

ECO 2
-----

The spares in use, all in the control region, and the nets (``eco2_spares.txt``
and ``eco2_nets.txt``):

.. code-block:: text

    gate               kind   spare                                   x_um      y_um
    index_32_zero      nor2   spare_control_2_nor2_6                16.470     9.450
    index_32_differ    xor2   spare_control_2_xor2_12               18.846     9.450
    index_4_high       inv    spare_control_2_inv_2                 15.390     9.450
    read_only          ao22   spare_control_2_ao22_9                17.442     9.450
    read_only_write_n  nand2  spare_control_2_nand2_4               15.822     9.450
    read_only_write    inv    spare_control_2_inv_1                 15.228     9.450
    pslverr_next       ao21   spare_control_2_ao21_8                17.118     9.450
    id_low             nor2   spare_control_2_nor2_7                16.794     9.450
    id_n               nand2  spare_control_2_nand2_5               16.146     9.450
    id                 inv    spare_control_3_inv_1                 22.140     9.450
    accept_n           inv    spare_control_3_inv_2                 22.302     9.450
    prdata_1_next      ao21   spare_control_1_ao21_8                10.206     9.450
    prdata_0_next      oa21   spare_control_2_oa21_10               17.928     9.450
    nets touched: 25
    base nets rerouted: 12
    new nets: 13

.. code-block:: text

    SIGNOFF PASS dec_asap7_1400mhz_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25
    frozen: ports, pins, pin_order, outline, base_layers, clock_tree, layers M5 to M9 and V4 to V9: 0 changes

.. list-table:: Worst slack by clock, sign-off's timing reports, base and ECO 2
   :header-rows: 1

   * - corner
     - ``clk_adc`` setup, hold
     - ``pclk`` setup, hold
   * - SS
     - +10.8, +26.2 ps; the same
     - +1.782 ns, +33.5 ps; +1.764 ns, +33.5 ps
   * - TT
     - +128.1, +15.8 ps; the same
     - +2.019 ns, +18.8 ps; +2.007 ns, +18.8 ps
   * - FF
     - +185.1, +10.6 ps; the same
     - +2.147 ns, +9.5 ps; +2.137 ns, +9.5 ps

``clk_adc`` setup and hold are the base's at every corner to the tenth of a
picosecond, and ``pclk`` setup lost 18 ps at SS on the bus paths that the
change lengthened. The mask compare:

.. code-block:: text

    layers that differ: M2 V1 V2 M3 V3 M4
    mask compare: passed
    FAIL layers outside M1 M2 M3 V1 V2 differ: V3 M4     (mask-check-bad, as it must)

The base's sign-off figures and ECO 2's went into ``runs/signoff.csv``.
