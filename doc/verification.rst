Verification plan
=================

The testbench ``tb/raisin_dec_tb.sv`` replays cases that the reference model
writes into ``tests/cases``, and compares every output transfer, every
``mod_dither`` word and every register read against the model. It was written
from :doc:`specification` and :doc:`interface`, apart from the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - sustained traffic at full rate; prints ``FIGURE clocks_per_sample``; gives the power activity
   * - ``test=lms``
     - gain and coupling converge from a mismatched front end; GAIN and COUPLING read in pairs while updates arrive
   * - ``test=backpressure``
     - ``ddc_ready`` patterns, a full buffer with and without a transfer at the same edge, OVERFLOW set, cleared and read again at once, a drop during the clear
   * - ``test=gaps``
     - gaps in ``mod_valid``, including the lane 0 ``fine_prev`` across a gap
   * - ``test=registers``
     - every register, out-of-range and unmapped accesses, writes to read-only registers
   * - ``test=config``
     - DELAY, STEP, DUMP and FREEZE changed in traffic, each at a known boundary
   * - ``test=adc_reset``
     - ``rst_adc_n`` alone in traffic after an even number of writes, writes during the reset, an access in the first cycle after it
   * - ``test=apb_reset``
     - ``presetn`` alone in traffic, asserted during a transfer, an access in the first cycle after it and one whose setup phase fell in reset, and a reset whose loaded bank lands at the edge before a boundary
   * - ``test=fullscale``
     - full-scale input, rounding ties and saturation of both signs
   * - ``test=align``
     - the dither alignment at several round trips, and the 12-edge coefficient switch-over

Release 1.3 (ECO 1) runs the same testbench, patched by ``eco/eco1/tb.patch``
to read its cases from the patched copy, on cases that the patched model
writes. Every case above is regenerated there: ID reads 0x5244_0101,
``fullscale`` reads SATURATED after each section that clips, and
``workload``, which never clips, reads STATUS 0 at its end. Two runs are
added:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=saturation``
     - a clip sets SATURATED; reads on every ``pclk`` edge around the set fix its edge, and write-1 clears swept across it show that the set wins; 0x1 and 0x2 each clear only their own bit; a dropped clipped sample sets both bits at one edge, with a write of 0x3 swept across it; clips while a request is out give exactly one more set; outputs of exactly 32767 and -32768 read 0
   * - ``test=saturation_reset``
     - ``rst_adc_n`` alone with a request in flight, with both toggles at 1 and no clip, and with clips reaching the buffer at the first, second and third edge after it falls; ``presetn`` alone on a set bit with a request in flight and with one pending; clips at the second and third edge after ``presetn`` rises; an access in the first cycle after each reset ends

The ASAP7 1.4 GHz grade (release 1.4) runs release 1.3's patched testbench
unchanged, on cases that a further copy of the patched model writes for the
grade's clock ratio (``grade/1400mhz/model.patch``, applied by
``make -f mk/grade.mk src``). The bench runs with ``clk_adc`` at 0.7142 ns and
``pclk`` at 4.95 ns. At 5 ns the ratio of the two periods is 7.0008, so the
``pclk`` edges stay within a tenth of a ``clk_adc`` period of the ``clk_adc``
edges for hundreds of cycles, and the model cannot place register accesses,
clips and resets away from those edges. At 4.95 ns the phase moves by 1% of a
period each cycle. The same twelve runs are generated, and the sign-off
command runs them on the grade's RTL, synthesized and final netlists. The
workload's throughput figure is taken at the grade's period, and its activity
gives the grade's power.

ECO 2 on the 1.4 GHz grade (level ``dec_asap7_1400mhz_eco2``) runs the same
testbench unchanged, at the same clock periods, on cases that ECO 2's copy of
the grade's model writes (``eco/eco2/model.patch``, applied by
``make -f mk/eco2.mk src``). The sign-off command takes twelve runs at most
and the grade already has twelve, so the read-only writes are added to three
runs instead of new ones. Every case is regenerated. ID reads 0x5244_0102,
and the writes to ID, GAIN and COUPLING that ``registers`` and ``lms`` made
before now expect ``apb_pslverr = 1``. Every write to one of the three is
followed by reads of the register written and of STEP, DUMP, DELAY, FREEZE
and STATUS, before any other register is written and before a reset could
clear what the write changed. Every write added by ECO 2 carries
0xFFFF_FFFF, so a write that reached the bank or STATUS would show.

