First whole sign-off on ASAP7
=============================

The first layout through every stage (scan chains, clock trees, routing,
ECO check, leakage recovery, fill, final views) reached GDS on ASAP7 in about
two minutes. The whole sign-off took 11 minutes at 6 cores and failed six
checks. Timing passed at every corner.

.. code-block:: text

    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]] ...: apb_penable, apb_pwdata[16] ...
    FAIL  crossings    fail unlisted/func: 66 crossings with no [[crossing]] entry ...
    FAIL  sdc          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    FAIL  gatesim      fail final/test=workload,pclk_ns=5.0: fails from seed2: BENCH FAIL transfer at cycle 72: got 0000, expected ffff
    FAIL  drc          fail rule/V1.S.3: 29 of 'Min. corner-to-corner spacing between two V1 instances ...'
                       fail rule/V6.S.1-2-3: 7584 of 'Min. spacing between V6 : 45nm' ...
    ERROR record       runs/signoff.csv has no row for dec_asap7
    figures: ... setup_slack_ns=0.006807 hold_slack_ns=0.007971 ...

Causes and fixes
----------------

- drc, V6.S.1-2-3: the grid joined the M1 rails to the M7 straps with
  pdngen's own via arrays, whose V6 cuts stand 34 nm apart against the deck's
  45 nm. The rails-to-straps connection now gets a cut pitch of 78 nm.
- drc, V1.S.3: the single V1 of each rail stack had no M2 end cap, and signal
  V1s beside it broke the corner rule. The rails now run on M1 and M2
  together, as in the kit's own grid, joined along their length.
- crossings: we listed the six handshake toggles as synchronizers, and the
  configuration bank and the coefficient pair as qualified data, with the
  request toggle that loads each.
- sdc: the scan ports had delays in functional mode (half the period) but no
  limit entry. They now have one, with the same half-period budget as in
  shift mode.
- gatesim: only the final netlist from the second random start failed, by one
  or two LSB on the first output samples. We reran the signoff's own
  simulation binaries from ten random starts: the synthesized netlist failed
  the same way from seeds 10 and 12, and the final netlist from seeds 2 and 7.
  The fault follows the random start, not the layout, so it points at a
  register in the output path that reset does not clear. That belongs to the
  RTL and is listed as pending.
- structure: the register bus ignores ``apb_penable`` and write bits 31 to 16
  by design. This wants an ``[[allow]]`` entry with the RTL's reason, and is
  listed as pending for now.
- record: the next whole run is made with ``--record``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - this run
     - after the fixes
   * - V6.S.1-2-3 markers
     - 7584
     - 0 (36 of 72 windows)
   * - V1.S.3 markers
     - 29
     - 0 (36 of 72 windows)
   * - unlisted crossings
     - 66
     - 0
   * - setup / hold slack, sign-off
     - 6.8 / 8.0 ps
     - see the next run

The deck runs on half of the die's windows at a time, so the other half was
not checked by these runs.

Later finding
-------------

The random-start failures were not in the RTL. Every case held ``presetn``
low for four ``clk_adc`` cycles at power-up, a single ``pclk`` edge, so the
handshake registers could start unknown and the first samples used a random
DELAY. With the cases holding ``presetn`` for at least three ``pclk`` edges
(commit 6e572d6), the sign-off's own binaries pass from seeds 2 to 20 on both
netlists, and the whole run 07 passes ``gatesim``.
