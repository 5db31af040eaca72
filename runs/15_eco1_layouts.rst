ECO 1 layouts
=============

ECO 1 adds the SATURATED status bit and the new ID to release 1.2's layouts
(:doc:`../doc/implementation`, ECO 1). Each trial ran the patch on release
1.2's final database in the working checkout (``make -f mk/eco.mk KIT=...
final``), four threads a kit, about four minutes a kit from the database to
GDS. The plan was reviewed before the first patch (design review, E1 to
E10). This record keeps what each trial decided.

What failed on the way
----------------------

The clip flag first ran unregistered from the output stage to the crossings.
Synthesis folded it into the request logic, so that ``link.delay_valid[3]``
and ``link.delay_clip[3]`` both ran the length of the strip, and on IHP the
request's own loop came out at 0.22 ns of setup slack (2.3 mm of wire behind
a ``sg13g2_sdfrbpq_1``). The clip is now registered in ``dec_output``
(``link.clipped``), as ``drop`` is, and its request toggles one edge later.
The specification and the model follow that edge.

The first patch copied every cone gate that was not found in the layout by
structure alone: 44 gates on ASAP7 and 66 on IHP, with 18 repair buffers on
IHP. Matching by function over the same registers and ports brought the
copies down to 33 and 40.

The patch's own repair first ran over the whole design on estimated wires.
It buffered ten release nets on IHP that the estimate showed over their
limits and the routed wires do not. Only the nets that the patch touched are
repaired now, with every other net and every release cell held.

The reset of ``link.clipped`` first hung on the root of the ``clk_adc`` reset
tree. That added a 150 um branch to the flop that drives every port gate, and
the ``mod_dither`` port path, the worst of the ASAP7 layout, fell from 10.9
to 2.2 ps in the flow's report. A new load now takes the nearest branch of
its tree with a tenth of a period of slack to spare, judged on release 1.2's
parasitics, and the worst setup came back to 9.0 ps.

New registers were first named with bare brackets (``link.delay_clip[0]``)
where the release's names escape them. The DEF read back with the bus bits
split off, and sign-off found 14 nets with partial parasitics. The script
now escapes them as the release does.

Clock leaves on IHP
-------------------

On ASAP7 every new register joins its reference's own leaf, which has room
below the bound of 30. On IHP the bound is 8, the Liberty fanout limit, and
the output region's fifteen leaves hold 119 sinks. Their references' leaves
are full, so the five new output registers and two of the five new ``pclk``
registers need another leaf, and with the rule that was kept all five output
registers went to leaves of the halfband regions. A first run also left one
hold miss on a scan path between two leaves (``link.delay_clip[3]`` into
``link.delay_valid[3]``, -0.7 ps at the fast corner in sign-off), which the
repair round now covers.

.. list-table:: IHP ``clk_adc`` at the slow corner, by rule for the other leaf (release 1.2: mean 1212.1 ps, skew 129.7 ps)
   :header-rows: 1

   * - rule
     - mean
     - skew
   * - nearest leaf of the same root with room
     - 1212.5 ps
     - 340.1 ps
   * - nearest leaf whose edge is within a hundredth of the period
     - 1213.1 ps
     - 181.4 ps
   * - the same, with the register placed among the leaf's sinks
     - 1212.8 ps
     - 134.0 ps
   * - leaves at most half full first, then any with room (kept)
     - 1213.5 ps
     - 130.1 ps

The nearest leaf was a lightly loaded one that sees the edge 300 ps early.
Leaves chosen by their edge alone, but left beside the reference, got a long
clock wire and made the halfband2 leaves' own sinks up to 50 ps late. A leaf
with few sinks moves least when it gets one more. Synchronizer stages keep
the nearest leaf with room, so that the two stages stay together.

Two ``pclk`` registers (``crossings.saturated_set`` and
``registers.saturated``) find no leaf near the west end with room. They hang
on the two leaves of one sink each that the tree builder placed 800 um east
of their sinks, and stay beside their references. ``pclk`` skew at the slow
corner rose from 20.0 to 141.7 ps, and the reset synchronizer flop on one of
those leaves sees the edge about 110 ps later than in release 1.2. Sign-off
passes, and no target is set on ``pclk``.

Result
------

.. list-table:: ECO layouts against release 1.2 (working checkout, commit bac00cf and after)
   :header-rows: 1

   * - figure
     - ASAP7 release 1.2 / ECO 1
     - IHP release 1.2 / ECO 1
   * - setup at the slow corner (sign-off)
     - +14.3 / +14.2 ps
     - +416 / +415 ps
   * - hold, worst corner (sign-off)
     - +8.4 / +8.4 ps
     - +28.7 / +29.1 ps
   * - cells added, removed, resized, moved
     - 48, 11, 0, 0
     - 61, 12, 0, 0
   * - nets rerouted, of signal nets
     - 143 of 23,949 (0.60%)
     - 196 (0.58% of 33,887)
   * - ``clk_adc`` insertion and skew at the slow corner (own clock report)
     - 177.3 / 177.3 ps, 17.8 / 17.8 ps
     - 1.212 / 1.214 ns, 129.7 / 130.1 ps
   * - clock power at the slow corner
     - 2.297 / 2.300 mW
     - 8.086 / 8.112 mW
   * - workload leakage at TT after recovery
     - 5.64 / 5.65 uW
     -
   * - Vt mix (SLVT / LVT / RVT)
     - 1.1 / 3.2 / 95.7%
     -

Sign-off of ``dec_asap7_eco1`` in the working checkout gave SIGNOFF PASS with
``frozen``, ``equiv`` and ``rtl`` passing, and its figures were recorded
(``--record``). Excerpt:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 101 s
    PASS  equiv        5 of 5 items passed, 155 s
    PASS  rtl          5 of 5 items passed, 283 s
    PASS  slack        30 of 30 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 501 s
    SIGNOFF PASS dec_asap7_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The own checks on both ECO layouts passed: the scan shift through all nine
chains (1,338 shifts on ASAP7, 1,336 on IHP), the four-state runs of the
patched netlist, the hand-off views read back, and the region table, in which
no region ends above 75%.
