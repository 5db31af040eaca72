Release 1.9, release run
========================

The thirteen earlier levels were rebuilt and signed off in a fresh clone of
commit ec7e768 beside the working checkout, with ``make signoff
SIGNOFF_JOBS=8 THREADS=4``, after the bases and ECOs of that commit had been
built in the clone with the same make targets side by side. At that commit
the Makefile's ``signoff`` target still covered thirteen levels, and ECO 4
was not yet part of it. The four ECO 4 levels were then signed off whole in
the working checkout at 3672ffa, one at a time, on run 29's mended layouts,
and the clone built ECO 4 at 3672ffa from its own ECO 3 layouts.

Between ec7e768 and 3672ffa only ECO 4's own files, the Makefile, CI, the
tools notes, documents, ``signoff/pending`` texts and the ECO 4 rows of
``runs/signoff.csv`` changed, none of which the thirteen earlier levels
read. The later commits up to the release (049067e) add the late
``presetn`` bench's third sweep and the staged-bank mutant, which are own
checks that the sign-off command does not read.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``dec_asap7``, ``dec_ihp``, ``dec_asap7_1400mhz``, ``dec_asap7_compact``, ``dec_ihp_spares``
     - SIGNOFF PASS at ec7e768 (clone), ``lock`` and ``record`` among the checks passed
   * - ``dec_asap7_eco1``, ``dec_ihp_eco1``, ``dec_asap7_1400mhz_eco2``, ``dec_ihp_spares_eco2``
     - SIGNOFF PASS at ec7e768 (clone), ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_eco3``, ``dec_asap7_1400mhz_eco3``, ``dec_asap7_compact_eco3``, ``dec_ihp_spares_eco3``
     - SIGNOFF PASS at ec7e768 (clone), 29 or 30 checks passed
   * - ``dec_asap7_eco4``, ``dec_asap7_1400mhz_eco4``, ``dec_asap7_compact_eco4``, ``dec_ihp_spares_eco4``
     - SIGNOFF PASS at 3672ffa, ``lock``, ``record``, ``frozen``, ``equiv``, ``rtl``, ``drc`` and ``lvs`` among them (29 or 30 checks passed)

.. code-block:: text

    SIGNOFF PASS dec_asap7_eco4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_1400mhz_eco4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_asap7_compact_eco4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dec_ihp_spares_eco4: 30 passed; not applicable: macros, rebuilt, levels, faults

On the ASAP7 ECO 4 levels ``drc`` ran the deck on 36 of the die's 76
windows and judged no marker, as on the earlier ASAP7 levels; 34,211 markers
of 14 rules that stock blocks break too are not judged. ``record`` compared
17 figures of each ECO 4 level with the rows that run 29 wrote.

Own checks
----------

The clone's ``make signoff`` ran every own check of the thirteen earlier
levels after their sign-off, and all of them passed (``make`` exited 0): scan
shift, four-state runs, clock and clock-leaf reports with the bad copy that
must fail, layout, region and spare reports, hand-off views read back with
their bad copies, masks with their bad lists, fill and density, LEF
compares and workload power. On the ECO 4 layouts the own
checks (``make -f mk/eco4.mk PRODUCT=... checks``) passed in the working
checkout in run 29, and ``make eco4-checks`` passed again in the clone at
3672ffa on its own ECO 4 build, the late ``presetn`` bench then with its
first two sweeps. With all three sweeps, ``late-presetn``,
``late-presetn-eco3`` and ``late-presetn-mutant`` passed on every product
in CI at 052f79c (3,940 points on ECO 4; ECO 3 fails 633 and the mutant
160, as they must).

Every final DEF and netlist of the thirteen earlier levels in the clone
equals the working checkout's, and those of the ECO 3 levels equal run 28's
record. The first 16 hex digits of each SHA-256 of the four ECO 4 levels:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - final netlist
   * - ``dec_asap7_eco4``
     - ec4f0e792eb359f7
     - 73e59d8513e5ec07
   * - ``dec_asap7_1400mhz_eco4``
     - bedef68a96716dc1
     - 7ae3efa6bbba6521
   * - ``dec_asap7_compact_eco4``
     - d3c141059763fa43
     - addd7667dfd55b9e
   * - ``dec_ihp_spares_eco4``
     - 22ee618c60a8d759
     - 99119f9e75ad031a

The clone built them at 3672ffa from its own ECO 3 layouts, with the same
hashes as the working checkout's, on which the four levels were signed off.
