Reset synchronizer at the middle of the strip
=============================================

The first placement on IHP missed by 238 ps on one path: the ``clk_adc``
reset synchronizer, the test-mode mux, eight buffers of the reset tree over
about 1.6 mm, and the AND gate in front of ``ddc_valid``. The floorplan had put
``rst_adc_n`` just west of the lanes, and the synchronizer ended at the west
end of the sinc4 column, so the reset had to cross most of the strip to reach
the output port at 90% of the length.

Fix
---

We moved ``rst_adc_n`` next to ``clk_adc`` at the middle of the south edge and
fixed the two synchronizer flops in the first rows straight above it, inside
the region that they stand in. From there the reset has half the strip at
most to ``ddc_valid`` (north-east) and to ``mod_dither`` (south, under the
lanes).

The placement also pulled the netlist's own top-level gates (the test-mode
mux among them) into whichever region held most of their neighbours. The mux
went into the control column at the west end. Top-level cells now carry a
``top_level`` property from the floorplan on, and only cells that repairs add
are adopted into regions. The placer then puts the mux between the
synchronizer and the reset tree.

The reset net itself is left to timing repair after the clock tree, as
planned. It buffers the critical sinks off the tree, so the port paths stay
short.

Results
-------

Slow corner, reset synchronizer to the ports, IHP:

.. list-table::
   :header-rows: 1

   * - stage
     - before (old floorplan)
     - after
   * - detailed placement (repair_design only)
     - -0.238 ns (``ddc_valid``)
     - -0.483 ns (``ddc_valid``), -0.799 ns worst (``mod_dither[1]``)
   * - final, extracted, after the tree and repair
     - not run
     - +0.881 ns (``mod_dither[2]``), +1.033 ns (``ddc_valid``)

On ASAP7 the same paths end with +13 ps (``mod_dither[1]``) to +163 ps
(``ddc_valid``) at the final stage.

Lines from the final IHP report::

    adc_reset.held$_DFF_P_/Q (raisin_dec) mod_dither[2] (output)                  0.881
    adc_reset.held$_DFF_P_/Q (raisin_dec) ddc_valid (output)                      1.033

Note that the placed figure got worse, not better. The placed stage runs
only ``repair_design``, and with the mux free of the control column the tree
was rebuilt from the middle without any timing repair yet. We judged the
change by the timing after the clock tree, where ``repair_timing`` first
runs, and not at placement. The RTL was not changed.
