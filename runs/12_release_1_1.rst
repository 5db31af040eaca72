Release run of release 1.1
==========================

Release 1.1 is commit c534481. We made a fresh clone of it beside the
working checkout, so that the sign-off command found and compared the
locked limits, linked its ``build/`` to an empty cache folder, and ran
``make signoff`` once. The run took 59 minutes: both kits to GDS and the
hand-off views in 3 minutes at four threads each, the ASAP7 sign-off in 11.5
minutes and the IHP one in 33 (its DRC alone 1,966 s) at ``-j 8``, and the
project's own checks in 12. It ended with exit status 0.

The ASAP7 DEF is byte for byte the one of run 11, and the IHP DEF the one of
release 1.0 (run 09). The GDS files differ from those of the working
checkout only in their time stamps.

.. code-block:: text

    signoff 1.6d: dec_asap7 (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff 1.6d: dec_ihp (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The release bars
----------------

After the release run we ran the sign-off command with ``--release`` on the
same layouts, each level into its own ``--out``:

.. code-block:: text

    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 663 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

In release mode the IHP DRC leaves out the kit's extra rules, which the
release run itself ran and passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - setup slack, ``func``, slow corner
     - +7.4 ps (lane 0 into the sinc4)
     - +254 ps (reset synchronizer to a dither history register)
   * - hold slack, worst corner
     - +9.6 ps (FF)
     - +63 ps (fast)
   * - setup slack, ``shift``, slow corner
     - +4.29 ns
     - +17.0 ns
   * - port registers from the mean ``clk_adc`` arrival, slow / typical / fast
     - 17.2 / 14.4 / 12.6 ps (limit 41.7)
     - 111.9 / 92.7 / 71.4 ps (limit 300)
   * - clock slew at the registers, typical
     - 22.5 ps
     - 53.3 ps
   * - die, aspect, area
     - 181.17 x 36.18 um, 5.007, 6,555 um2
     - 2,248.68 x 449.82 um, 4.999, 1,011,500 um2
   * - cell area, routed wire
     - 3,699 um2, 88,100 um
     - 618,792 um2, 1,702,613 um
   * - static IR drop, VDD / VSS
     - 0.74% / 0.76%
     - 0.09% / 0.10%
   * - DRC, LVS
     - 0 judged markers (33,496 stock), LVS clean
     - 0 markers, LVS clean (72,707 instances, 34,067 nets, 170 ports)
   * - coverage, lines / branches
     - 99.6% / 98.3%
     - same
   * - mutants caught, all / control
     - 30 of 30, 19 of 20
     - same

The project's own checks, from the same run:

.. code-block:: text

    SCAN PASS 9 chains, 1328 shifts at 10.0 ns                   (ASAP7)
    SCAN PASS 9 chains, 1328 shifts at 40.0 ns                   (IHP)
    registers: XCHECK PASS 2985 clk_adc and 498 pclk cycles, 54 reads
    workload: XCHECK PASS 11985 clk_adc and 1997 pclk cycles, 5 reads
    slow: largest slack difference at slow: -19.17 ps (apb_paddr[2] hold) ...   (ASAP7)
    slow: largest slack difference at slow: -34.22 ps (apb_paddr[4] hold) ...   (IHP)
    HANDOFF PASS build/asap7/final/raisin_dec
    HANDOFF PASS build/ihp/final/raisin_dec
    threshold mix limits                             met      met

The workload's power (``make -f mk/power.mk workload-power``) reads the
simulator's activity file of the sustained workload run on the final
netlist. On ASAP7 the two columns are the routed database before and after
leakage recovery:

.. code-block:: text

    activity: 23669 nets over 9959.2 ns, 0 not in the design, 77 unknown throughout
    pins annotated 81832 of 81898 (99.92%)
    leakage typical workload                  uW     12.1     7.625
    total power typical workload              mW     12.59    12.52
    leakage slow workload                     uW     104.7    73.6
    total power slow workload                 mW     10.07    9.947
    SLVT share of logic and clock-tree cells  %      2.7      1.1
    LVT share of logic and clock-tree cells   %      11.4     4.8
    RVT share of logic and clock-tree cells   %      85.9     94.1

    activity: 34065 nets over 66396.6 ns, 0 not in the design, 77 unknown throughout   (IHP)
    pins annotated 120428 of 120494 (99.95%)
    leakage typical workload          uW     7.889
    total power typical workload      mW     54.45
    leakage slow workload             uW     26.4

The bad hand-off views (a pin moved, a hold arc removed, a setup arc eased)
failed the read-back on both kits, as they must. The region tables end at
58.3% to 63.8% (ASAP7) and 60.0% to 67.3% (IHP). On ASAP7 the workload's
leakage is 12.1 uW before and 7.63 uW after recovery at TT, and 104.7 and
73.6 uW at SS, with 12.5 mW in all at TT; SLVT holds 1.1% of the logic and
clock-tree cells, LVT 4.8% and RVT 94.1%. On IHP the workload's leakage is
7.89 uW at typical and 26.4 uW at slow, with 54.5 mW in all at typical.

ASAP7 DRC windows
-----------------

The sign-off command judges 36 of the ASAP7 die's 76 windows in each run.
The layout changed in run 11, so we drew the windows again on it, with
seeds 1 to 7 and 17 to 24 of the DRC item alone (``make -f mk/drc.mk
drc-draws``, three draws side by side at two jobs each, about 17 minutes a
draw), in the working checkout, whose DEF equals this run's:

.. code-block:: text

    die 181.170 x 36.180 um: 19 x 4 = 76 windows of 9.535 x 9.045 um

    draw  seed  windows  markers judged  stock  new      covered  folder
       1     1       36    44904      0  35257   36  36/76   47%  seed_1
       2     2       36    45175      0  35440   15  51/76   67%  seed_2
       3     3       36    44293      0  35603    8  59/76   78%  seed_3
       4     4       36    45273      0  36020    7  66/76   87%  seed_4
       5     5       36    44192      0  35231    4  70/76   92%  seed_5
       6     6       36    43989      0  34858    4  74/76   97%  seed_6
       7     7       36    44351      0  35792    1  75/76   99%  seed_7
       8    17       36    43958      0  34562    0  75/76   99%  seed_17
       9    18       36    45178      0  35815    0  75/76   99%  seed_18
      10    19       36    42002      0  33327    1  76/76  100%  seed_19
      11    20       36    44290      0  36507    0  76/76  100%  seed_20
      12    21       36    43479      0  35205    0  76/76  100%  seed_21
      13    22       36    44620      0  35844    0  76/76  100%  seed_22
      14    23       36    44126      0  36163    0  76/76  100%  seed_23
      15    24       36    44866      0  34811    0  76/76  100%  seed_24

    draws per window, top row first:
      y3   7  9 10  7  4 10 10  4  5  3  5  9  4  3  5  6  7  7  3
      y2   8 10 10  9  9 10  7 11  8  6 10  6  6  5 10 10 10  6  5
      y1   5  9  9 11  9  6  7 11  7  9  7  8  6  9  9  9 11  9  3
      y0   5  8 10 12  9  8  4  6  2  4  2  9  3  4  9  4  7  5  1
           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18

    every window was judged at least once

Every judged window had 0 judged markers. The stock markers (33,300 to
36,500 a draw, in the 14 rules that stock blocks break too) are not judged.
The south-east corner window ``x18y0``, which no draw of run 10 had picked
on the release 1.0 layout, was judged by seed 19, so no window is left
unchecked. The release run's own draw judged 36 windows, with no judged
marker, on its GDS, which differs from this one only in time stamps.

Scripts and layouts
-------------------

The layout pictures in ``runs/`` are from this run's final layouts. The
ASAP7 placement before the clock tree is the same as in release 1.0, so its
placed picture stands.
