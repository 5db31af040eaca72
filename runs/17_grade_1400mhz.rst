ASAP7 1.4 GHz grade
===================

The grade (:doc:`../doc/implementation`, 1.4 GHz speed grade) hardens ECO 1's
patched RTL again from synthesis at a ``clk_adc`` period of 714.2 ps, in the
1.2 GHz grade's die and pins. Each run below is the flow in the working
checkout, four threads, about four minutes from the patched RTL to GDS. This
record keeps what each run decided.

Gap
---

Release 1.3's routed ASAP7 layout timed at 714.2 ps at the slow corner with
its own parasitics (``scripts/path_classes.tcl``) misses by 110 ps on every
arithmetic class, and all of it is logic. The full table is in the
implementation notes. Excerpt:

.. code-block:: text

    class                               slack      cells     wire  stages
    correlator accumulate and dump   -110.1 ps   637.9 ps   4.3 ps   15
    combiner lanes                   -109.0 ps   654.2 ps   6.1 ps   15
    half-band tap lines              -109.2 ps   649.2 ps   2.1 ps   16
    cross-lane fine code              -25.6 ps   549.4 ps  13.4 ps    8
    dither output port                -60.6 ps   363.4 ps  23.3 ps    7
    ddc_ready input port              -44.0 ps   324.9 ps   7.4 ps    6

Trial with the release's settings
---------------------------------

The first run changed only the period, the die and the pins (copied from
release 1.3's final DEF), and kept the regions computed from the grade's own
netlist. Synthesis for 714.2 ps made the paths shallower (the worst term
pre-sum took 520 ps in 12 stages, against 608 ps in 15), and the repairs
split the reset flag's fanout on the dither port path.

.. list-table:: Trial at global routing, slow corner setup and fast corner hold
   :header-rows: 1

   * - figure
     - release 1.3 (833.3 ps)
     - trial (714.2 ps)
   * - cells after synthesis
     - 19,156
     - 19,446
   * - starting utilization
     - 58.0%
     - 58.6%
   * - setup at placement
     - -48.7 ps at 714.2 ps (re-timed)
     - -26.6 ps
   * - setup at global routing
     -
     - +22.2 ps
   * - hold at the fast corner
     -
     - +7.2 ps
   * - overflow at global routing
     -
     - 1
   * - SLVT / LVT / RVT before recovery
     -
     - 3.1 / 11.5 / 85.3%

That decided the plan: release 1.3's floorplan and clock structure, and the
budget met by the netlist and the flavours that the repairs pick.

Floorplan copied, balance failed
--------------------------------

The next run copied the regions from release 1.3's floorplan DEF as well, so
that the grade fills the same boxes. The balance of the clock roots then
failed:

.. code-block:: text

    the root middles are 19.46 ps apart, over the 12 ps tolerance

Each delay cell added to a root also loads the spine net that feeds its
neighbours, so their middles moved and the aim moved after them. The flow now
trims the roots one at a time after the balance (``CLOCK_BALANCE_TRIM``,
40 steps for the grade, off for the release levels): the root furthest from
the live aim tries its chain as it is, one delay cell longer and one
shorter, and keeps the best. The spread came to 11.87 ps. The release
layouts rebuilt with the trim code in place but off are the same DEF for DEF
as release 1.3's.

Skew missed, every gate a root
------------------------------

The first final layout passed setup and hold but had 27.9 ps of ``clk_adc``
skew at the slow corner, over the grade's 21 ps. The latest registers sat
behind small clock gates under half-band 1's region tap, up to 28 ps after the
tap's own registers. The balance only measures roots, and those gates were
not roots because they drive fewer than the 20 registers that make a gate a
root (``CLOCK_GATE_ROOT_MIN``).

.. list-table:: Attempts on the skew, clock tree stage, slow corner
   :header-rows: 1

   * - change
     - skew
     - result
   * - tree builder bound 15 ps
     - 27.9 ps
     - no change, the builder keeps its own reserve
   * - tree builder bound 10 ps
     - 27.9 ps
     - no change
   * - gate root minimum 20, balance tolerance 8 ps
     -
     - the balance failed
   * - every clock gate a root (minimum 1), kept
     - 10.7 ps
     - met

With every gate a root the structure has 32 roots and 57 delay cells.

Final layout
------------

The kept settings are in ``flow/asap7/1400mhz.mk``. The layout, from the
patched RTL to GDS in the working checkout:

.. list-table:: The grade's final layout (working checkout)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``clk_adc`` skew (own clock report)
     - 11.7 ps
     - 14.9 ps
     - 17.5 ps
   * - ``clk_adc`` largest insertion
     - 191.7 ps
     - 143.7 ps
     - 118.1 ps
   * - clock power
     - 2.719 mW
     - 3.496 mW
     - 4.601 mW

The flow's own timing gave +10.09 ps of setup at the slow corner and +5.82 ps
of hold at the fast one. Leakage recovery swapped 2,002 cells and took the mix
from 3.1 / 11.6 / 85.4% to 1.3 / 4.4 / 94.3% (SLVT / LVT / RVT). Every region
ends between 61.4% and 65.5%. The largest distance from a ``clk_adc`` leaf to
its registers is 25.3 um: half-band 1's tap drives ``first_half.odd`` without
a leaf buffer, and that distance is half the region's width. The ``pclk``
one is 12.1 um.

Sign-off of ``dec_asap7_1400mhz`` on this layout passed every check but
``record``, which had no rows yet, with 8.06 ps of setup and 6.75 ps of hold,
0.846% IR drop on VDD and 0.953% on VSS. A second sign-off run with
``--record`` wrote the grade's rows into ``signoff.csv``.

What was not run here
---------------------

The DRC window draws and the release bars ran in the release run
(run 18). The trial databases were not kept.
