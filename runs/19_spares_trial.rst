Spare cells and ECO 2, trial
============================

The first layouts of the grade's base with spare cells and of ECO 2 on it, in
the working checkout at four threads, before the plan was reviewed. The base
took 12 minutes from the patched RTL to GDS, ECO 2 half a minute from the
base's final database. They decided the flow's shape and found five faults
in our own scripts. The plan is in the implementation notes (Spare cells and
ECO 2).

Base with spares
----------------

The first base had 44 clusters asked, 45 after rounding by region, 720 cells
and 80.0 um2, and the ``presetn`` synchronizer into ``pclk`` fixed at its pin.
The floorplan stopped at once on our own constraint check:

.. code-block:: text

    There are 45 unclocked register/latch pins.: spare_control_2_sdfh_13/CLK
    Error: floorplan.tcl, 426 the constraints leave 45 objects unchecked

The spare flops' clocks are tied off by design, so the check now passes over
the clock pins of instances with the spare property and nothing else. The
placed layout then failed our layout check, ``45 scan flops are not enabled
by scan_en``, for the same reason; the check now holds spares to their own
rules (fixed, inputs tied, outputs open, area under 3%, reach) instead.

At placement the grade's timing read worse than release 1.4's (run 18), with
28 half-band 2 endpoints among the worst 200 that release 1.4's placement did
not have:

.. code-block:: text

                    WNS at placement   TNS at placement
    release 1.4         -92.3 ps          -1,426.9 ps
    with spares        -102.8 ps          -3,778.1 ps

Placement timing is before the clock tree and with estimated wires, so the
run went on to GDS rather than changing the population. After the tree and
the repairs the flow's final report gave +10.07 ps of setup at SS and
+6.15 ps of hold at FF, against +10.09 and +5.82 ps for release 1.4, and the
regions ended at 62.4% to 68.5%. Sign-off passed every check but ``record``,
which compares with release 1.4's figures (cell area 3,836 um2, wire 88,362
um, both more than 2% off), with setup +8.05 ps and hold +6.98 ps. The
``structure``, ``equiv``, ``rtl`` and ``constrained`` checks accepted the
tied-off spares with no setting.

ECO 2
-----

The first ``eco2.tcl`` run stopped on the layer rule:

.. code-block:: text

    eco2: net net1877 has wires on M5
    Error: eco2.tcl, 238 1 touched nets have wires above M4, which the change keeps

``net1877`` is address bit 4 after its input buffer, with one M5 jog on its
way into the control region. Routing it again on M4 and below would change
M5. The gates now take bit 4 from the decode's own inverted net
(``registers._020_``, M1 to M4), with a spare inverter for the true value.
The other 10 touched base nets lay on M1 to M4.

The splice then failed twice on our own script: a scratch DEF lists every
special net in its NETS section for its connections, and the supply nets
appear there unrouted. Both are now passed over. The scratch session routed
the 24 changed nets on M2 to M4 in 1.3 s with no violation left:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 4 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 0 violations.

Timing stayed where the base had it (the flow's final report, both corners
loaded): setup at SS +10.07 ps and hold at FF +6.07 ps against +6.15 ps.
Sign-off's ``frozen``, ``structure``, ``equiv``, ``crossings`` and ``rtl``
passed on the first ECO layout. The mask compare found six layers changed,
all allowed, and M1 and every base layer unchanged:

.. code-block:: text

    layers that differ: M2 V1 V2 M3 V3 M4
    mask compare: passed

Two own checks failed on the ECO layout. The scan check reported the 45 spare
flops as ``on no chain``; it now takes a spare pattern and requires spare
flops to stay off the chains. The spare report found no spares, because the
ECO's database is read from DEF, which keeps no instance properties; reading
it back now marks the spares again by name.

Review
------

The plan went to review after this trial (findings M1 to M16 in the design
review). The fixes that changed the layout were the reach, now 16.5 um to a
cluster's centre, and the second ``presetn`` synchronizer, into ``clk_adc``,
which now also stands at the pin. Run 20 is the base and ECO built with them.
