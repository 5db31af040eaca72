Outline, regions and clock structure
====================================

Run 07 signed off on a 177.8 x 39.4 um die (ASAP7), which is 4.51:1 because
the margin was added around a 5:1 core. Its regions were sized for 65% at
synthesis and the port-register region ended at 81%, while the east 5% of the
core held no cells. Each clock was one call of the tree builder from its pin.
This run changed the outline, the region sizing and the ``clk_adc``
structure, and took the layouts through several trials at the clock tree
stage before the full flow and sign-off. Each trial below was judged after
the clock tree, with the estimated parasitics, and then after routing.

Outline and regions
-------------------

The floorplan now makes the die 5:1 and fits the core inside a margin of 1.08
um (ASAP7) and 3.78 um (IHP), at 58.0% starting utilization
(:doc:`../doc/implementation`, Outline). Each region's area is its
synthesized area times the growth that run 07 measured for it, and the
regions fill the core but for four narrow channels. Half-band 2 wraps under
the output block, which now takes the north-east corner under the ``ddc_``
pins. The first full run of this floorplan ended every region between 58%
and 67%. The tables come from ``scripts/region_table.py`` on the final
layouts of this run (planned: the floorplan with its scan flops; final: every
cell in the region's box, fill aside). The same script, asked for at most
60% on the ASAP7 layout, lists the nine regions above that and exits 1.

.. code-block:: text

    ASAP7                                  IHP SG13G2
    region        area (um2) planned final    area (um2) planned final
    control            925.9   60.1%  63.9%     148387.1   59.2%  63.6%
    front              143.1   47.1%  57.8%      20684.2   52.2%  60.7%
    lane0              305.6   60.0%  62.1%      45505.2   59.2%  63.6%
    lane1              305.6   60.1%  62.5%      45505.2   58.6%  63.3%
    lane2              305.6   59.7%  61.2%      45505.2   58.6%  63.5%
    lane3              305.6   59.9%  61.7%      45505.2   59.0%  63.2%
    correlators        273.1   59.9%  62.8%      39299.9   61.5%  67.1%
    sinc4              508.9   59.7%  63.5%      86399.9   59.3%  64.4%
    halfband1          925.9   59.9%  61.9%     159638.2   59.4%  64.6%
    halfband2         1798.3   60.3%  62.6%     312742.7   59.4%  63.6%
    output             115.9   55.4%  58.4%      16511.0   59.4%  65.2%

.. list-table:: Outline and regions, run 07 against run 08
   :header-rows: 1

   * - item
     - ASAP7 run 07
     - ASAP7 run 08
     - IHP run 07
     - IHP run 08
   * - die
     - 177.8 x 39.4 um
     - 181.2 x 36.2 um
     - 2,237 x 461 um
     - 2,249 x 450 um
   * - die aspect
     - 4.51
     - 5.007
     - 4.85
     - 4.999
   * - die area (goal)
     - 7,010 um2
     - 6,555 um2 (7,100)
     - 1,031,600 um2
     - 1,011,500 um2 (1,040,000)
   * - highest region at the end
     - 81.5% (``front``)
     - 63.9% (``control``)
     - 73.7% (``front``)
     - 67.1% (``correlators``)
   * - unused band
     - east 5% of the core
     - none
     - east 5% of the core
     - none

Clock structure
---------------

The new structure is a spine from the middle of the south edge along the
strip's centre line, a tap buffer in each region, and a tree for each region
from its tap (:doc:`../doc/implementation`, Clocks and margins). Getting
there took five trials.

1. Taps with every leaf net listed to the tree builder. The builder made a
   tree for each tap net and for each clock gate's output, but did not
   balance them: at the ASAP7 clock tree stage the gated registers came 50 to
   130 ps after the others (122 to 307 ps against 128 to 180 ps).
2. Clock gates hung on the spine, with delay buffers ahead of early roots.
   The roots stepped past each other by a buffer's delay each round and the
   balance never settled (217 delay buffers, latest root from 252 to 347 ps).
3. A clock of its own on each tap's output while the trees are built. The
   builder then took each tap as a root and balanced the gated branches of
   its region, and a tap-level balance with a fixed aim settled in three
   rounds. After routing, ASAP7 met timing (+10 ps after recovery), but on
   IHP the structure was worse than the single tree of run 07: 1.71 ns mean
   insertion, 570 ps skew and 255 mm of clock wire, against 1.35 ns, 237 ps
   and 171 mm.
4. The cause of the IHP figures was found in the half-band 2 tree. Its leaf
   nets of eight registers spanned 700 to 900 um, because their buffers stood
   at x = 1,112 um, in the channel west of half-band 1, 800 um from their
   sinks at x = 1,950 um. The builder treats every region as closed to its
   buffers (on ASAP7 it warned that the rows had little room left) and used the
   channels alone. Regions open to other cells did not change that. Lifting
   the regions while the trees are built, and putting each tree cell into
   the region it stands in afterwards, cut the half-band 2 tree from 114 to
   34 mm and its skew from 385 to 35 ps. At the same time each clock gate was
   moved to the centre of its registers (the placer had left the half-band 2
   gates by their enable logic, 250 to 340 um west of their registers), and
   the spine drivers moved from the centre line to the pin, so that the port
   drives two inputs next to it instead of a 225 um trunk (260 ps on IHP).
5. ASAP7's tree builder picked SLVT buffers, 341 of them, which leakage
   recovery never touches. Leakage at TT after recovery rose from 8.6 to
   13.3 uW. The tree is now built from LVT buffers, for 13 ps more
   insertion: 7.6 uW.

.. list-table:: ``clk_adc`` at the slow corner, routed and extracted (clock report)
   :header-rows: 1

   * - trial
     - ASAP7 insertion, skew
     - ASAP7 clock wire
     - IHP insertion, skew
     - IHP clock wire
   * - run 07, single tree
     - 137 ps, 34 ps
     - 8.4 mm
     - 1.35 ns, 237 ps
     - 171 mm
   * - trial 3, regions closed to the builder
     - 239 ps, 52 ps
     - 11.1 mm
     - 1.71 ns, 570 ps
     - 255 mm
   * - trial 4, regions lifted
     - 190 ps, 24 ps
     - 6.6 mm
     - 1.35 ns, 205 ps
     - 99 mm
   * - trial 5, ASAP7 tree in LVT, IHP taps split (this run)
     - 203 ps, 38 ps
     - 6.6 mm
     - 1.35 ns, 217 ps
     - 100 mm

The ASAP7 skew rose by 14 ps with the slower buffers, mostly because the tap
balance works in steps of one delay buffer. Every corner of the final
layouts, against run 07 (run 07 / run 08; the power is the clock network's
share of the power report for both clocks):

.. code-block:: text

    kit    corner   insertion         skew            clock wire       clock power
    ASAP7  SS       137 / 203 ps      34 / 38 ps      8.4 / 6.6 mm     2.0 / 2.8 mW
    ASAP7  TT       103 / 146 ps      27 / 31 ps      same             2.4 / 3.5 mW
    ASAP7  FF        85 / 115 ps      25 / 28 ps      same             3.2 / 4.6 mW
    IHP    slow    1.35 / 1.35 ns    237 / 217 ps    171 / 100 mm     7.8 / 9.8 mW
    IHP    typical  861 / 865 ps     148 / 135 ps    same            10.0 / 12.6 mW
    IHP    fast     574 / 585 ps     115 / 94 ps     same            12.7 / 16.0 mW

Sign-off
--------

We ran the whole sign-off on each kit in the working tree, with
``--record``, to renew ``runs/signoff.csv`` for the release run.

ASAP7 passed on the first layout with the lifted regions (SLVT tree: setup
+13.6 ps, hold +7.1 ps) and again on the LVT tree, in 10 minutes:

.. code-block:: text

    PASS  slack        30 of 30 items passed, 101 s
    PASS  clocks       16 of 16 items passed, 239 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=6554.7 ... setup_slack_ns=0.013923 hold_slack_ns=0.009305 ... die_aspect=5.0075
    SIGNOFF PASS dec_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst setup path at SS is the final carry chain of the sinc4 output
adder (``sinc.total_carry[5]`` to ``sinc.out_data[21]``), 750 ps of logic
through four full-adder carries, met by 13.9 ps. Its launch register is
clocked 202 ps after the edge and its capture register 167 ps after it. The
two clock-gated branches of the sinc4 tree differ by 35 ps there, which this
path pays, and which a skew target inside the region could win back. The port registers lie within 18 ps
of the mean ``clk_adc`` arrival (limit 41.7 ps).

The first IHP sign-off on this structure failed one check:

.. code-block:: text

    FAIL  electrical   13 of 19 items passed, 132 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_tap_front/X 19 (at most 8), clock_tap_output/X 16 (at most 8)

The tree builder had hung the first level of the two port regions' trees
straight on their taps. A tap whose loads exceed the library's limit now gets
a level of its own buffers, each driving loads that lie together in x (three
for ``front``, two for ``output``). This changed the IHP layout only; the
ASAP7 layout came out the same byte for byte.

The IHP sign-off on the split taps passed, in 40 minutes (DRC with the
deck's extra rules took most of it):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 151 s
    PASS  slack        30 of 30 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 275 s
    PASS  lvs          8 of 8 items passed, 632 s
    figures: ... die_area_um2=1.0115e+06 ... setup_slack_ns=0.25443 hold_slack_ns=0.062755 ... die_aspect=4.9991
    SIGNOFF PASS dec_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Its worst setup path at the slow corner runs from the ``clk_adc`` reset
synchronizer (``adc_reset.held``) at the middle of the south edge to a
dither history register in the modulator band, 4.5 ns of reset tree and
wire, met by 254 ps (run 07: 391 ps on a different path). The port registers
lie within 112 ps of the mean arrival (sign-off allows 300 ps on IHP).

.. list-table:: Sign-off figures, run 07 against run 08
   :header-rows: 1

   * - figure
     - ASAP7 run 07
     - ASAP7 run 08
     - IHP run 07
     - IHP run 08
   * - setup slack, slow corner
     - +12.9 ps
     - +13.9 ps
     - +391 ps
     - +254 ps
   * - hold slack, worst corner
     - +8.7 ps
     - +9.3 ps
     - +35 ps
     - +63 ps
   * - port registers from the mean arrival
     - 10.8 ps
     - 18.0 ps
     - 83 ps
     - 112 ps
   * - static IR drop
     - 0.60%
     - 0.74%
     - 0.09%
     - 0.10%
   * - power, sustained workload (sign-off)
     - 11.7 mW
     - 12.4 mW
     - 50.4 mW
     - 54.0 mW
   * - cells placed
     - 20,662
     - 20,476
     - 34,066
     - 33,963
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - global-route overflow before detailed routing
     - 28 tracks
     - 2 tracks
     - 1 track
     - 1 track

What was not done
-----------------

The skew within the tap balance is limited by the step of one delay buffer
(30 ps on ASAP7, 150 ps on IHP). Sizing the tap buffers for the remainder was
not tried. The clock network draws more power than run 07's single tree on
both kits (2.8 against 2.0 mW on ASAP7 at SS, 9.8 against 7.8 mW on IHP),
mostly internal power of the larger tree buffers and of the delay buffers;
no trial aimed at it. The region growth factors are those of run 07; this
run's own growth differs by up to four points and was not fed back.
