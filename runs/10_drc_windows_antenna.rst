DRC windows on ASAP7 and the IHP antenna decks
==============================================

ASAP7 DRC windows
-----------------

The sign-off command checks an ASAP7 layout with the flow's KLayout deck in
windows of at most 10 um. The 181.17 x 36.18 um die of run 08 splits into
19 x 4 = 76 windows of 9.535 x 9.045 um, and each run judges 36 of them,
drawn anew with ``--seed``. We ran further draws of the DRC item alone on the
final ASAP7 layout of run 08, each with its own ``--out`` and seed
(``make -f mk/drc.mk drc-draws``, two jobs a draw, 15 to 20 minutes each), and
counted the windows with ``scripts/drc_windows.py``. That script places each
judged window from the extent of its GDS clip and reads the markers from the
window's report and the judged and stock counts from the run's report. The
release run rebuilt the same layout (its DEF is byte for byte that of run 08;
the GDS differs only in its time stamps).

.. code-block:: text

    draw  seed  windows  markers judged  stock  new      covered  folder
       1     -       36    44012      0  34010   36  36/76   47%  run 08 sign-off
       2     1       36    44743      0  35225   19  55/76   72%  a/seed_1
       3     2       36    45077      0  35420    6  61/76   80%  b/seed_2
       4     3       36    44358      0  35703    2  63/76   83%  a/seed_3
       5     4       36    45192      0  35999    5  68/76   89%  b/seed_4
       6     5       36    44458      0  35490    2  70/76   92%  a/seed_5
       7     6       36    43856      0  34832    4  74/76   97%  b/seed_6
       8     7       36    44282      0  35803    1  75/76   99%  a/seed_7
       9     8       36    44151      0  35426    0  75/76   99%  b/seed_8
      10     9       36    45041      0  36074    0  75/76   99%  c/seed_9
      11    10       36    43634      0  34667    0  75/76   99%  d/seed_10
      12    11       36    44229      0  34851    0  75/76   99%  c/seed_11
      13    12       36    45086      0  35828    0  75/76   99%  d/seed_12
      14    13       36    44880      0  36602    0  75/76   99%  e13/seed_13
      15    14       36    43701      0  34478    0  75/76   99%  e14/seed_14
      16    15       36    42654      0  35076    0  75/76   99%  e15/seed_15
      17    16       36    44368      0  36192    0  75/76   99%  e16/seed_16

    draws per window, top row first:
      y3   8  7 10  7  7 10  8  5  6  5  6 11  3  4  7  8 10  9  5
      y2  12 11  9 12  9 13 13 14 10  8 10  5  7  7 11 12 12  8  4
      y1   6 10 11 11 10  7  8 11  9  7  6  8  3 10 11 12  9 12  3
      y0   2 12 10 11 10  8  4 10  7  6  4 11  2  4  6  9  5  4  .
           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18
    

Every window that was judged had 0 judged markers. The stock markers (about
35,000 a draw, in 14 rules that stock blocks break too) are the deck's own
and not counted by sign-off.

The first draw is the one that the whole sign-off of run 08 made, which the
release run made again (the same 36 windows, 34,010 stock markers). After 17
draws, 75 of the 76 windows had been judged at least once. The south-east
corner window ``x18y0`` (x from 171.6 to 181.2 um, y from 0 to 9.0 um, the
east end of half-band 2) was never drawn, and it is written down as
unchecked. The draws are not uniform: the east column and a few windows of
the south row came up 1 to 5 times, the middle of the die up to 14 times. A
uniform draw of 36 in 76 would miss one given window 17 times in a row with a
chance of about 2 in 100,000, so further seeds were not expected to reach it.

IHP antenna decks
-----------------

Sign-off's antenna check passed on IHP in both run 08 and the release run.
We also ran the kit's antenna deck, as shipped, on the release GDS with
KLayout (``make -f mk/drc.mk antenna-kit``, one thread, 17 minutes):

.. code-block:: text

    deck ran 1043 s on release_ihp.gds (raisin_dec), 31 rules
    ANTENNA KIT DECK PASS: no markers

The kit's deck counts any source or drain area on a gate's net as a
protection diode, whatever metal joins it. A stricter copy counts only
diode-marked active (``make -f mk/drc.mk antenna-strict``, made at run time
in ``build/``). The layout holds only the two diode cells that the
router's antenna repair placed, so this copy holds nearly every net to the
limits without a diode (200 for metal, 20 for vias), even
where the driver's drain joins the net on a lower metal than the one being
judged. On the release GDS it gave:

.. code-block:: text

    rule                markers  worst ratio  at gate (um)
    Ant.b_Metal3             10        327.7  1126.13,8.76
    Ant.b_Metal4             26        406.8  1126.13,8.76
    Ant.b_Metal5            558       1340.3  160.9,197.16
    Ant.b_TopMetal1         558       1340.3  160.9,197.16
    Ant.b_TopMetal2         558       1340.3  160.9,197.16
    ANTENNA STRICT FAIL: 1710 markers in 5 rules

The same gates recur in the Metal5, TopMetal1 and TopMetal2 rules. The
worst Metal3 and Metal4 gate is the first flop of the ``clk_adc`` reset
synchronizer (``adc_reset.meta``), whose net comes from the ``rst_adc_n``
port. The worst Metal5 gate is a NOR gate of the crossings in the control
region. This reading overstates the risk, because a drain that joins the
net below the judged metal protects the gate while that metal is etched,
and the copy does not tell those nets apart from the ones that are joined
only from above. We did not separate them, and we added no diodes: the
release layout keeps the kit deck's clean result, and the strict count is
listed as an open item.
