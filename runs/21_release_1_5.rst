Release 1.5
===========

The release run of release 1.5 made a fresh clone of commit b477c4e beside
the working checkout, so that the locked limits and the locked testbench
were compared, and ran ``make signoff SIGNOFF_JOBS=8 THREADS=4`` in it. That
rebuilt release 1.2's layouts of both kits from synthesis, applied ECO 1 to
them (release 1.3), hardened the 1.4 GHz grade's base with its spares from
the patched RTL to GDS, made ECO 2 on it in metal alone, ran the sign-off
command on the six levels one after the other, and then the project's own
checks on all six layouts. The whole run took 74 minutes, with DRC draws of
the working checkout running beside it.

.. image:: asap7_1400mhz_eco2.png
   :alt: ECO 2 on the grade's base, 181.2 x 36.2 um; spare cells red, the 13 in use yellow

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_1400mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_1400mhz_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``lock`` and ``record`` passed on all six levels. On the four release 1.2
and 1.3 levels ``record`` found the figures of runs 14 and 16 again. Their
final DEFs and netlists, rebuilt in the working checkout, are also the same
byte for byte as those rebuilt from release 1.4's commit (9534c56) in a clone
beside it. On the grade's two levels ``record`` compared with the figures
that run 20 wrote, and they came out the same. ECO 2's ``frozen`` check:

.. code-block:: text

    frozen: ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
    frozen: layer/M5 to layer/M9, layer/V4 to layer/V9: 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

Release bars
------------

After ``make signoff`` the sign-off command ran on both grade levels with
``--release``, in the same clone and on the same layouts:

.. code-block:: text

    SIGNOFF PASS dec_asap7_1400mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_1400mhz_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Own checks
----------

The own checks passed on all six layouts in the same run. On the grade's
base and on ECO 2:

.. code-block:: text

    SCAN PASS 9 chains, 1330 shifts at 10.0 ns          (both; 45 spare flops on no chain)
    workload: XCHECK PASS 11983 clk_adc and 1729 pclk cycles, 6 reads     (both; ECO 2 on its final netlist)
    slow     clk_adc    5264     176.6     185.5     195.9      19.3      141.3
    spares: 720 cells in 45 clusters, 80.04 um2, 2.08% of the cell area (22134 cells, 3840.5 um2)
    distance: 5441 registers, the farthest (second_half.even_line\[6\]\[11\]$_DFF_P_) lies 15.5 um from the nearest cluster, at most 16.5 planned
    spares in use: 0 / 13
    HANDOFF PASS build/asap7_1400mhz/final/raisin_dec
    LEF COMPARE PASS against build/eco1/asap7/final/raisin_dec.lef
    HANDOFF PASS build/eco2/asap7_1400mhz/final/raisin_dec
    LEF COMPARE PASS against build/asap7_1400mhz/final/raisin_dec.lef
    layers that differ: M2 V1 V2 M3 V3 M4
    FAIL layers outside M1 M2 M3 V1 V2 differ: V3 M4      (mask-check-bad, as it must)

The figures of both levels at every corner, against release 1.4's grade, are
in the release notes (Release 1.5). They equal run 20's.

ASAP7 DRC windows
-----------------

The sign-off command judges 36 of the die's 76 windows in each run. The
windows of both grade levels were drawn with the DRC item alone
(``make -f mk/drc.mk drc-draws``), on the working checkout's layouts, whose
DEFs are the release run's byte for byte and whose GDS files hold the same
shapes on every layer (``scripts/mask_compare.py``, no layer differs; the
files differ only in their header dates). Every draw passed with no judged
marker:

.. code-block:: text

    base (dec_asap7_1400mhz), seeds 51 to 62, then 76
    draw  seed  windows  markers judged  stock  new      covered
       1    51       36    43409      0  35122   36  36/76   47%
       4    54       36    45346      0  35561    4  71/76   93%
       8    58       36    45963      0  35174    1  75/76   99%
      12    62       36    44412      0  33833    0  75/76   99%
      13    76       36    44339      0  35906    1  76/76  100%
    every window was judged at least once

    ECO 2 (dec_asap7_1400mhz_eco2), seeds 71 to 82
       1    71       36    44066      0  35035   36  36/76   47%
       6    76       36    44345      0  35910    1  74/76   97%
      10    80       36    43729      0  34650    1  76/76  100%
      12    82       36    44725      0  35423    0  76/76  100%
    every window was judged at least once

Twelve draws of the base left its lower-left window (x0y0) unjudged; seed
76, which had judged it on ECO 2's layout, judged it there too, since a seed
draws the same windows on the same die. The markers that the draws found
all lie in the 14 rules that stock blocks break as well, which the sign-off
command does not judge.

Not run
-------

IHP's antenna copy that judges each layer on its own net was not run again:
the IHP layouts are release 1.2's and 1.3's, byte for byte.
