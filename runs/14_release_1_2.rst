Release run of release 1.2
==========================

Release 1.2 is commit ec212e7. We made a fresh clone of it beside the
working checkout, so that the sign-off command found and compared the
locked limits, the locked testbench among them, linked its ``build/`` to an
empty cache folder, and ran ``make signoff`` once. The run took 50 minutes:
both kits to GDS and the hand-off views at four threads each, the ASAP7
sign-off and then the IHP one at ``-j 8``, and the project's own checks. It
ended with exit status 0.

A first release run at commit c0c92b3 gave SIGNOFF PASS on ``dec_asap7``
and failed the ``record`` check alone on ``dec_ihp``:

.. code-block:: text

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 4968, recorded as 4972 (within 0.02)
    SIGNOFF FAIL dec_ihp (not signed off): 28 passed; failed: record; ...

Run 13 had recorded the layout, power, slack and clock figures of the new
layouts, but not the exception figures, and the new IHP layout has four
fewer endpoints under the crossings' exceptions. Commit ec212e7 records them
(``--only exceptions,sdc,constrained --record`` on the same layout in the
working checkout), and the release run was made again from that commit. The
figures below are from that second run.

Both DEF files are byte for byte those that the working checkout built from
the same commit, so the ASAP7 DRC draws below, made in the working checkout,
judged this layout. The GDS files differ only in their time stamps.

