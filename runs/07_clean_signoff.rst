Sign-off from a clean checkout
==============================

We cloned commit 8e9f5e6 into an empty folder and ran ``make signoff`` there
with 4 threads for the layouts and 6 jobs for the sign-off command. It rebuilt
both kits from synthesis to GDS and the hand-off views side by side, ran the
whole sign-off on ASAP7 and then on IHP, and then the project's own checks.
The only change since runs 04 and 05 is the ``[[allow]]`` entry for the APB
inputs that the register bus never reads (``apb_penable`` and
``apb_pwdata[31:16]``), which closed the last open item on both kits.

.. code-block:: text

    PASS  slack        30 of 30 items passed, 541 s
    PASS  gatesim      20 of 20 items passed, 812 s
    PASS  drc          3 of 3 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dec_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 253 s
    PASS  gatesim      20 of 20 items passed, 625 s
    PASS  lvs          8 of 8 items passed, 788 s
    PASS  drc          3 of 3 items passed, 2156 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dec_ihp: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The clone has no locked files beside it, so ``lock`` was not applicable
there. ``signoff lock`` in the working tree passes (2 of 2 files equal).

The rebuilt layouts are the same as those of runs 04 and 05, and so are the
figures: the record check found every main figure within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - setup slack, slow corner
     - +12.9 ps
     - +391 ps
   * - hold slack, fast corner
     - +8.7 ps
     - +35 ps
   * - shift-mode setup slack
     - +4.31 ns
     - +16.2 ns
   * - clock latency and skew (sign-off)
     - 124 ps, 31 ps
     - 1.34 ns, 262 ps
   * - static IR drop
     - 0.60%
     - 0.09%
   * - power, sustained workload
     - 11.7 mW
     - 50.4 mW
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - global-route overflow before detailed routing
     - 28 tracks on 28 edges
     - 1 track on 1 edge

Global routing left a small overflow on both kits (on ASAP7 mostly on M4
and M6, with no area above 100%), and detailed routing cleared it with no
violation, so we left the adjustments as they are.

The project's own checks, run by the same target on the rebuilt layouts:

- scan shift: nine chains, 1,328 shifts, no mismatch, on both kits (10 ns
  and 40 ns);
- four-state reset check: no unknown on a control output in the registers
  and workload runs from an all-X start, on both kits;
- layout report: ASAP7 SLVT 2.1%, LVT 3.2%, RVT 94.7% of cells, leakage
  8.58 uW at TT and 74.0 uW at SS; IHP leakage 7.5 uW typical;
- clock report: ``clk_adc`` 137 ps mean insertion and 34 ps skew on ASAP7 at
  SS, 1.35 ns and 237 ps on IHP at the slow corner.

The IHP DRC run, with the deck's extra rules, took 36 minutes of the run.

Not checked in this run: the ASAP7 DRC deck judged its default half of the
die's windows, and the stricter IHP antenna deck was not run.
