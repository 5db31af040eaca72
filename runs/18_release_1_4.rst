Release 1.4
===========

The release run of release 1.4 made a fresh clone of commit 9534c56 beside
the working checkout, so that the locked limits and the locked testbench were
compared, and ran ``make signoff SIGNOFF_JOBS=8 THREADS=4`` in it. That
rebuilt release 1.2's layouts of both kits from synthesis, applied ECO 1 to
them (release 1.3), hardened the 1.4 GHz grade from the patched RTL to GDS,
ran the sign-off command on the five levels one after the other, and then the
project's own checks on all five layouts. The whole run took 45 minutes on
this machine.

A first attempt ran in a clone under the build cache instead of beside the
checkout. There the sign-off command found no locked files and reported
``lock`` as not applicable, so it was stopped after three levels and started
again in the right place. Its grade layout is the same DEF byte for byte as
the release run's, and its GDS holds the same geometry (KLayout's
``strmcmp``), so the DRC window draws below, which ran on that clone's files,
judge the release layout.

.. image:: asap7_1400mhz_final.png
   :alt: The grade's final ASAP7 layout, 181.2 x 36.2 um

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_1400mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``lock`` and ``record`` passed on all five levels. On the four release levels
``record`` shows that the layouts of releases 1.2 and 1.3 came out with the
figures of runs 14 and 16, so the grade's flow settings left them as they
were. On the grade ``record`` compares with the figures that run 17's
sign-off wrote, and they came out the same:

.. code-block:: text

    dec_asap7_1400mhz
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 44 s
    PASS  equiv        5 of 5 items passed, 42 s
    PASS  rtl          5 of 5 items passed, 84 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 178 s
    PASS  ir           2 of 2 items passed, 184 s
    PASS  drc          3 of 3 items passed, 226 s
            note: the deck ran on 36 of the die's 76 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_clocks_per_sample=4 synth_cells=19446 die_area_um2=6554.7 core_area_um2=6089.9
      cell_area_um2=3757.7 wire_length_um=86110 power_mw=14.437 period_ns=0.7142
      setup_slack_ns=0.008058 hold_slack_ns=0.006749

.. list-table:: The grade's sign-off timing (``slack`` check)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func`` SS
     - +8.06 ps, ``lanes[0].combiner.y[9]`` to ``sinc.pair_sum[3][19]``
     - +22.4 ps
   * - ``func`` TT
     - +127.0 ps, ``ddc_ready`` to ``link.skid_sample[13]``
     - +15.4 ps
   * - ``func`` FF
     - +183.7 ps
     - +6.75 ps, ``scan_in[8]`` to ``registers.apb_prdata[25]``
   * - ``shift`` SS
     - +4.248 ns
     - +22.4 ps

Static IR drop on the grade's own workload was 0.846% on VDD and 0.953% on
VSS (``ir``), and the output port ``ddc_valid`` kept +60.6 ps of setup at SS
inside its 45% budget.

Release bars
------------

After ``make signoff`` the sign-off command ran on the grade with
``--release``, in the same clone and on the same layout:

.. code-block:: text

    SIGNOFF PASS dec_asap7_1400mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (4 min)

Own checks
----------

The own checks passed on all five layouts in the same run. On the grade:

.. code-block:: text

    SCAN PASS 9 chains, 1330 shifts at 10.0 ns
    registers: XCHECK PASS 2983 clk_adc and 430 pclk cycles, 54 reads
    workload: XCHECK PASS 11983 clk_adc and 1729 pclk cycles, 6 reads
    FIGURE clocks_per_sample 4.0000
    slow: largest slack difference at slow: -18.10 ps (apb_pwdata[5] hold), most optimistic +5.62 ps (mod_dither[1] setup), allowed -25.00 to +8.00
    fast: largest slack difference at fast: -9.06 ps (apb_pwdata[5] hold), most optimistic +3.05 ps (mod_dither[1] setup), allowed -25.00 to +8.00
    HANDOFF PASS build/asap7_1400mhz/final/raisin_dec
    outline 181.17 x 36.18 um, 170 pins on M4 M5 M9
    LEF COMPARE PASS against build/eco1/asap7/final/raisin_dec.lef

The hand-off check's bad copies failed as they must (a LEF pin moved by
1 um, a hold arc removed, a setup arc eased by 16 ps).

