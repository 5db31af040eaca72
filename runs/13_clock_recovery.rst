Clock network recovery
======================

Release 1.1's ``clk_adc`` structure cost more insertion and clock power than
the tree builder's single tree of run 07. This run changed the structure
(:doc:`../doc/implementation`, Clocks and margins) and tried it on the placed
databases of release 1.1, which are the same at every trial: each trial
rebuilt the tree stage, and the ones that decided something were routed to
GDS and measured by the project's clock report on the extracted layout. The
change was reviewed before its first layout (design review, D1 to D9).

Trials
------

All figures are the slow corner, ``clk_adc`` over its 5,255 flip-flops, as
the clock report gives them: the mean and spread of the late arrival, the
clock wire, and the clock network's share of the power report.

.. list-table:: Routed trials against release 1.1 (slow corner)
   :header-rows: 1

   * - trial
     - ASAP7 insertion, skew, power
     - IHP insertion, skew, power
   * - release 1.1 (run 12)
     - 202.9 ps, 35.5 ps, 2.768 mW
     - 1.347 ns, 216.9 ps, 9.812 mW
   * - A1: spine nets of 4 loads, gate roots over 20 and 64 registers
     - 211.7 ps, 18.6 ps, 2.877 mW
     - 1.417 ns, 174.4 ps, 8.220 mW
   * - A2: spine nets of 16 and 8, ASAP7 gate roots over 100, tree cells up to ``BUFx8``
     - 188.6 ps, 22.6 ps, 2.837 mW
     - 1.271 ns, 94.4 ps, 8.126 mW
   * - A3: as A2, ASAP7 trees held to 30 ps instead of 15
     - 176.6 ps, 16.5 ps, 2.277 mW
     - as A2
   * - A4: as A2, IHP trees of ``sg13g2_buf_2`` and ``buf_4`` only
     - 
     - 1.487 ns, 174.7 ps, 7.559 mW
   * - A5: as A2, IHP leaf clusters up to 100 and 250 um across
     - 
     - 1.284 and 1.267 ns, 231.7 and 176.2 ps, 8.157 and 8.083 mW

A3 (ASAP7) and A2 (IHP) are the structure that was kept. Built from
synthesis with the region growth measured on them (below), the final
settings gave the figures of the release layouts:

.. list-table:: Final settings, built from synthesis in the working checkout
   :header-rows: 1

   * - kit, corner
     - insertion
     - skew
     - clock power
   * - ASAP7 SS / TT / FF
     - 177.3 / 129.9 / 104.2 ps
     - 17.8 / 13.9 / 15.1 ps
     - 2.297 / 2.941 / 3.867 mW
   * - IHP slow / typical / fast
     - 1.212 / 0.778 / 0.522 ns
     - 129.7 / 85.8 / 62.4 ps
     - 8.086 / 10.369 / 13.160 mW

The new region sizes moved the roots. On ASAP7 the balance did not settle
with four delay cells in its list (roots 19 ps apart); with ``BUFx12f`` and
``BUFx6f`` in LVT added as finer steps the roots ended 8 ps apart. On IHP the
roots ended 102 ps apart at the tree stage, against 84 ps before, and the
skew rose from 94.4 to 129.7 ps while the insertion fell from 1.271 to
1.212 ns. An IHP gate root has one size of gate and no tap, so the balance
moves it only by whole delay cells, of at least 90 ps. Trimming each gate
root by the buffer below it made the IHP skew worse (152.9 ps, 1.305 ns), and
was dropped. With the new sizes one of the reset synchronizer's two flops
straddled the edge of the sinc4 region and detailed placement stopped
(``DPL-0033``); the floorplan now steps such a flop into the channel.

Three other structures were judged at the tree stage and not routed:

1. The plan as reviewed (gate roots over 20 and 64 registers, spine nets of
   16 and 8 loads, a tree skew of 15 ps on ASAP7). The balance did not settle:
   ASAP7's roots ended 80 ps apart and IHP's 127 ps. The tree builder had
   also buffered the port's own net, since the port now drove three or four
   spine drivers, and on IHP that put 120 to 170 ps ahead of every root.
2. Trees of the flow's own, every gate a root: the registers of a root split
   in halves across their longer extent into clusters of one leaf, and the
   leaves grouped the same way. On ASAP7 the roots came out as with the
   builder's trees, but on IHP the latest root reached 1.64 ns: the gate
   drove its two first buffers with a 485 ps edge, and stages took 230 to
   375 ps against the builder's 150 to 190, because the clusters take no
   account of wire.
3. The tree builder's one tree over the whole structure, with no clock of
   its own on each root. It copied 45 (ASAP7) and 67 (IHP) clock gates and
   left 143 and 761 ps of skew.