.. list-table::
   :header-rows: 1

   * - run
     - what ECO 2 adds
   * - ``test=lms``
     - every register read after the write to GAIN, COUPLING first
   * - ``test=registers``
     - every register read after each of the earlier writes to ID, GAIN and COUPLING, with the same values each time; in traffic, with OVERFLOW set by a stall, every register is read, then ID, GAIN and COUPLING are written in turn, each followed by reads of every register that must match the first ones; a write of 1 then clears STATUS, and STEP is written and read back; once the first window has moved ``c``, GAIN and then COUPLING are written after a GAIN read, each followed by reads of every register with COUPLING first, which returns the ``c`` of the last GAIN read; the run grows from 3,000 to 4,500 cycles
   * - ``test=apb_reset``
     - with OVERFLOW set by a stall and STEP at 7, a write to ID with ``presetn`` falling in its setup phase, answered at the next ``pclk`` edge with ``apb_pslverr = 1`` and no wait state, because ``apb_pready`` falls only at the second edge after ``presetn``; a write to ID set up while ``presetn`` is low (four wait states); writes to ID, GAIN and COUPLING from the first cycle after two releases, at the ``pclk`` phases that give the first of them one and two wait states; after each reset, every register reads its reset value
   * - ``test=saturation``
     - ID, GAIN and COUPLING each written on the ``pclk`` edge where a clip sets SATURATED and again four edges later, with STATUS read two edges before the set (0) and two and six edges after it (2), then the register written, STEP, DUMP, DELAY and FREEZE read; the same on the edge where a sample dropped alone at a full buffer sets OVERFLOW, written once, with STATUS reading 0 before and 1 after; the run grows from 5,200 to 6,100 cycles

The bench does not check ``apb_prdata`` on a write, since a case gives the
write data in that field. The new sections were seen to fail on copies of the
RTL with ID left at 0x5244_0101, with the new error term removed, with one
address left out of its decode, and with a STATUS clear or the coupling
capture that ignores the address. The STATUS clears were caught by the
sections of ``registers`` (OVERFLOW) and ``saturation`` (SATURATED) that set
a bit before the writes.

The compact ASAP7 derivative (level ``dec_asap7_compact``) runs the same
testbench unchanged at the 1.2 GHz block's periods (``clk_adc`` 0.8333 ns,
``pclk`` 5 ns), on cases from a copy of ECO 1's model with ECO 2's patches
applied (``make -f mk/compact.mk src``). That model places its cases against
both release kits' clocks, as ECO 1's does, so the same twelve runs hold the
ECO 2 sections above, placed for those clocks. The sign-off command runs them
on the derivative's RTL, synthesized and final netlists, with coverage and
mutants (run 24).

ECO 2 on the second IHP base (level ``dec_ihp_spares_eco2``) runs the same
testbench at IHP's periods (``clk_adc`` 5.556 ns, ``pclk`` 20 ns), on the
cases of the same patched model, copied by ``make -f mk/ihp_spares.mk src``.
The base (``dec_ihp_spares``) runs ECO 1's cases, as ``dec_ihp_eco1`` does.
The sign-off command runs both on their RTL, synthesized and final netlists,
with coverage and mutants (run 25), and ``make ihp-eco2-checks`` runs the
four-state check on ECO 2's final netlist.

ECO 3 (levels ``dec_asap7_eco3``, ``dec_asap7_1400mhz_eco3``,
``dec_asap7_compact_eco3`` and ``dec_ihp_spares_eco3``) runs each product's
testbench and cases with ``eco/eco3/tb.patch`` and ``eco/eco3/model.patch``
applied (``make -f mk/eco3.mk PRODUCT=... src``). The model loads the writes
of a burst as one bank, with the window counted from the end of the burst's
last access phase, and refuses a case whose boundary falls inside that
window. A ``presetn`` line with address 01 moves the pin a tenth of a
``pclk`` period after a rising edge instead of at the falling edge. The
bench cannot hold a flop inside the design, so a pulse low over two rising
edges in this way stands for a three-edge pulse whose fall the first stage
of the ``pclk`` synchronizer resolves one edge late: that stage sees the
same. Two scenarios are appended to existing runs, since every level already
has twelve, and a failing check stops the simulator, so each needs a run of
its own.

