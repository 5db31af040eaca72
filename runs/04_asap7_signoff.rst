Whole sign-off on ASAP7 after the grid fix
==========================================

This run judged the layout with the M1 and M2 rails, the 78 nm V6 pitch, the
crossing entries and the scan port budgets, and with leakage recovery held to
10 ps of setup slack. It took 17 minutes at 4 cores and wrote its figures
with ``--record``. Every check passed but ``structure``, whose one item
(unread APB inputs) is not a layout matter and stands in the pending list.

.. code-block:: text

    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]] ...: apb_penable, apb_pwdata[16] ...
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    figures: ... setup_slack_ns=0.012862 hold_slack_ns=0.008732 ... drc_violations=0 ... ir_drop_pct=0.60
    SIGNOFF FAIL dec_asap7 (not signed off): 26 passed; failed: structure

Slack at sign-off (ns), worst of each kind, functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - output setup
     - output hold
   * - SS
     - 0.0129
     - 0.0258
     - 0.0336
     - 0.1099
   * - TT
     - 0.1581
     - 0.0167
     - 0.1757
     - 0.0734
   * - FF
     - 0.2284
     - 0.0087
     - 0.2534
     - 0.0523

In shift mode setup has over 4.3 ns to spare and hold is the same as in
functional mode (the chains' own paths are timed in both). Every total
negative slack is zero.

Clocks: the registers on port paths lie within 10.8 ps of the mean
``clk_adc`` arrival at SS (limit 41.7 ps) and within 2.8 ps for ``pclk``. The
slowest clock pin sees 40.7 ps of slew at TT (limit 60 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - this run
   * - setup slack, SS
     - 6.8 ps
     - 12.9 ps
   * - hold slack, FF
     - 8.0 ps
     - 8.7 ps
   * - DRC markers judged
     - 7,613
     - 0
   * - failed checks
     - 6
     - 1 (pending)

With the unread inputs on the pending list, the same layout ran once more
as a whole (12 minutes at 8 cores) and ended ``SIGNOFF OPEN dec_asap7: 26
passed; open: structure``, with the same figures.

The deck runs on 36 of the 72 windows of the die at a time. A second draw of
the deck alone (``--seed 2``) found no judged marker either. Going by where
the unjudged stock markers lie, the two draws together reached about 65 of
the 72 windows, so a few windows (most of them at the empty east end) were
not shown to be checked.

The ``gatesim`` failure of the first run did not come back, because it
depends on the random start state, not on the layout. It is still in the
design: the synthesized netlist fails the same way from seeds 10 and 12 when
the sign-off's own simulation binary is run again with those seeds.

Later finding
-------------

The random-start failures were not in the RTL. Every case held ``presetn``
low for four ``clk_adc`` cycles at power-up, a single ``pclk`` edge, so the
handshake registers could start unknown and the first samples used a random
DELAY. With the cases holding ``presetn`` for at least three ``pclk`` edges
(commit 6e572d6), the sign-off's own binaries pass from seeds 2 to 20 on both
netlists, and the whole run 07 passes ``gatesim``.