Two variants of the kept structure did not settle either: ASAP7 leaves in
LVT (roots 19 ps apart, latest 175 ps) and ASAP7 gate roots over 20
registers (23 ps apart, latest 217 ps).

Diagnosis
---------

The balance picks cells one root at a time, but every root on a spine net
loads that net, so a change to one moves the others. With every tap at its
fastest cell first, the aim came out 50 ps later than the roots ended, the
latest root got a delay cell, and the next pass took a lower aim. The
balance now measures the aim from the latest root at its earliest, leaves
that root alone, measures the aim again at each pass, legalizes every new
cell at once (the placer had moved some by microns in full rows, which was
worth a balance step), keeps or removes a delay cell by whichever brings the
root nearer, and freezes a chain that has grown and shrunk again. Two delay
cells and the driver are picked together, which gives IHP steps of 20 to
40 ps.

Nine spine drivers (nets of four loads, A1) loaded the port's driver so that
their outputs switched at 85 ps against 42 ps with two (A3). The tree skew
bound of 15 ps on ASAP7 made the builder pad its trees with 132 buffers, 84
of them driving one or two loads; at 30 ps (A3) the trees held 35 buffers,
the clock power fell by 0.56 mW and the insertion by 12 ps, while the skew
stayed at 16.5 ps because the balance now sets it. On IHP, trees of the two
smaller buffers (A4) met 7.8 mW but added 0.2 ns of insertion and 80 ps of
skew, so the larger tree buffer stays.

.. code-block:: text

    clock balance pass 5: aim 182.2385 (clk_adc_tap_halfband2), 0 chain changes, root middles 177.9105 to 189.8736
    slow     clk_adc    5255     166.4     176.5     183.6      17.2      132.3
    slow     clock power 2.277 mW (internal 0.856, switching 1.412, leakage 0.0087)
    slow     clk_adc    5255    1225.4    1270.5    1319.8      94.4     1108.7
    slow     clock power 8.126 mW (internal 3.904, switching 4.220, leakage 0.0022)

Setup across regions
--------------------

The worst setup paths at the slow corner whose ends stand in different
regions, timed on each routed database with its extracted parasitics and the
final constraints. On ASAP7 leakage recovery spends slack down to its 10 ps
margin, so the worst paths of every trial sit near +10 ps, and the skew now
shows in which paths get there rather than in the slack.

.. list-table::
   :header-rows: 1

   * - layout
     - worst paths across regions
   * - ASAP7 A2
     - +10.1 ps lane 1 into the correlators, +10.3 ps lane 0 into the correlators
   * - ASAP7 A3
     - +10.4 ps lane 3 into the sinc4, +10.6 ps lane 0 into the correlators
   * - ASAP7 release layout (run 14)
     - +10.1 ps lane 1 into the correlators, +10.3 ps sinc4 into half-band 1
   * - IHP A2
     - +650 ps sinc4 into half-band 1, +679 ps lane 3 into the sinc4
   * - IHP A4
     - +434 ps lane 0 into the correlators
   * - IHP release layout (run 14)
     - +479 ps lane 0 into the correlators, +497 ps lane 2 into the sinc4

The sign-off command, with its own timer, gives +14.3 ps on ASAP7 (sinc4
into half-band 1) and +416 ps on IHP for the release layouts. In release
1.1 the worst ASAP7 path, lane 0 into the sinc4, paid 34 ps of skew between
the two regions.

Where the power goes
--------------------

In A3 the registers' clock pins alone draw 1.12 mW at SS and the leaf
buffers 0.63 mW of internal power. The trees above them, the gates, taps,
spine and delay cells draw the rest (0.53 mW). In A2 the IHP pins draw
3.1 mW, the 777 leaf buffers 2.5 mW of internal power (Liberty's fanout limit
of 8 needs at least 657), and the 169 ``sg13g2_buf_8`` above them 1.8 mW. The
clock report counts every clock net at the full clock rate, so the gates do
not lower these figures: 3,766 of the 5,255 registers (71.7%) sit behind a
gate, and the workload's enable duty, weighted by registers, is 0.358.

What was not met
----------------

ASAP7 misses 170 ps of insertion by 7.3 ps and 2.0 mW of clock power by
0.30 mW. IHP misses 1.20 ns by 12 ps, 110 ps of skew by 19.7 ps, and 7.8 mW
by 0.29 mW. Each figure is better than release 1.1's, at every corner, and
ASAP7's skew target is met. The misses stand in ``signoff/pending`` with
these figures and causes.

Region growth
-------------

The region table now gives each region's growth from the placed floorplan to
the routed layout. On the A3 and A2 layouts, ASAP7's regions grew by 3 to 6%
(``front`` 26%) and IHP's by 6 to 10% (``front`` 21%), against the 3% and 5%
taken before. The kits' ``REGION_GROWTH`` settings take these figures for
the release layouts.
