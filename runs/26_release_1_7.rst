Release 1.7
===========

The release run of release 1.7 made a fresh clone of commit e707078 beside
the working checkout, so that the locked limits and the locked testbench
were compared, and ran ``make signoff SIGNOFF_JOBS=8 THREADS=4`` in it. That
rebuilt every level from synthesis (release 1.2's layouts, ECO 1 on them,
the 1.4 GHz grade's base and ECO 2 on it, the compact derivative, the second
IHP base and ECO 2 on it), ran the sign-off command on the nine levels one
after the other, and then the project's own checks on all nine layouts. The
whole run took 146 minutes.

.. image:: ihp_spares_eco2.png
   :alt: ECO 2 on the second IHP base, 2,248.7 x 449.8 um, the spares in use in yellow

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
    SIGNOFF PASS dec_ihp_spares: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp_spares_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults

``lock`` and ``record`` passed on all nine levels (17 of 17 record items
each), and ``frozen`` on the four ECO levels. On ``dec_ihp_spares_eco2``
``frozen`` counted 0 cells added, removed, resized and moved, and 26 nets
rerouted.

Layouts
-------

The final DEFs and netlists of the seven earlier levels are the same byte
for byte as the working checkout's at the start of release 1.7's work, and
the second base's and ECO 2's DEF, netlist, LEF and filled GDS the same as
those of run 25. Run 24's own files are no longer on this machine; its
record found the derivative equal to run 23's and the six others to run
21's, and the working checkout's are those. The first 16 hex digits of each
SHA-256, for later runs to compare:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - final netlist
   * - ``dec_asap7``
     - 3ad102770957289c
     - 94f51bdf2533333b
   * - ``dec_ihp``
     - 4199211936d5fa0c
     - 2d0cd0bfef1abd8c
   * - ``dec_asap7_eco1``
     - 1a317cf5caf139be
     - fb40d031799a81a4
   * - ``dec_ihp_eco1``
     - cb5afce8ef7f12a7
     - 708332757673ef42
   * - ``dec_asap7_1400mhz``
     - ca39e9e206c384ce
     - 9f76f09fad59c43e
   * - ``dec_asap7_1400mhz_eco2``
     - c56f0cb123e7a404
     - 83d9dbdf3cc14833
   * - ``dec_asap7_compact``
     - 2902b2ff33298c5a
     - e8ac9412d042b6a6
   * - ``dec_ihp_spares``
     - 3e778318cc1a843f
     - fdb4eeeddfab6976
   * - ``dec_ihp_spares_eco2``
     - 94335de1439d2945
     - 43bddea39280fe99

Release bars
------------

After ``make signoff`` the sign-off command ran on both new levels with
``--release``, in the same clone and on the same layouts:

.. code-block:: text

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS dec_ihp_spares: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp_spares_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults

The release bars leave out the kit's extra DRC rules on a block of this
size; the run above ran them on both levels with no marker.

Second build
------------

With nothing changed, ``make final eco grade eco2 compact ihp-eco2`` ran a
second time in the clone after the sign-off. No tool ran, and no file under ``build/`` is newer than a mark
set before it. The same was seen
in the working checkout before the release commit.

Own checks
----------

The own checks passed on all nine layouts in the same run: nine scan chains
shifted through on each, the four-state runs, the clock, layout and spare
reports, the hand-off views read back, the masks and pin order, the density
and the workload power. Each check that must fail on a bad input did. On
the second base and ECO 2:

.. code-block:: text

    SCAN PASS 9 chains, 1330 shifts at 40.0 ns
    slow     clk_adc    5264    1136.1    1200.6    1255.0     118.9     1027.9
    slow     pclk        156     390.8     400.7     404.5      13.7      353.6
    slow     clock power 8.296 mW (internal 3.974, switching 4.320, leakage 0.0022)
    CLOCK LEAVES PASS
    CLOCK LEAVES FAIL 1 registers        (a lane 0 register moved onto a lane 3 leaf)
    DENSITY PASS
    FAIL Metal2 global 7.73% below 35%   (the base's GDS before fill)
    LEF COMPARE PASS against build/eco1/ihp/final/raisin_dec.lef
    LEF COMPARE FAIL 1 differences against build/eco1/ihp/final/raisin_dec.lef   (mod_valid moved)
    layers that differ: Metal2.drawing Metal2.filler Via1.drawing Via2.drawing Metal3.drawing Metal3.filler
    fill check: layers that differ: none

.. list-table:: Workload power in the same run
   :header-rows: 1

   * - layout
     - slow
     - typical
     - fast
   * - release 1.3's IHP layout (``dec_ihp_eco1``)
     - 42.94 mW
     - 52.12 mW
     - 64.49 mW
   * - second base, and ECO 2 on it
     - 43.06 mW
     - 52.28 mW
     - 64.70 mW

Not run: DRC draws beyond the sign-off command's own windows on the ASAP7
levels, which were judged in earlier runs on the same layouts, and timing
with the fill extracted.
