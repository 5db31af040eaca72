Compact derivative, record sign-off
===================================

The compact derivative with the settings that run 22 kept (LVT leaf buffers,
cells sized down for power at global route with 5 ps kept), built in the
working checkout at four threads, as ``make signoff`` builds it, in about
1.5 minutes from the patched RTL to GDS. A first sign-off of it found the
west and north pins packed together, which the floorplan then corrected. The
layout after that fix passed every check but ``record``, which had no row
for the level yet, and a second run with ``--record`` wrote its figures into
``runs/signoff.csv``.

Pins
----

The first build passed the layout check and the LEF compare, but the LEF
compare's listing showed the pins bunched:

.. code-block:: text

    west edge: 99 pins in the reference's order, from 8.748 to 18.156 um (reference 0.780 to 35.340)
    north edge: 18 pins in the reference's order, from 143.532 to 145.164 um (reference 155.052 to 169.260)

The floorplan had kept release 1.2's order with an ordered group for each
edge, and the pin placer puts a group's pins side by side, two tracks apart.
The floorplan now places each west and north pin itself, at the same share
of the core's height or length as in release 1.2's floorplan, on the
layer's track grid and at least two tracks from the one before. After the
fix the west pins run from 0.828 to 32.076 um and the north pins from
140.412 to 153.324 um, two to 0.7 um apart. The lanes' pins keep their
groups, as in release 1.2. The spread pins cost 3,300 um of wire
(82,002 to 85,333 um) and 0.04 mW of workload power at SS.

Sign-off
--------

.. code-block:: text

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.62971 % (at most 2), drop/VSS 0.94814 % (at most 2)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 68 windows; --seed draws others
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL dec_asap7_compact (not signed off): 27 passed; failed: record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup at SS / TT / FF
     - +11.8 / +152.9 / +221.8 ps
   * - hold at SS / TT / FF
     - +30.8 / +16.8 / +7.9 ps
   * - scan shift setup at SS
     - +4.142 ns
   * - die, aspect
     - 164.16 x 32.94 um, 5,407.4 um2, 4.984
   * - cells, cell area (fill left out), utilization
     - 21,437, 3,780.4 um2, 76.2%
   * - wire, vias
     - 85,333 um, 177,276
   * - static IR drop, VDD / VSS (TT)
     - 0.63% / 0.95%
   * - power at TT (sign-off's workload run)
     - 12.25 mW
   * - router markers, judged DRC markers in the 36 windows
     - 0, 0

Own checks
----------

``make compact-checks`` passed: the nine chains shift through (1,330
shifts at 10 ns), the four-state runs of the final netlist leave no control
output unknown, the hand-off views read back, and the LEF keeps release
1.3's pins, layers, edges and order (``lef_compare.py --order``, seen to
fail with ``pclk`` and ``presetn`` swapped).

.. code-block:: text

    corner   clock     flops    min_ps   mean_ps    max_ps   skew_ps
    slow     clk_adc    5264     155.1     165.1     171.4      16.3
    typical  clk_adc    5264     110.0     120.5     127.6      17.6
    fast     clk_adc    5264      85.4      96.6     104.7      19.2
    clock power 2.278 / 2.880 / 3.805 mW at SS / TT / FF

    total power slow workload      mW   before 9.943   after 9.827
    total power typical workload   mW   before 12.44   after 12.38
    total power fast workload      mW   before 16.24   after 16.15
    leakage slow workload          uW   before 90.59   after 66.9
    leakage typical workload       uW   before 10.46   after 6.879
    Vt mix after recovery: SLVT 328 (1.5%), LVT 791 (3.7%), RVT 20,232 (94.8%)

    spares: 688 cells in 43 clusters, 76.49 um2, 2.02% of the cell area
    leakage spares 0.0772 uW at TT (1.13%), 0.9103 uW at SS (1.39%)
    distance: 5441 registers, the farthest (first_half.odd_line[2][0])
    lies 15.1 um from the nearest cluster, at most 21.8 planned

The regions ended at 61.3% (control) to 80.0% (half-band 2), under 85%, the
front tier at 71.7%. The skew is 3 to 5 ps wider than with the bunched pins,
still under 21 ps at every corner. The workload power stays over release
1.3's by 0.6 to 1.0% (``compact_workload_power`` in ``signoff/pending``).

Path classes
------------

The worst path of each class on the routed database after recovery, at SS
with its own parasitics (``scripts/path_classes.tcl``), against release 1.3
at the same period (see the implementation notes, Gap at 714.2 ps):

.. code-block:: text

    class                                   slack    cell    wire   release 1.3
    correlator accumulate and dump           10.6   653.6     2.2      +9.0
    coefficient update into the lane copies 392.4   237.7     5.9
    coefficient broadcast to the lanes      158.4   417.9    15.5    +229.6
    cross-lane fine code                    133.3   457.9     7.8     +93.5
    combiner lanes                           10.2   662.9    15.1     +10.1
    half-band tap lines                      10.3   635.9     4.4      +9.9
    output port (adc_reset to ddc_valid)     29.9   283.3    38.4

With lane 0's copy of the last fine code in lane 0, the cross-lane class
gained 40 ps (findings A3 and A4). The broadcast from the copies in their
lanes keeps 158 ps, against release 1.3's 230 ps from the west column; its
worst path runs through 7 cells into a lane's first sum, against 5.

Global-route overflow
---------------------

The global route ends with a few gcell edges over the router's adjusted
capacity, none short of real tracks:

.. code-block:: text

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (69.5, 16.0) (71.8, 18.2) um: 93% of what detailed routing can fill
    after the repairs:
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The last two edges are at the top of lanes 1 and 2, at (39.3 to 40.5,
18.8 to 19.4) um. Release 1.2 ended the same way with 3 edges, in half-band
2; the first placement of run 22, with RVT leaves, ended with none. Three
attempts were judged at global route on the layout before the pin fix,
which ended with 3 and 2 edges (at (142.5, 8.6 to 9.7) um, in half-band 2):

.. list-table::
   :header-rows: 1

   * - attempt
     - edges over, first route / after repair
   * - 100 congestion rounds asked (the router ends at round 6 regardless)
     - 3 / 2
   * - half-band 2 sized for 8% growth instead of 4%
     - 4 / 3
   * - half-band 2 sized for 6% growth
     - 4 / 3

The congestion map of this layout (``runs/asap7_compact_congestion.png``,
``make compact-pictures``, drawn from the global routes of its clock tree
stage as in run 22) puts 0.55% of the gcells above 80% of the adjusted
capacity and one gcell (0.01%) above it, the worst at 105% at (72.1, 19.7)
um, where lane 3 meets the correlators' tier and sinc4. The first
placement's map had none above 100% and 0.18% above 80%.

The map is not the router's own congestion report, and the two differ by
construction. The map counts, in each gcell, one track for every guide
that runs through it on a layer, against that layer's track count from its
pitch less the 25% adjustment. The router counts wires crossing each gcell
edge against that edge's capacity, which its blockages, pin shapes and the
grid's straps lower edge by edge. A guide that ends inside a gcell, or turns
there, takes a track in the map but crosses no edge there, so the map reads
fuller than the router where many guides end: the 105% gcell lies where
three regions meet, while the router reports no edge of the layout short of
tracks. The map shows where demand gathers, not overflow.

Growing half-band 2 moved the tightest spot into the lanes, and the pins'
new places moved the last edges there too. The miss stands in
``signoff/pending`` (``compact_route_overflow``); detailed routing leaves no
marker on these layouts.

Not run here
------------

DRC draws of the other windows ran afterwards on this layout (see run 24).
The release bars (``--release``) were not run here.