.. list-table:: Own reports, release 1.3's ASAP7 layout against the grade's
   :header-rows: 1

   * - figure
     - release 1.3 (833.3 ps)
     - grade (714.2 ps)
   * - ``clk_adc`` at SS: mean arrival, largest, skew
     - 177.3, 186.1, 17.8 ps
     - 186.3, 191.7, 11.7 ps
   * - ``clk_adc`` skew at TT and FF
     - 13.9 and 15.1 ps
     - 14.9 and 17.5 ps
   * - clock power at SS, TT, FF
     - 2.300, 2.945, 3.872 mW
     - 2.719, 3.496, 4.601 mW
   * - largest leaf-to-register distance, ``clk_adc`` and ``pclk``
     - 14.3 and 11.3 um
     - 25.3 and 12.1 um
   * - workload power at SS, TT, FF
     - 9.73, 12.30, 16.04 mW
     - 11.54, 14.59, 19.03 mW
   * - workload leakage at TT, before and after recovery
     - 10.53 and 5.647 uW
     - 11.12 and 6.313 uW
   * - workload leakage at SS, before and after recovery
     - 90.66 and 56.75 uW
     - 95.37 and 62.77 uW
   * - Vt mix SLVT / LVT / RVT after recovery
     - 1.1 / 3.2 / 95.7%
     - 1.3 / 4.4 / 94.3% (3.1 / 11.6 / 85.4% before, 2,002 cells swapped)
   * - cells after synthesis, after detailed placement, final (taps left out)
     - 19,156, 19,872, 20,854
     - 19,446, 20,199, 21,198
   * - utilization at the floorplan, final
     - 58.0%, 61.2%
     - 58.6%, 62.0%
   * - regions at the final stage
     - 60.6% to 64.5%
     - 61.4% to 65.5%

Release 1.3's "before recovery" leakage is release 1.2's recovery stage, on
which ECO 1 was made. Its cells after synthesis and placement are release
1.2's, since the ECO adds its 48 cells and removes 11 on the routed layout.
The grade's largest ``clk_adc`` leaf distance is half-band 1's region tap,
which drives the phase register ``first_half.odd`` directly, without a leaf
buffer, from 25.3 um away, about half the region's width.

Path classes
------------

The worst path of each class on the grade's routed database after recovery,
at the slow corner with its own parasitics (``PATHS_SPEF=.../recover.spef
PATHS_OUT=... make -f mk/flow.mk KIT=asap7 GRADE=1400mhz script
SCRIPT=scripts/path_classes.tcl STAGE=recover``), after the sign-off run.
Cell and wire count from the launch register's output, as in the gap table
of the implementation notes:

.. code-block:: text

    class                                  slack   launch     cell     wire stages
    correlator accumulate and dump          10.2    268.7    566.8      2.1     16
    correlator term pre-sum                 10.2    291.8    509.6      1.2     13
    coefficient broadcast to the lanes      71.4    338.3    395.2     12.9      6
    cross-lane fine code                    16.5    293.2    499.6      6.3      7
    combiner lanes                          10.2    259.3    559.8      5.6     11
    half-band tap lines                     10.1    293.7    520.9      3.3     17
    sinc4                                   10.1    305.8    499.6      4.0     13
    modulator port to its registers        224.3    473.9    122.7      0.2      3
    dither output port                      60.8    243.0    250.8      9.5      5
    output port                             20.9    305.0    187.6      5.1      3
    ready input port                        10.2    509.7    276.0      8.5      6

The arithmetic classes end at the 10 ps floor that leakage recovery keeps,
with 500 to 567 ps of logic against 608 to 654 ps in release 1.3, so the
netlist that synthesis made for the period closed the gap, as the trial had
shown. The dither output's path, which in release 1.3 passed four reset-tree
buffers with 23.3 ps of wire, now takes 250.8 ps of cells and 9.5 ps of wire
in five stages.

ASAP7 DRC windows
-----------------

The sign-off command judges 36 of the die's 76 windows in each run. The
grade's windows were drawn with seeds 31 to 45, the DRC item alone
(``make -f mk/drc.mk drc-draws DRC_CONFIG=signoff/dec_asap7_1400mhz.toml``),
in three and then two batches side by side. Every window was judged at least
once, with no judged marker:

.. code-block:: text

    draw  seed  windows  markers judged  stock  new      covered
       1    31       36    43328      0  36515   36  36/76   47%
       2    32       36    44248      0  35047   20  56/76   74%
       3    33       36    43662      0  33682    9  65/76   86%
       4    34       36    43884      0  34498    3  68/76   89%
       5    35       36    43171      0  34064    4  72/76   95%
       6    36       36    45447      0  34767    0  72/76   95%
       7    37       36    44875      0  34829    1  73/76   96%
       8    38       36    43441      0  34739    2  75/76   99%
       9    39       36    45011      0  35889    0  75/76   99%
      10    40       36    43309      0  35126    0  75/76   99%
      11    41       36    44147      0  36578    0  75/76   99%
      12    42       36    45192      0  35622    1  76/76  100%
      13    43       36    45197      0  36845    0  76/76  100%
      14    44       36    43827      0  35828    0  76/76  100%
      15    45       36    43791      0  34764    0  76/76  100%
    every window was judged at least once

CI
--

``.ci/run`` in a fresh clone of the same commit, with no HOME, passed every
step in 2 min 15 s on this machine, the grade's among them: its flow through
detailed placement with the floorplan check and the reference-pin check (and
their failing cases), equivalence of its placed netlist, the early sign-off
on its placed DEF, and its model, lock, design and bench checks.

What was not run
----------------

No LVS deck exists for ASAP7. Sign-off traced the GDS's metal and vias to the
cells' pins, as on the 1.2 GHz level. The own reports of run 17's layout in
the working checkout and of the release run's give the same figures, and
``record`` found the sign-off figures the same.
