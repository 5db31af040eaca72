Release 1.6
===========

The release run of release 1.6 made a fresh clone of commit 937ee48 beside
the working checkout, so that the locked limits and the locked testbench
were compared, and ran ``make signoff SIGNOFF_JOBS=8 THREADS=4`` in it. That
rebuilt release 1.2's layouts of both kits, ECO 1 on them, the 1.4 GHz
grade's base with its spares, ECO 2 on it, and the compact derivative, each
from synthesis, ran the sign-off command on the seven levels one after the
other, and then the project's own checks on all seven layouts. The whole run
took 91 minutes, with DRC draws of the working checkout's derivative running
beside it.

.. image:: asap7_compact_final.png
   :alt: the compact derivative, 164.2 x 32.9 um

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_1400mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_1400mhz_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``lock`` and ``record`` passed on all seven levels (17 of 17 record items
each). The final DEFs and netlists of the six earlier levels are the same
byte for byte as those of release 1.5's run (run 21), so the floorplan,
spare and global-route changes of this release leave them as they were.
``dec_asap7_1400mhz_eco2`` passed its bench, gate-level and mutant checks
with ECO 2's new cases, and ``frozen`` as before. The derivative's DEF,
netlist and LEF are the same byte for byte as those of run 23 in the working
checkout.

Release bars
------------

After ``make signoff`` the sign-off command ran on the derivative with
``--release``, in the same clone and on the same layout:

.. code-block:: text

    SIGNOFF PASS dec_asap7_compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Own checks
----------

The own checks passed on all seven layouts in the same run. On the
derivative:

.. code-block:: text

    SCAN PASS 9 chains, 1330 shifts at 10.0 ns          (43 spare flops on no chain)
    workload: XCHECK PASS 11985 clk_adc and 1997 pclk cycles, 6 reads
    slow     clk_adc    5264     155.1     165.1     171.4      16.3      124.1
    typical  clk_adc    5264     110.0     120.5     127.6      17.6       88.6
    fast     clk_adc    5264      85.4      96.6     104.7      19.2       69.5
    slow     clock power 2.278 mW (internal 0.850, switching 1.414, leakage 0.0140)
    spares: 688 cells in 43 clusters, 76.49 um2, 2.02% of the cell area (21437 cells, 3780.4 um2)
    distance: 5441 registers, the farthest (first_half.odd_line\[2\]\[0\]$_DFF_P_) lies 15.1 um from the nearest cluster, at most 21.8 planned
    HANDOFF PASS build/asap7_compact/final/raisin_dec
    west edge: 99 pins in the reference's order, from 0.828 to 32.076 um (reference 0.780 to 35.340), moved -3.264 to 0.048 um
    south edge: 51 pins in the reference's order, from 9.900 to 85.068 um (reference 29.964 to 93.516), moved -20.064 to -8.160 um
    north edge: 18 pins in the reference's order, from 140.412 to 153.324 um (reference 155.052 to 169.260), moved -15.936 to -14.640 um
    LEF COMPARE PASS pins, layers, edges and order against build/eco1/asap7/final/raisin_dec.lef
    PASS the order compare fails on pclk and presetn swapped
    total power slow workload      mW     9.943    9.827      (before and after recovery)
    total power typical workload   mW     12.44    12.38
    total power fast workload      mW     16.24    16.15

The same run measured release 1.3's 1.2 GHz layout at 9.73 / 12.30 / 16.04 mW
of workload power and 168.3 to 186.1 ps of ``clk_adc`` arrival at SS, the
figures that the derivative's targets quote. The spare report by kind, all
RVT:

.. code-block:: text

    region       clusters   ao21  ao22   buf   inv nand2  nor2  oa21  oa22  sdfh tiehi tielo xnor2  xor2
    control             2      2     2     2     4     4     4     2     2     2     2     2     2     2
    front               1      1     1     1     2     2     2     1     1     1     1     1     1     1
    lane0               2      2     2     2     4     4     4     2     2     2     2     2     2     2
    lane1               2      2     2     2     4     4     4     2     2     2     2     2     2     2
    lane2               2      2     2     2     4     4     4     2     2     2     2     2     2     2
    lane3               2      2     2     2     4     4     4     2     2     2     2     2     2     2
    correlators         6      6     6     6    12    12    12     6     6     6     6     6     6     6
    sinc4               4      4     4     4     8     8     8     4     4     4     4     4     4     4
    halfband1           7      7     7     7    14    14    14     7     7     7     7     7     7     7
    halfband2          14     14    14    14    28    28    28    14    14    14    14    14    14    14
    output              1      1     1     1     2     2     2     1     1     1     1     1     1     1
    total              43     43    43    43    86    86    86    43    43    43    43    43    43    43
    leakage typical  spares 0.0772 uW of 6.852 uW (1.13%)
    leakage slow     spares 0.9103 uW of 65.711 uW (1.39%)

The figures of the derivative at every corner, against release 1.3's
layout, are in the release notes (Release 1.6). They equal run 23's.

ASAP7 DRC windows
-----------------

The sign-off command judges 36 of the derivative's 68 windows in each run.
The windows were drawn with the DRC item alone (``make -f mk/drc.mk
drc-draws``) on the working checkout's layout, whose DEF is the release
run's byte for byte and whose GDS holds the same shapes on every layer
(``scripts/mask_compare.py``, no layer differs; the files differ only in
their header dates). Every draw passed with no judged marker:

.. code-block:: text

    draw  seed  windows  markers judged  stock  new      covered
       1   101       36    43684      0  35768   36  36/68   53%
       5   105       36    44277      0  35789    2  67/68   99%
       9   109       36    44144      0  34313    0  67/68   99%
      10   110       36    44591      0  35050    1  68/68  100%
      11   113       36    43154      0  35076    0  68/68  100%
    every window was judged at least once

Window x5y0, at the south edge under lane 2, came up in none of the first
nine draws and was judged by seed 110. Draws of seeds 111, 112, 114 and 115
were stopped once every window had been judged.

Not run
-------

``--release`` ran on the derivative only, as the release asks; the earlier
levels' release bars ran in their own releases. No LVS deck exists for
ASAP7: sign-off's ``lvs`` traced the GDS's metal and vias to the cells'
pins, as on the other ASAP7 levels.
