Whole sign-off on IHP SG13G2
============================

IHP ran the same flow as ASAP7, with the kit's fanout limit of 8 on the clock
tree leaves, antenna repair after global routing (the router found no
antenna fault to cure), and plain filler cells. The layout reached GDS in
about two minutes at 4 cores, synthesis included. The whole sign-off, with the deck's extra
rules, took 26 minutes at 6 cores, of which DRC took 22. Every check passed
but ``structure``, which is on the pending list.

.. code-block:: text

    OPEN  structure    fail unread_input: 17 unread inputs not listed under [[allow]] ...: apb_penable, apb_pwdata[16] ...
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          8 of 8 items passed
    PASS  drc          3 of 3 items passed, 1548 s
    figures: ... setup_slack_ns=0.39054 hold_slack_ns=0.03454 ...
    SIGNOFF OPEN dec_ihp (not signed off): 27 passed; open: structure

We did not need ``[decks] extra_rules = false``. The extra rules ran on the
full die (1.03 mm2) in time.

Slack at sign-off (ns), worst of each kind, functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - output setup
     - output hold
   * - slow_1p08V_125C
     - 0.391
     - 0.133
     - 0.849
     - 0.362
   * - typ_1p20V_25C
     - 1.662
     - 0.075
     - 1.754
     - 0.200
   * - fast_1p32V_m40C
     - 2.090
     - 0.035
     - 2.156
     - 0.115

Shift mode has over 16 ns of setup to spare, and the same hold as the
functional mode. Every total negative slack is zero.

The reset path that started this work ends at +0.849 ns
(``adc_reset.held`` to ``mod_dither[2]``) and +1.75 ns to ``ddc_valid`` at
typical. The clock tree has 1.34 ns of mean latency at the slow corner and
262 ps of skew. The port registers lie within 83 ps of the mean (limit
300 ps), and the slowest clock pin sees 96 ps of slew at typical (limit
150 ps).

.. list-table::
   :header-rows: 1

   * - item
     - first placement
     - this run
   * - worst setup, slow corner
     - -0.238 ns (placed, ideal clocks)
     - +0.391 ns (extracted, propagated)
   * - worst hold, fast corner
     - not timed
     - +0.035 ns
   * - DRC and LVS
     - not run
     - clean
   * - cells, with fill left out
     - 29,507 (synthesis)
     - 34,066

Not checked: the stricter antenna deck from the tool notes, which counts
drivers that only a higher metal joins. The block has no macro, and the
kit's own antenna rules passed.
