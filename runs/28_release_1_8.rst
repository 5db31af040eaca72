Release 1.8, release run
========================

``make signoff SIGNOFF_JOBS=8 THREADS=4`` ran in a fresh clone of commit
10862a5 beside the working checkout. It rebuilt all thirteen levels from
synthesis to GDS, ECO 3 included, then ran the sign-off command on each
level in turn and the project's own checks on every layout.

Record
------

The nine earlier levels passed. The four ECO 3 levels passed every check
but ``record``:

.. code-block:: text

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL dec_asap7_eco3 (not signed off): 28 passed; failed: record; ...

Their record had been written in run 27 by a run of the placement, timing,
power and bench checks alone, and ``die_aspect`` comes from the ``goals``
check, which that run left out. A run of ``placement`` and ``goals`` with
``--record`` added the four rows and changed no other figure (commit
77df2e8, which also holds the tools notes of ECO 3). The clone was moved to
that commit, and the four ECO 3 levels were signed off again whole on the
same build.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``dec_asap7``, ``dec_ihp``, ``dec_asap7_1400mhz``, ``dec_asap7_compact``, ``dec_ihp_spares``
     - SIGNOFF PASS at 10862a5, ``lock`` and ``record`` among the checks passed
   * - ``dec_asap7_eco1``, ``dec_ihp_eco1``, ``dec_asap7_1400mhz_eco2``, ``dec_ihp_spares_eco2``
     - SIGNOFF PASS at 10862a5, ``lock``, ``record``, ``frozen``, ``equiv`` and ``rtl`` among them
   * - ``dec_asap7_eco3``, ``dec_asap7_1400mhz_eco3``, ``dec_asap7_compact_eco3``, ``dec_ihp_spares_eco3``
     - SIGNOFF FAIL at 10862a5 on ``record`` alone, then SIGNOFF PASS at 77df2e8, ``lock``, ``record``, ``frozen``, ``equiv``, ``rtl``, ``drc`` and ``lvs`` among them (29 or 30 checks passed)

Between the two commits only ``tools/README.rst`` and the four levels' rows of
``runs/signoff.csv`` differ, so the nine earlier levels' runs stand for
77df2e8.

Every final DEF and netlist of the clone equals the working checkout's
(run 27's), and the nine earlier levels' equal those that run 26 recorded.
The first 16 hex digits of each SHA-256 of the four new levels:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - final netlist
   * - ``dec_asap7_eco3``
     - 211a80e020412435
     - 386ab18e184aaa24
   * - ``dec_asap7_1400mhz_eco3``
     - 65c4f3202defac05
     - 7235e2bf3e98f109
   * - ``dec_asap7_compact_eco3``
     - 7564b8b9a0cb5666
     - 45e422e59040f73a
   * - ``dec_ihp_spares_eco3``
     - 63c517fa88b97f27
     - 571b00689850fc70

The own checks (``make checks`` through ``make eco3-checks``) passed on all
thirteen layouts: scan shift through every chain, the four-state run, the
clock and layout reports, the spare reports, the hand-off views read back,
the LEF compares, the mask compares of the metal-only ECOs (each also seen
to fail with its top changed layer left out), the IHP clock leaves, density
and fill checks, and the workload power. The figures equal run 27's.

Not run: ``--release`` on the four ECO 3 levels, and a second build to see
that it rewrites no file, both of which run 26 did for release 1.7.
