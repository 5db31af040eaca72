Release run for release 1.0
===========================

We made a fresh clone of commit c222fbc beside the working checkout, so
that the locked limits were compared, linked its ``build/`` to an empty
cache folder, and ran ``make signoff`` there. It rebuilt both kits from
synthesis to GDS and the hand-off views with four threads each, side by side,
ran the whole sign-off on ASAP7 and then on IHP with eight jobs, and then the
project's own checks, among them the read-back of the hand-off views and the
workload's power. It took 64.5 minutes and exited 0.

.. list-table:: Run times
   :header-rows: 1

   * - part
     - minutes
   * - both layouts, synthesis to GDS and views
     - 3
   * - sign-off ``dec_asap7`` (DRC 13, mutants 14, in parallel with the rest)
     - 14
   * - sign-off ``dec_ihp`` (DRC with the deck's extra rules 36)
     - 37
   * - own checks, both kits
     - 11

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 155 s
    PASS  drc          3 of 3 items passed, 794 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=6554.7 ... setup_slack_ns=0.013923 hold_slack_ns=0.009305 ... die_aspect=5.0075
    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed
    PASS  lvs          8 of 8 items passed, 614 s
    PASS  drc          3 of 3 items passed, 2151 s
    figures: ... die_area_um2=1.0115e+06 ... setup_slack_ns=0.25443 hold_slack_ns=0.062755 ... die_aspect=4.9991
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The layouts are those of run 08: the final DEF of each kit is byte for byte
the one that run 08 signed off, and the record check found every main figure
of ``runs/signoff.csv`` again.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - setup slack, slow corner, functional mode
     - +13.9 ps (SS)
     - +254 ps
   * - hold slack, worst corner
     - +9.3 ps (FF)
     - +63 ps (fast)
   * - setup slack in shift mode
     - +4.28 ns
     - +17.0 ns
   * - port registers from the mean ``clk_adc`` arrival
     - 18.0 ps (limit 41.7)
     - 112 ps (limit 300)
   * - die, aspect, area
     - 181.17 x 36.18 um, 5.007, 6,555 um2
     - 2,248.68 x 449.82 um, 4.999, 1,011,500 um2
   * - static IR drop
     - 0.74%
     - 0.10%
   * - DRC markers judged, router violations
     - 0, 0 (36 of 76 windows; see run 10)
     - 0, 0
   * - power, sustained workload (sign-off, typical)
     - 12.4 mW
     - 54.0 mW

Own checks
----------

- Scan shift: nine chains, 1,328 shifts, no mismatch, on both kits (10 ns and
  40 ns).
- Four-state reset check: no unknown on a control output in the
  ``registers`` and ``workload`` runs from an all-X start, on both kits.
- Region table: every region at most 63.9% (ASAP7) and 67.3% (IHP) at the
  final stage.
- Clock report, slow corner: ``clk_adc`` 203 ps mean insertion and 38 ps skew
  on ASAP7, 1.35 ns and 217 ps on IHP.
- Hand-off views read back: largest model-minus-flat slack difference
  -19.1 ps on ASAP7 (``apb_paddr[2]`` hold, SS) and -34.2 ps on IHP
  (``apb_paddr[4]`` hold, slow), inside the bounds; the GDS matched the LEF's
  outline and all pin shapes (201 on ASAP7, 191 on IHP); each of the three
  bad copies of the views failed the check, naming its pin.

Power and threshold mix on the sustained workload
-------------------------------------------------

``make -f mk/power.mk`` ran the testbench's ``workload`` run on each final
netlist with the kit's cell models (``BENCH PASS``, 4.0 clocks per sample),
wrote the activity from the first output transfer to the end of the stimulus
as SAIF, and read it into the power report of the routed, extracted
database. The activity annotated 99.92% of the pins on ASAP7 (81,779 of
81,847) and 99.95% on IHP (120,428 of 120,494); the rest are output ports,
the clock ports and open pins. Leakage at the workload's state
probabilities is 1 to 11% above the default activity's.

.. list-table:: ASAP7, before and after leakage recovery
   :header-rows: 1

   * - figure
     - before (``eco``)
     - after (``recover``)
   * - leakage, TT, workload (default activity)
     - 10.67 uW (10.14)
     - 7.83 uW (7.59)
   * - leakage, SS, workload (default activity)
     - 94.47 uW (89.84)
     - 74.92 uW (72.10)
   * - total power, workload, TT / SS
     - 12.56 / 10.03 mW
     - 12.51 / 9.95 mW
   * - logic cells SLVT / LVT / RVT
     - 489 / 1,495 / 18,092
     - 222 / 666 / 19,188
   * - logic area SLVT / LVT / RVT
     - 48.6 / 240.0 / 3,321.9 um2
     - 28.1 / 109.4 / 3,473.0 um2
   * - clock-tree cells SLVT / LVT / RVT
     - 18 / 353 / 29 (12.6 / 69.7 / 4.7 um2)
     - same
   * - taps, fill
     - 700 taps (20.4 um2), no fill yet
     - same
   * - share of logic and clock-tree cells SLVT / LVT / RVT
     - 2.5 / 9.0 / 88.5%
     - 1.2 / 5.0 / 93.9%

The figures come from these lines of ``report_power`` (Total row, in watts:
internal, switching, leakage, total) in the logs under ``build/power/``, on
the workload's activity:

.. code-block:: text

    ASAP7 before recovery, TT   Total  8.2566e-03 4.2914e-03 1.0667e-05 1.2559e-02
    ASAP7 before recovery, SS   Total  6.6508e-03 3.2874e-03 9.4473e-05 1.0033e-02
    ASAP7 after recovery, TT    Total  8.2186e-03 4.2830e-03 7.8267e-06 1.2509e-02
    ASAP7 after recovery, SS    Total  6.5895e-03 3.2814e-03 7.4923e-05 9.9458e-03
    IHP final, typical          Total  4.0557e-02 1.3889e-02 7.8893e-06 5.4454e-02
    IHP final, slow             Total  3.3958e-02 1.0807e-02 2.6402e-05 4.4791e-02

On IHP, which has one threshold flavour and no recovery, the final database
gives 7.89 uW of leakage at typical and 26.4 uW at slow on the workload
(7.82 and 23.7 uW with the default activity), and 54.5 mW (typical) and
44.8 mW (slow) in all. It holds 32,965 logic cells (598,000 um2), 998
clock-tree cells (20,800 um2) and 38,744 fill cells.

Pictures
--------

``runs/asap7_placed.png``, ``runs/asap7_final.png``, ``runs/ihp_placed.png``
and ``runs/ihp_final.png`` were from this run's layouts, until later
releases replaced them (run 14).