.. list-table::
   :header-rows: 1

   * - run
     - what ECO 3 adds
   * - ``test=align``
     - four back-to-back writes (DELAY 9, STEP 6, FREEZE 0, DUMP 255) whose first access phase ends at least six ``clk_adc`` cycles before a boundary on every kit and whose last is answered after it; DELAY stays at its old value through the window that starts there and the whole bank applies at the next boundary, with reads of the four registers and a GAIN and COUPLING pair after it
   * - ``test=config``
     - three single writes (STEP 14, DELAY 9, DUMP 1023) after a ``presetn`` pulse, so that the bank request toggle ends at 1, a stall that sets OVERFLOW, then the late-resolving pulse; after it STATUS reads 0, the four registers read their reset values, a drop just after the release sets OVERFLOW, the reset bank is active at the next boundary, and a full-scale section sets SATURATED

Both scenarios fail on the RTL of every product before ECO 3, in ``align``
with the first word after the boundary (DELAY 9 active a window early) and in
``config`` with the first word of the window after the reset (the stale bank
active), at ASAP7's, the 1.4 GHz grade's and IHP's clock ratios, and all
twelve runs pass with ECO 3 (run 27).

ECO 4 (levels ``dec_asap7_eco4``, ``dec_asap7_1400mhz_eco4``,
``dec_asap7_compact_eco4`` and ``dec_ihp_spares_eco4``) applies
``eco/eco4/tb.patch`` and ``eco/eco4/model.patch`` on ECO 3's copy (``make
-f mk/eco4.mk PRODUCT=... src``). An ``I`` line in the APB file keeps
``apb_psel`` low over the next ``pclk`` edge, so that a case can hold exactly
one idle cycle between bursts at every clock ratio. The ``align`` run of
every ECO 4 level runs at ``pclk`` 2.4 times the ``clk_adc`` period instead
of the product's own ``pclk``, and the generator computes and checks that
case at this third ratio as well as at both kits'. At 2.4 the acknowledge of
one transfer is still out at the idle edge after the next single write, as
the products' ratios give only with a late synchronizer.

.. list-table::
   :header-rows: 1

   * - run
     - what ECO 4 adds
   * - ``test=align``
     - a write of 0 to FREEZE, one idle cycle, a write of 4 to DELAY, one idle cycle, then 72 back-to-back reads of STATUS, STEP, DUMP and DELAY over two boundaries; the generator places the DELAY write so that the FREEZE transfer is still out at the second idle edge at ratio 2.4, and DELAY 4 applies from the first boundary after its window. ECO 3's four-write burst gains four reads of DELAY after its first write so that it still spans a boundary at the new ratio

The run fails on ECO 3's RTL of every product, where DELAY 9 stays active
past the boundary at cycle 9122 (``got 00b8, expected 00b9`` at cycle 9164),
and passes on ECO 4's. At ratios 6 and 3.6 the same case passes on both, so only the 2.4
run catches the fault.

A write set up as ``presetn`` falls, with both the ``pclk`` reset
synchronizer and the bank request's synchronizer one edge late, cannot be
made at the ports, since no port timing delays the request against the
``clk_adc`` side's release. ``eco/eco4/late_presetn_tb.sv`` is a directed
bench of its own that instantiates ``raisin_dec`` and holds chosen first
stages at their old value (``force`` and ``release``). It has three sweeps.

- One pulse. After STEP 14, DUMP 255 and DELAY 9 in two transfers, the setup
  phase of a write of 1023 to DUMP ends at ``pclk`` edge E1; ``presetn``
  falls 20 ps before E1 and rises 20, 40 or 80 ps after E3. The ``pclk``
  reset synchronizer takes the fall late, and the request synchronizer the
  write's toggle. 40 ``clk_adc`` phases per period at both kits' clocks
  (240 points).
