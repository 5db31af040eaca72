Compact derivative, first layouts
=================================

The first layouts of the compact derivative (``dec_asap7_compact``), in the
working checkout after the plan's review, from ECO 2's patched RTL to GDS in
about 8 minutes at eight threads. They settled the outline, the clock's leaf
flavour and the power recovery, and found the limit of the workload power.
The plan is in the implementation notes (Compact derivative). Trials of one
setting ran in scratch folders from the same netlist, with the setting given
on make's command line.

First placement
---------------

The outline came out as planned: a die of 164.16 x 32.94 um (5,407.4 um2,
4.984:1), 72.8% at the start with scan flops, spares and taps (the layout
check on the scan-inserted floorplan), regions planned at 54.7% to 77.0%,
43 spare clusters and every signal pin on release 1.3's edge, layer and
order. Timing at placement read worse than release 1.2's on its own
placement, mostly inside lane 1:

.. code-block:: text

                         WNS at placement   TNS at placement
    release 1.2 (run 21)      -48.7 ps          -521.7 ps
    compact                   -77.1 ps        -1,537.2 ps

After the tree and its repair the slow corner had +23.1 ps. Global routing
ended with no overflow, after six rounds that started from 2,643 tracks of
overflow on 1,352 gcell edges. The layers' usage came out as the plan
scaled it (21.5% in all against 21.6%):

.. code-block:: text

    Layer   Usage    release 1.2
    M2      19.09%   15.07%
    M3      23.95%   20.37%
    M4      32.42%   27.91%
    M5      12.01%    8.52%
    M6      29.01%   25.21%
    M7       7.18%    4.24%
    Tightest area (55.9, 19.4) (58.1, 21.7) um: 88% of what detailed routing can fill

The tightest bin is where lanes 2 and 3 meet the correlators' tier, 88%
where the plan feared 109% (finding A1), so the fallback of two more rows
was not taken. The congestion map of this placement, drawn from the global
routes' guides (``scripts/congestion_map.py``, wire demand over the
adjusted track capacity of each 0.57 um gcell), is
``runs/asap7_compact_congestion_first.png``: 0.18% of the gcells above
80%, none above 100%, the worst 94% in lane 1.

The layout routed with no router marker, and met timing before recovery
(+27.3 ps at SS) and after it (+10.0 ps, the recovery's floor; hold +5.5 ps
at FF). The regions ended at 62.4% to 80.2%, under the 85% allowed, the
front tier at 71.7%. A whole sign-off of it passed every check but
``record``, which had no row yet.

Clock
-----

With release 1.2's clock settings the routed tree gave (own clock report):

.. code-block:: text

    corner   max insertion   skew    clock power
    SS       190.4 ps        16.9    2.293 mW
    TT       140.8           18.5    2.934
    FF       113.9           20.2    3.851

The skew met 21 ps at every corner, but the largest insertion at SS missed
release 1.3's 186.1 ps by 4.3 ps. The clock report run on the tree stage's
database with wires estimated from the placement (``clock-trial``) read
189.4 ps and 17.9 / 20.7 / 22.5 ps, close to the routed figures at SS and
2 ps high at FF, so the trials below were judged at the tree stage.

.. list-table:: Tree-stage trials from the same placement (clock-trial)
   :header-rows: 1

   * - setting
     - max insertion at SS
     - skew at SS / TT / FF
   * - release 1.2's settings
     - 189.4 ps
     - 17.9 / 20.7 / 22.5 ps
   * - the builder's skew bound 20 ps instead of 30
     - 189.4 ps
     - 17.9 / 20.7 / 22.5 ps
   * - the builder's skew bound 12 ps
     - 201.1 ps
     - 22.9 / 18.9 / 21.3 ps
   * - every gate over 20 registers a root, trimmed
     - stopped: roots 12.8 ps apart
     -
   * - every gate over 50 registers a root, trimmed
     - 196.1 ps
     - 29.0 / 24.7 / 27.8 ps
   * - LVT leaf buffers
     - 167.8 ps
     - 11.9 / 12.5 / 15.5 ps
   * - SLVT tree and leaf buffers
     - 163.5 ps
     - 16.6 / 19.0 / 20.7 ps

More gate roots gave the balance more roots on shared spine nets, and its
aim moved by up to 22 ps from pass to pass. The leaf buffers are the one
level that every root shares, and with RVT leaves at SS they were the
slowest cells of the tree. LVT leaves took 21 ps off every root and
narrowed the roots' spread, and were kept (``CTS_LEAF_BUFFER``). Routed,
the tree gave 168.9 ps, 12.3 / 12.1 / 14.4 ps of skew and 2.295 mW of clock
power at SS.

The spares' share of the skew
-----------------------------

The same floorplan without spares (``SPARE_CLUSTERS=0``), through the tree
stage with release 1.2's settings, read 30.6 / 22.8 / 21.5 ps of skew
against 17.9 / 20.7 / 22.5 ps with them. The roots' middles spread alike
(13.2 ps without spares, 12.1 ps with them). The difference lies inside the
region taps, whose registers include those behind the small clock gates,
which the balance of the roots cannot see: half-band 2's tap spread over
19.6 ps without spares and 16.4 ps with them, sinc4's over 20.8 and 9.0 ps.
The spares therefore add no share that this trial can separate from the way
the tree builder's result moves with each placement, which is several ps
either way at the tap roots. The 1.4 GHz grade's rise in release 1.5 is of
the same kind.

Workload power
--------------

The workload's power, on the routed database with the sustained workload's
activity (own power check), missed release 1.3's figures by 0.3% to 0.8%:

.. list-table::
   :header-rows: 1

   * - layout
     - SS
     - TT
     - FF
   * - release 1.3, the target
     - 9.73 mW
     - 12.30 mW
     - 16.04 mW
   * - release 1.2's clock settings
     - 9.778
     - 12.36
     - 16.11
   * - LVT leaves
     - 9.805
     - 12.37
     - 16.13
   * - LVT leaves, cells sized down for power at global route, 15 ps kept
     - 9.793
     - 12.34
     - 16.10
   * - the same, 5 ps kept
     - 9.786
     - 12.33
     - 16.09
   * - the same, hold margin 2 ps
     - 9.789
     - 12.34
     - 16.09
   * - the same, leaf clusters of 40
     - 9.765
     - 12.33
     - 16.08

A last trial placed for wire length alone instead of timing, which adds
none of the placement's buffers (245 left from the repairs, against 686).
Timing at placement fell to -131.6 ps and the repairs behind the tree sized
so much up that the workload drew 9.921 / 12.50 / 16.30 mW and the clock
2.316 mW at SS, so timing-driven placement stayed.

Against release 1.3 on sign-off's own power figures (TT), the LVT-leaf
layout's internal power is lower (8.045 against 8.053 mW) and its switching
power 1.6% higher (4.184 against 4.119 mW), although it has 1.5% less wire.
By instance, the difference is spread thin: 101 more buffers from the
timing-driven placement (+0.039 mW), four more leaf buffers under the sinc4
history gate (+0.038 mW), lane 1's and lane 3's flops (+0.029 mW), against
fewer hold buffers (-0.021 mW) and the tree's cheaper top levels. Leaf
clusters of 40 saved 0.02 mW but widened the skew to 17.3 / 19.2 / 20.4 ps.
The sizing for power at global route (``POWER_RECOVERY``) was kept with 5 ps
of margin.

Not checked in these trials
---------------------------

The trials after the first were not signed off, and their DRC was not drawn;
only the kept settings went on to the record sign-off (run 23).