.. code-block:: text

    signoff 1.6d: dec_asap7 (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff 1.6d: dec_ihp (block, ihp-sg13g2)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The ``lock`` check compares the limits, the testbench and the test cases with
the locked copies, and all three items passed on both levels. The project's
own checks passed in the same run: scan shift through all nine chains, the
four-state reset check, the clock report with its gating lines, the layout
report, the region table (no region above 75%), the read-back of the hand-off
views with their bad copies, and the workload's power.

The release bars
----------------

After the release run we ran the sign-off command with ``--release`` on the
same layouts, each level into its own ``--out`` (ASAP7 at ``-j 4``, while the
release run's own checks were still running, then IHP at ``-j 8``):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1054 s
    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 613 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

In release mode the IHP DRC leaves out the kit's extra rules, which the
release run itself ran and passed. The rows of ``signoff/pending`` are the project's own targets, which the
sign-off command does not judge, so they do not stand in its way.

Release 1.1 against release 1.2
-------------------------------

The project's clock report and workload power report, and the sign-off
command's slack in the functional mode, on the release layouts of run 12
(release 1.1) and this run (release 1.2). The workload's power is computed at
typical and slow only.

.. list-table:: ASAP7, release 1.1 / release 1.2
   :header-rows: 1

   * - item
     - SS 0.63 V 100 C
     - TT
     - FF
   * - ``clk_adc`` insertion
     - 202.9 / 177.3 ps
     - 146.3 / 129.9 ps
     - 114.7 / 104.2 ps
   * - ``clk_adc`` skew
     - 35.5 / 17.8 ps
     - 29.4 / 13.9 ps
     - 26.2 / 15.1 ps
   * - clock wire
     - 6.57 / 6.56 mm
     - same
     - same
   * - clock power
     - 2.768 / 2.297 mW
     - 3.464 / 2.941 mW
     - 4.604 / 3.867 mW
   * - workload power, total
     - 9.947 / 9.715 mW
     - 12.52 / 12.29 mW
     - not computed
   * - workload leakage
     - 73.6 / 56.7 uW
     - 7.625 / 5.642 uW
     - not computed
   * - Vt mix, SLVT / LVT / RVT
     - 1.1 / 4.8 / 94.1% and 1.1 / 3.2 / 95.7%
     - same
     - same
   * - setup slack
     - +7.4 / +14.3 ps
     - +151.6 / +155.8 ps
     - +219.4 / +224.8 ps
   * - hold slack
     - +29.8 / +22.4 ps
     - +18.2 / +14.6 ps
     - +9.6 / +8.4 ps

.. list-table:: IHP SG13G2, release 1.1 / release 1.2
   :header-rows: 1

   * - item
     - slow 1.08 V 125 C
     - typical
     - fast
   * - ``clk_adc`` insertion
     - 1.347 / 1.212 ns
     - 0.865 / 0.778 ns
     - 0.585 / 0.522 ns
   * - ``clk_adc`` skew
     - 216.9 / 129.7 ps
     - 135.3 / 85.8 ps
     - 93.7 / 62.4 ps
   * - clock wire
     - 99.6 / 100.2 mm
     - same
     - same
   * - clock power
     - 9.812 / 8.086 mW
     - 12.574 / 10.369 mW
     - 15.950 / 13.160 mW
   * - workload power, total
     - 44.79 / 42.83 mW
     - 54.45 / 51.99 mW
     - not computed
   * - workload leakage
     - 26.4 / 25.56 uW
     - 7.889 / 7.689 uW
     - not computed
   * - setup slack
     - +254.4 / +415.7 ps
     - +1.782 / +1.759 ns
     - +2.197 / +2.167 ns
   * - hold slack
     - +214.4 / +157.4 ps
     - +127.2 / +81.3 ps
     - +62.8 / +28.7 ps

ASAP7's leakage recovery took the workload leakage at TT from 10.53 uW
before it to 5.64 uW, against 7.63 uW in release 1.1. The port registers
stand within 4.9, 4.6 and 6.3 ps of the mean ``clk_adc`` arrival on ASAP7
(limit 41.7 ps) and 62.4, 54.0 and 50.9 ps on IHP (limit 300 ps), at the
slow, typical and fast corners. The clock report's gating lines are the same
on both kits: 3,766 of the 5,255 ``clk_adc`` registers (71.7%) sit behind a
gate, and the workload's enable duty weighted by registers is 0.358.

.. code-block:: text

    slow     clk_adc    5255     168.3     177.3     186.1      17.8      135.0
    slow     clock power 2.297 mW (internal 0.872, switching 1.416, leakage 0.0088)
    slow     clk_adc    5255    1165.4    1212.1    1295.1     129.7     1054.4
    slow     clock power 8.086 mW (internal 3.905, switching 4.179, leakage 0.0022)

Targets of the release
----------------------

ASAP7 meets the skew target (17.8 ps against 25 ps). ASAP7 misses the
insertion target by 7.3 ps and the clock power target by 0.30 mW. IHP
misses the insertion target by 12 ps, the skew target by 19.7 ps and the
clock power target by 0.29 mW. At the typical and fast corners every skew
and clock power figure is below release 1.1's. ASAP7 setup at SS is above
release 1.1's, hold is met at every corner, and the Vt mix and ASAP7 leakage
limits hold. The misses stand in ``signoff/pending`` (run 13 gives the
structures tried).

ASAP7 DRC windows
-----------------

The sign-off command judges 36 of the ASAP7 die's 76 windows in each run.
We drew the windows of the new layout with seeds 31 to 44 of the DRC item
alone (``make -f mk/drc.mk drc-draws``, two or three draws side by side at
two jobs each), in the working checkout, whose DEF equals this run's:

.. code-block:: text

    die 181.170 x 36.180 um: 19 x 4 = 76 windows of 9.535 x 9.045 um

    draw  seed  windows  markers judged  stock  new      covered  folder
       1    31       36    42948      0  36244   36  36/76   47%  seed_31
       2    32       36    43810      0  34698   20  56/76   74%  seed_32
       3    33       36    43930      0  34053    9  65/76   86%  seed_33
       4    34       36    43515      0  34148    3  68/76   89%  seed_34
       5    35       36    43684      0  34192    3  71/76   93%  seed_35
       6    36       36    45223      0  34619    0  71/76   93%  seed_36
       7    37       36    44459      0  34446    1  72/76   95%  seed_37
       8    38       36    43005      0  34860    2  74/76   97%  seed_38
       9    39       36    44977      0  36136    0  74/76   97%  seed_39
      10    40       36    42980      0  34907    0  74/76   97%  seed_40
      11    41       36    43859      0  36405    0  74/76   97%  seed_41
      12    42       36    45027      0  35049    1  75/76   99%  seed_42
      13    43       36    44878      0  36685    0  75/76   99%  seed_43
      14    44       36    43365      0  35447    1  76/76  100%  seed_44

    draws per window, top row first:
      y3   7  7 11  8  7  8  6  4  2  5  4  7  2  2  5  7  3  8  1
      y2   9  8  8  9  5  8  9 10  8  6  4  9  7  7  7  6  7  8  5
      y1   8  9  8  9 11  9  6  8  4  5  8  9  8  9  9  8  6  9  5
      y0   4  9  9  3  7  7  7  9  2  4  6  7  1  4  8  5 12  5  3
           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18

    every window was judged at least once

Every judged window had 0 judged markers. The stock markers (34,000 to
36,700 a draw, in the 14 rules that stock blocks break too) are not judged.
The north-east corner window ``x18y3`` was judged only by seed 44. The
release run's own draw and the release-mode draw also judged 36 windows each,
with no judged marker.

IHP antennas
------------

The project's copy of the IHP antenna deck, which judges each layer on the
net as built up to that layer, found no marker on the release GDS (669 s),
and neither did the kit's deck as shipped (644 s) (``make -f mk/drc.mk
antenna-strict antenna-kit``, on the working checkout's GDS of the same DEF).

Pictures
--------

``runs/asap7_final.png`` and ``runs/ihp_final.png`` are this run's final
layouts, and ``runs/asap7_placed.png`` and ``runs/ihp_placed.png`` the placed
layouts of the working checkout, whose DEF files equal this run's.

What was not run
----------------

The workload's power was not computed at the fast corners. The IHP DRC in
release mode leaves out the kit's extra rules, which the release run itself
ran.
