Integration notes
=================

Raisin-DEC is a flat hard block with one instance per receive channel: eight on
the ASAP7 radio SoC and two on the IHP satellite receiver. This page lists what
the chip around it must provide and what it can rely on. Ports and registers
are in :doc:`interface`.

Clocks
------

``clk_adc`` is the modulator clock divided by four, generated outside the block
and delivered to the pin at the middle of the south edge. Its modulator-side
data must be launched from the same divided clock, so that the front end and
the block agree on which word is which. ``pclk`` is the APB clock and has no
phase relation to ``clk_adc``. Both clocks run at the shift rate in scan shift.

Resets
------

``rst_adc_n`` and ``presetn`` are active low and may change at any time. Each
must stay low for at least three rising edges of its running clock, because
the block's synchronizers are plain flip-flops that assert the reset on a clock
edge. Either may be applied alone:

- ``rst_adc_n`` alone restarts the datapath and the calibration from their
  reset state and keeps the register settings.
- ``presetn`` alone returns the registers to their reset values. The datapath
  keeps running, and the reset values reach it at its next dump boundary.

Power-up needs both. Settings written while ``rst_adc_n`` is held low apply
from the first word after it is released, which is the usual bring-up order.

Bring-up
--------

1. Hold ``rst_adc_n`` low, release ``presetn``.
2. Write DELAY with the front end's dither round trip in ``clk_adc`` cycles
   (from the edge that updates ``mod_dither`` to the edge that registers the
   word carrying that dither), and DUMP, STEP and FREEZE as needed.
3. Release ``rst_adc_n``. The first word is taken at the third ``clk_adc``
   edge after release, and the gain and coupling estimates start to settle
   from their reset values (1.0 and 0).

The coupling estimate is only right on a busy input. On a slow tone with
little noise the residue follows the signal, and the coupling correlator
drifts away from the true value, so software should set FREEZE while the
input is such a tone and release it on normal traffic.

A later change of DUMP, STEP, DELAY or FREEZE takes effect at a dump boundary,
and software must allow up to ``4 * Tpclk + 16 * Tadc`` after its last write
for that. GAIN and COUPLING show the current estimates, updated within two
handshake round trips. Read GAIN first: that read also captures the matching
COUPLING value.

Output link
-----------

The down-converter sees one sample every four clocks at full rate. It may hold
``ddc_ready`` low for a while, since the block buffers two samples. Beyond
that, samples are dropped and STATUS.OVERFLOW is set until software clears it.

Power
-----

The block's power pins are stripes on the top power layer along the strip (M9
on ASAP7, TopMetal2 on IHP). The static IR-drop figures in the run records are
the block's own drop from those pins to the cells, against the block's limits
of 2% (ASAP7) and 3% (IHP). The drop of the chip's grid down to the pins comes
on top of that, so the chip's budget must allow for both.

Test
----

In test mode (``test_mode`` high) the reset synchronizers are bypassed, so the
tester drives both resets directly. ``scan_en`` shifts nine chains, eight on
``clk_adc`` and one on ``pclk``, through ``scan_in`` and ``scan_out`` on the west
edge, and opens every clock gate.