- Two pulses close together (the ECO 4 review's finding F1). A first pulse
  rises 0.577 ``Tpclk`` before a ``pclk`` edge whose synchronizer takes the
  release late, a write of 2781 to DUMP is set up while the domain is still
  in reset, and a minimum second pulse falls 2.0 to 4.0 ``Tpclk`` after the
  first rise (33 gaps); the ``pclk`` synchronizer takes that fall late and
  the ``clk_adc`` side's synchronizer of the ``pclk`` reset its fall. 20
  phases at ratios 2, 2.5 and 3 and at both kits' clocks (3,300 points).
- A staged bank and the burst after it. A write of 12 to STEP, one idle
  cycle, a single write of 6 to DELAY that ends while the STEP transfer is
  out, so that it is staged, then at once a burst of a write of 383 to DUMP
  and eight reads of DUMP. The request and acknowledge synchronizers of the
  STEP transfer are held one edge late, and in a second pass two, so that
  the staged start comes after DUMP 383 has landed. The staged load must
  hold DELAY 6 with the old DUMP, and DUMP 383 must load by its own
  transfer. 40 phases at ratios 2, 2.5 and 3 and at both kits' clocks, each
  at both latenesses (400 points).

At every point of the first two sweeps the bench checks that the case's
synchronizer states happened, that the loaded bank holds the reset values at
every ``clk_adc`` edge up to the next boundary and the active bank after it,
and, in the second sweep, that a later write loads. In the third it checks
each load and the active bank after both boundaries. ``make -f mk/eco4_tests.mk
PRODUCT=... late-presetn`` runs it on a product's ECO 4 sources, where every
point of both sweeps must pass, and ``late-presetn-eco3`` on its ECO 3
sources, where the first sweep must fail with the stale bank (STEP 14, DUMP
1023, DELAY 9) loaded, and ``late-presetn-mutant`` on a copy of the ECO 4
sources with ``tests/cases/eco4_stage_mutant.patch`` applied, where the
third sweep must fail with DUMP 383 in the staged load. On ECO 3 it fails
at the 233 points of the first sweep where no ``clk_adc`` edge falls between
E3 and the rise and at all 400 of the third, which ECO 3 cannot stage, on
every product. The patch as first reviewed failed 248 points of the second
sweep with DUMP 2781 loaded, and the mended one passes all 3,940 points.

The mutant inverts the staged bank's load enable, so that the staged
registers follow the ``pclk`` bank on every edge but the staging edge. It
is the one control mutant that survives the testbench on the ECO 4 levels
(18 of 20 caught, the other survivor being the one that the LMS proof
covers): with on-time synchronizers the staged start always comes before a
later write can land, so no run of the testbench can tell the two apart.
The bench catches it at the 160 points with both synchronizers two edges
late at ratios 2 to 3 and at IHP's clocks, which is beyond one edge of
lateness, and at none with one edge or at ASAP7's ratio of 6. ``cfg_reset``
is never made late in the sweeps, and a staged bank that a later burst
replaces is covered by the review's runs, not by a project test.

Case files
----------

A case ``NAME`` has four files, all generated by ``model/gen_cases.py``. Numbers
are hexadecimal unless marked decimal. Lines starting with ``#`` are comments.
Cycle ``c`` (decimal) is the ``c``-th rising edge of ``clk_adc`` since the start
of the run, counting from 0.

``NAME.stim``, one line per cycle ``c``, in order::

    rst_adc_n mod_valid mod_coarse mod_fine ddc_ready dither

The first five fields are driven before edge ``c`` (at the falling edge after
edge ``c - 1``). ``dither`` is the value ``mod_dither`` must show after edge
``c``. The run ends when the file ends.

``NAME.out``, one line per expected output transfer, in order::

    c data

``c`` (decimal) is the edge at which ``ddc_valid`` and ``ddc_ready`` are both
high, and ``data`` is ``ddc_data`` at that edge. Every transfer must match the
next line, cycle and data, and every line must be used by the end of the run.

``NAME.apb``, one line per event::

    c op addr data err wait

- ``L`` and ``H`` drive ``presetn`` low or high at the first falling edge of
  ``pclk`` after edge ``c``. They are taken by their cycle alone.
- ``I`` (from ECO 4) keeps ``apb_psel`` low over the first rising edge of
  ``pclk`` after edge ``c`` at which the previous access has ended, and is
  taken in order with the accesses.
- ``W`` (write), ``R`` (read, ``data`` is the expected value), ``G`` (GAIN read)
  and ``C`` (COUPLING read) are accesses, taken in order. Each starts its setup
  phase right after the first rising edge of ``pclk`` that comes after edge
  ``c`` and after the previous access has ended. ``err`` is the expected
  ``apb_pslverr``. ``wait`` is the expected number of access-phase cycles with
  ``apb_pready`` low (decimal), or ``-`` where it is not checked.
- A ``G`` read is right if its value is a ``g`` that the coefficient file shows
  in force at some edge from ``c_read - 64 - 8 * pclk_ns / period_ns`` to
  ``c_read``, where ``c_read`` is the edge before the read completes. The next
  ``C`` read must return the ``c`` of that same coefficient line.

``NAME.coef``, one line per change of the lanes' coefficient copies::

    c g coupling

After edge ``c`` (decimal) the copies hold ``g`` (18 bits) and ``coupling``
(16 bits, two's complement). The first line gives the reset values.

The bench takes ``+test=NAME``, ``+period_ns`` (``clk_adc``) and ``+pclk_ns``.
The first rising edge of ``pclk`` lies at 0.37 of its period after the first
edge of ``clk_adc``.

Checks outside the bench
------------------------

The model's own tests (``pytest model``) check the filter responses, the
convergence of gain and coupling from a known mismatch, and that the case files
on disk are the ones the generator writes. ECO 2's copy adds
``tests/test_readonly.py``, which checks the error of a write at every address,
that the read-only writes load no bank, that every write to ID, GAIN or
COUPLING in the cases is read back as described above on every kit and with
``pclk`` moved a little either way, and that each new section lands where the
table above says.

On the final layouts, ``make checks`` adds what the sign-off command leaves
to the project. A scan shift simulation pushes a pattern through all nine
chains of the final netlist, and a four-state run of the synthesized netlist
from an all-X start checks that no control output is unknown after reset.
The clock report gives insertion, skew, clock wire and clock power at each
corner, and the share of ``clk_adc`` registers behind a clock gate with each
gate's enable duty on the sustained workload. The layout report gives the
outline, utilization and Vt mix, and the region table each region's
utilization (at most 75%). The hand-off views are read
back against flat timing and the GDS, and the sustained workload's activity
is read into the power report. Each of these checks was seen to fail once
on a bad input: a broken scan chain, a netlist with an unknown control
output, a die of 4.5:1, a moved pin or a removed or eased Liberty arc, and a
missing, empty or short activity file. The clock report stops on an activity
file whose scope does not match, or that lacks a gate's enable or leaves it
unknown for part of the window.

Two checks stand beside the sign-off command's own. The mutation check
leaves one survivor: in ``dec_lms.sv`` the ``pending`` flag is set on every
cycle without a strobe instead of on a strobe. ``make -f mk/formal.mk
mutant-proof`` proves that this mutant differs from the RTL at no output of
``dec_lms``. The proof is a miter of both copies, closed by k-induction, and
it assumes what two smaller proofs show of the units around it. The register
bank never hands over a DUMP below 255, and the crossing changes the loaded
bank only on a cycle with its strobe high and never holds the strobe high on
four ``clk_adc`` edges in a row. The crossing proof takes ``pclk`` edges to
be at least two ``clk_adc`` edges apart (the kits run at ratios of 3.6 and
6) and ``presetn`` to be held for three ``pclk`` edges, as the specification
asks. ``mutant-proof-bad`` runs three variants that must each fail with a
trace from reset (a DUMP floor one above the register bank's, a crossing fed
an unclamped DUMP, and windows of two clocks), and CI runs both targets.

IHP's antenna deck as shipped counts a source or drain anywhere on a gate's
net as protection for every metal. ``make -f mk/drc.mk antenna-strict``
runs a copy that judges each layer on the net as it stands when that layer
is etched, so a drain that only a higher metal joins protects nothing below
it. ``antenna-strict-bad`` builds a small layout with such a gate (a 400 um
Metal2 line whose drain joins through Metal3), which the copy must flag and
the kit's deck passes.
