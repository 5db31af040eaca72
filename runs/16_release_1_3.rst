Release 1.3
===========

The release run of release 1.3 made a fresh clone of commit 98537ef beside
the working checkout, so that the locked limits and the locked testbench were
compared, and ran ``make signoff SIGNOFF_JOBS=8 THREADS=4`` in it. That
rebuilt release 1.2's layouts of both kits from synthesis to GDS and the
hand-off views, applied ECO 1 to them (the patched copy, its cases and
synthesis, the patch, fill, views and GDS), ran the sign-off command on the
four levels one after the other, and then the project's own checks on the
release layouts and on the ECO layouts. The whole run took 122 minutes.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults

``lock`` and ``record`` passed on all four levels. The release levels'
``record`` shows that the rebuilt start of the ECO is release 1.2's layout:
every recorded figure of run 14 came out the same. On the ECO levels
``frozen``, ``equiv`` and ``rtl`` passed:

.. code-block:: text

    dec_asap7_eco1
    PASS  frozen       7 of 7 items passed, 212 s
    PASS  equiv        5 of 5 items passed, 277 s
    PASS  rtl          5 of 5 items passed, 380 s
    PASS  drc          3 of 3 items passed, 776 s
    PASS  record       17 of 17 items passed, 0 s

    dec_ihp_eco1
    PASS  equiv        5 of 5 items passed, 157 s
    PASS  frozen       7 of 7 items passed, 288 s
    PASS  rtl          5 of 5 items passed, 369 s
    PASS  drc          3 of 3 items passed, 2073 s
    PASS  record       17 of 17 items passed, 0 s

.. list-table:: The ECO levels' own figures (sign-off ``frozen`` and slack)
   :header-rows: 1

   * - figure
     - ``dec_asap7_eco1``
     - ``dec_ihp_eco1``
   * - cells added, removed, resized, moved
     - 48, 11, 0, 0
     - 61, 12, 0, 0
   * - nets rerouted
     - 143
     - 196
   * - setup at the slow corner, hold at the worst corner
     - +14.2 ps, +8.4 ps (FF)
     - +415 ps, +29.1 ps (fast)

The DEFs of the four layouts are byte for byte those of the working
checkout, and the GDS files hold the same geometry (KLayout's layout
comparison; their headers carry the time of writing). The DRC window draws
and the IHP antenna decks below ran in the working checkout on those files.

Release bars
------------

After ``make signoff`` the sign-off command ran on both ECO levels with
``--release``, in the same clone and on the same layouts, one after the other:

.. code-block:: text

    SIGNOFF PASS dec_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (24 min)
    SIGNOFF PASS dec_ihp_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults              (21 min)

In release mode the IHP DRC leaves out the kit's extra rules (the command's
note: "the kit's extra rules were not run: this is a release of over 10,000
cells"). They ran, and passed, in the ``make signoff`` run above.

Own checks
----------

The own checks passed on all four layouts in the same run: the scan shift
through all nine chains, the four-state runs, the clock and layout reports,
the region table, the read-back of the hand-off views with their bad copies,
and the power of the sustained workload.

.. code-block:: text

    SCAN PASS 9 chains, 1338 shifts at 10.0 ns          (ECO 1, ASAP7)
    SCAN PASS 9 chains, 1336 shifts at 40.0 ns          (ECO 1, IHP)
    workload: XCHECK PASS 11985 clk_adc and 1997 pclk cycles, 6 reads
    HANDOFF PASS build/eco1/asap7/final/raisin_dec
    HANDOFF PASS build/eco1/ihp/final/raisin_dec

.. list-table:: Own reports of the ECO layouts (release 1.2 / release 1.3)
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - ``clk_adc`` at the slow corner: registers, mean arrival, skew
     - 5,255 / 5,264, 177.3 / 177.3 ps, 17.8 / 17.8 ps
     - 5,255 / 5,264, 1212.1 / 1213.5 ps, 129.7 / 130.1 ps
   * - ``pclk`` at the slow corner: registers, skew
     - 151 / 156, 4.7 / 4.6 ps
     - 151 / 156, 20.0 / 141.7 ps
   * - clock power at the slow corner
     - 2.297 / 2.300 mW
     - 8.086 / 8.112 mW
   * - workload leakage at TT (typical on IHP)
     - 5.642 / 5.647 uW
     - 7.689 / 7.702 uW
   * - Vt mix SLVT / LVT / RVT
     - 1.1 / 3.2 / 95.7% both
     -
   * - highest region at the final stage
     - 64.5% (front) / 64.5% (front)
     - 64.1% (output) / 64.4% (control)

ASAP7 DRC windows
-----------------

The sign-off command judges 36 of the ASAP7 die's 76 windows in each run. We
drew the ECO layout's windows with the seeds of run 14 that had judged new
windows there (31 to 35, 37, 38, 42 and 44), with the DRC item alone
(``make -f mk/drc.mk drc-draws DRC_CONFIG=signoff/dec_asap7_eco1.toml``),
and every window was judged at least once with no judged marker:

.. code-block:: text

    draw  seed  windows  markers judged  stock  new      covered
       1    31       36    43001      0  36278   36  36/76   47%
       2    32       36    43868      0  34734   20  56/76   74%
       3    33       36    44010      0  34107    9  65/76   86%
       4    34       36    43576      0  34190    3  68/76   89%
       5    35       36    43734      0  34221    3  71/76   93%
       6    37       36    44509      0  34474    1  72/76   95%
       7    38       36    43054      0  34893    2  74/76   97%
       8    42       36    45078      0  35078    1  75/76   99%
       9    44       36    43399      0  35463    1  76/76  100%
    every window was judged at least once

IHP antennas
------------

Both decks ran on the ECO GDS (``make -f mk/drc.mk antenna-strict
antenna-kit``): the kit's antenna deck as shipped (948 s) and the project's
copy that judges each layer on its own net (850 s) found no marker.

.. code-block:: text

    ANTENNA STRICT PASS: no markers
    ANTENNA KIT DECK PASS: no markers

Not run
-------

The workload's power was not computed at the fast corners. IHP's density
rules were not run, and the block carries no metal fill.
