Review findings, ASAP7 spine rule, antennas layer by layer, the pending mutant
==============================================================================

Release bars on release 1.0
---------------------------

The sign-off command has a ``--release`` mode that applies the release bars,
in which no item may be open. Run 09 had made the release run without it. We
ran it on both levels in the release 1.0 clone (commit c222fbc, the layouts
of run 09), each into its own ``--out``, one after the other at ``-j 8``:

.. code-block:: text

    SIGNOFF PASS dec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 709 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS dec_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Both passed, with ``lock`` and ``record``. In release mode the IHP DRC
leaves out the kit's extra rules, which the ordinary runs 08 and 09 had run
and passed.

Review of the change
--------------------

The outline, region and clock change of run 08 had not been reviewed as a
change of the plan. One reviewer, given only the requirements, the
specification, the implementation notes and the change, reported six
findings. The design review (findings C1 to C7) gives each with its case,
severity and fix. One of them (C1, the spine's layer range) was not a fault,
but checking it showed that ASAP7's spine carried no rule at all (C2).

ASAP7 spine rule
----------------

The spine nets were given a rule of twice the width and spacing. ASAP7's
width tables hold no width between one and five times the minimum (on M7,
0.032 um is followed by 0.16 um), and in the final DEF of run 09 every
segment of both spine nets is marked ``TAPER``, that is, drawn at the
default width and spacing. On IHP, 3,172 of the 3,185 um of spine wire keep
the rule. The ASAP7 spine now doubles only the spacing
(``CLOCK_SPINE_WIDTH = 1``), and the router keeps that rule on all but
0.4 um of pin connections. The IHP layout of this run is byte for byte that
of run 09.

The other flow changes (the fallback tree call with the kit's buffers, and a
stop for a tap that one level of split buffers cannot serve) leave both
layouts unchanged. The stop was seen to fail the IHP tree stage with a
fanout limit of 2 (``clock tap clk_adc_tap_front has 19 loads, more than one
level of 2 buffers can take``).

The ASAP7 layout was rebuilt in the working checkout at commit c6557be, and
the whole sign-off run there passed every check but ``record``, because the
routed wire had grown by 4.3%:

.. code-block:: text

    fail wire_length_um: 88100, recorded as 84474 (within 1.69e+03)
    SIGNOFF FAIL dec_asap7 (not signed off): 27 passed; failed: record; ...

With the rule in place the global route came out 3% longer (126,231 against
122,504 um), and the routed wire has 1.9 mm more on M6, where most of the
spine runs. We
renewed the layout figures in ``runs/signoff.csv`` with ``--only
placement,routing,power,slack --record``, and run 12 compares against them.

The worst setup path at SS is now a cross-region one:

.. code-block:: text

    Startpoint: lanes[0].combiner.y[1]$_DFF_P_
    Endpoint: sinc.pair_sum[3][19]$_DFF_P_
      0.2063 ^ lanes[0].combiner.y[1]$_DFF_P_/CLK   (lane 0 tap behind two delay buffers)
      0.9464   data arrival time
      1.0054 ^ sinc.pair_sum[3][19]$_DFF_P_/CLK     (sinc4 gated branch, 0.1721 after the period)
      0.0074   slack (MET)

The launch comes 34 ps after the capture, because the balance gave lane 0
two delay buffers and sinc4 one, so the region means agree while this pair
does not. The path meets timing, and we left the balance as it is.

.. list-table:: ASAP7, run 09 (release 1.0) against run 11
   :header-rows: 1

   * - figure
     - run 09
     - run 11
   * - spine wire with its rule
     - 0 of 238.6 um
     - 236.9 of 237.3 um
   * - setup slack, SS
     - +13.9 ps
     - +7.4 ps
   * - hold slack, worst corner
     - +9.3 ps
     - +9.6 ps
   * - routed wire
     - 84,474 um
     - 88,100 um
   * - port registers from the mean ``clk_adc`` arrival, SS
     - 18.0 ps
     - 17.2 ps
   * - ``clk_adc`` insertion, skew, clock wire at SS (clock report)
     - 203 ps, 38.0 ps, 6.6 mm
     - 203 ps, 35.5 ps, 6.6 mm
   * - clock power at SS (clock report)
     - 2.77 mW
     - 2.77 mW
   * - leakage on the workload before and after recovery, TT
     - 10.67 and 7.83 uW
     - 12.1 and 7.63 uW
   * - leakage on the workload before and after recovery, SS
     - 94.5 and 74.9 uW
     - 104.7 and 73.6 uW
   * - Vt mix after recovery, SLVT / LVT / RVT
     - 1.2 / 5.0 / 93.9%
     - 1.1 / 4.8 / 94.1%
   * - regions at the final stage
     - 57.8% to 63.9%
     - 58.3% to 63.8%
   * - hand-off views, largest difference at SS
     - -19.1 ps
     - -19.2 ps

IHP antennas layer by layer
---------------------------

Run 10 ran a copy of the kit's antenna deck that counted only diode-marked
active as protection. That copy ignores the driver's drain even where the
net reaches it below the metal being judged, and it flagged 1,710 markers.
The copy now judges each layer on the net as it stands when that layer is
etched: a layer's ratio is dropped where that partial net already reaches
more than 0.16 um2 of source or drain, and every gate is held to the limits
without a diode. On the IHP release GDS (``make -f mk/drc.mk
antenna-strict``, four threads):

.. code-block:: text

    deck ran 821 s on build/ihp/final/raisin_dec.gds (raisin_dec), 31 rules
    ANTENNA STRICT PASS: no markers

So every marker of run 10 was a gate whose drain joins at or below the
judged layer. ``make -f mk/drc.mk antenna-strict-bad`` builds a layout with
one gate on a 400 um Metal2 line whose drain joins only through Metal3. The
copy flags it (ratio 1,232 on Metal2 and above), and the kit's deck passes
it:

.. code-block:: text

    Ant.b_Metal2              1       1232.2  0.435,0
    ANTENNA STRICT FAIL: 6 markers in 6 rules
    ANTENNA KIT DECK PASS: no markers

The pending mutant
------------------

``make -f mk/formal.mk mutant-proof`` proves that the surviving mutant of
``dec_lms.sv`` shows at no output, from what two smaller proofs show of the
crossing and the register bank (Verification plan, Checks outside the
bench). ``mutant-proof-bad`` runs three variants that must fail.

.. code-block:: text

    regs_dump proof: PASS (exit 0, 1 s)
    crossing proof: PASS (exit 0, 2 s)
    lms_equiv mutant: PASS (exit 0, 26 s)
    formal: PASS
    regs_dump bad: FAIL (exit 2, 1 s)
    crossing bad: FAIL (exit 2, 1 s)
    lms_equiv bad: FAIL (exit 2, 3 s)
    formal bad inputs: PASS, every one caught

The proofs showed that the argument kept in the release notes was short of
one fact. The crossing's strobe is not a single-cycle pulse: with the two
sides' resets released apart it can stay high for three ``clk_adc`` edges,
and the proof needs that it never stays high for four. It also showed that
windows of four clocks would be enough, where the register bank allows no
window below 256. The crossing proof takes the two resets as free inputs,
which lets the ``pclk`` side go through a reset that the ``clk_adc`` side
does not see. In such a trace the hold bank changed on the edge that loads
it. Both
sides take their reset from the one ``presetn``, held for at least three
``pclk`` edges, and ``clk_adc`` is the faster clock, so this cannot happen
in the block; it was not modelled further.

Not done
--------

The region growth factors are still those of run 07. The ASAP7 DRC windows
were drawn again on the new layout in run 12.
