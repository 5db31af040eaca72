Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers
who had no part in it and got only the requirements and the plan. Each finding
below is a case that fails on the plan as it stood, worked through step by
step. The fix is now part of :doc:`specification` and :doc:`interface`, and the
last column names the run or check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 10-clock ``rst_adc_n`` pulse in traffic. The half-band histories are
       clock-gated and shift only on an input, so the synchronous clear never
       sees an edge and about 25 outputs differ from a zero history.
     - high
     - Every clock gate whose registers are reset is open while its domain is
       in reset, and a reset is held for at least three edges.
     - bench run ``adc_reset``; gate-level runs from random starts
   * - R2
     - The register bus, handshakes, correlators and LMS (17% of the cells)
       west of pins that start at 10% of the length give 99% local
       utilization on ASAP7.
     - high
     - Each unit's share of the length comes from its synthesized area, the
       correlators sit in the lane band, and no region is planned above 65%.
     - placement run records; floorplan check in CI
   * - R3
     - ``presetn`` rises just before a ``pclk`` edge. An access whose setup
       phase passed while the slave was still in reset never gets
       ``apb_pready``, or reads 0.
     - high
     - The slave answers on the first cycle with ``apb_psel`` high and no
       response pending, whatever ``apb_penable`` is.
     - bench run ``apb_reset``
   * - R4
     - ``presetn`` falls just after an access phase starts, and ``apb_pready``
       is still 1 from its flop, so the master retires a write that the
       reset discards. ``ddc_valid`` and ``mod_dither`` behave the same way.
     - high
     - The three outputs are ANDed with their domain's registered reset flag.
       See also S3, which moved that flag onto clock edges.
     - bench runs ``adc_reset`` and ``apb_reset``, which check the port
       before the next edge
   * - R5
     - Two writes leave the request toggle at 0, then ``rst_adc_n`` alone
       resets the adc copy to its defaults and sees no toggle, so DELAY reads
       back 7 while 0 is used.
     - high
     - The adc-side copy and the receiving side of the handshake are reset
       only by ``presetn``, so a ``clk_adc`` reset keeps the configuration.
     - bench run ``adc_reset`` after an even number of writes
   * - R6
     - A DELAY write lands on the second or third ``clk_adc`` edge after its
       ``pclk`` edge, depending on phase, and two samples lose 16 LSB each,
       so the output can't be predicted.
     - medium
     - A loaded bank becomes active at the next dump boundary, with a stated
       window before the boundary that writes must avoid.
     - bench run ``config``
   * - R7
     - A write-1 clear of OVERFLOW kept in ``clk_adc`` crosses there and back,
       so the next read returns 1, and a drop during the crossing is lost.
     - medium
     - The sticky bit lives in ``pclk``, set by a held request and cleared
       locally. A set wins over a clear in the same cycle.
     - bench run ``backpressure``
   * - R8
     - With DUMP at 256 on ASAP7 the mirror changes every 213 ns, so about 9%
       of back-to-back GAIN and COUPLING reads mix two updates.
     - low
     - A GAIN read copies the coupling mirror into a holding register that
       the COUPLING address returns.
     - bench run ``lms``
   * - R9
     - A zero-wait APB read needs the address decoded ahead of the read-data
       register, which the rule "every port straight to a flip-flop" forbade.
     - low
     - An input may pass its own interface's decode before its first
       register. Outputs come from registers, and no path runs from port to
       port.
     - sign-off timing against the port budgets; early check in CI
   * - R10
     - 1,000 outputs exactly four clocks apart read 4.004 or 3.996 depending
       on what is counted, and a run that drops an output can read 4.000.
     - low
     - The figure is the clock count from the first to the last output
       divided by the outputs less one.
     - bench run ``workload`` and the sign-off goal on its figure
   * - R11
     - At 1 to 2 W/mm2, a block at its own 2% limit, in series with the chip
       grid, puts the rails above 2%.
     - low
     - None in the limits, because the block is flat and the requirement is
       the block's own. :doc:`integration` says that the chip grid's drop
       comes on top.
     - sign-off static IR check, with the drop in the run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - DUMP 65,535 and STEP 19 give a loop gain of 2^-10. The arithmetic
       shift rounds every update down by half an LSB on average, so the loop
       rests where the mean term is half an LSB, a gain error of about 0.8%
       instead of the 0.07% that noise alone would leave. Bit-exact tests
       can't see it because the model used the same formula.
     - high
     - The LMS unit keeps both coefficients with 31 extra fraction bits, so
       no shifted-out bit is lost. The lanes get the top bits.
     - model test on the settled gain error; bench run ``lms``
   * - S2
     - ``presetn`` alone falls just before a ``clk_adc`` edge in traffic. With
       an asynchronously asserted synchronizer, the adc-side configuration
       bank sees a data change with no setup time, so DELAY can come out as a
       mix of old and reset bits while the datapath keeps running.
     - high
     - Every reset synchronizer is two plain flip-flops, so assertion and
       release both happen on clock edges. The adc-side bank is reset by
       ``presetn`` through such a synchronizer in ``clk_adc``, and its reset
       values become active at the next dump boundary.
     - bench run ``apb_reset``; sign-off crossing check
   * - S3
     - ``rst_adc_n`` alone falls at a time that moves the gated ``ddc_valid``
       inside the down-converter's setup window. The receiver is not in
       reset and can move a pointer without its data. A ``set_max_delay``
       bounds the delay but not its phase.
     - high
     - The port gates use the registered reset flag of their own clock, so
       ``ddc_valid``, ``mod_dither`` and ``apb_pready`` change only after an
       edge of that clock, and the gates are timed as ordinary paths.
     - bench runs ``adc_reset`` and ``apb_reset``; sign-off timing
   * - S4
     - Software holds ``rst_adc_n`` low, writes DELAY, and releases the reset.
       If the bank waits for a dump boundary, the first window of up to
       65,536 clocks uses the old DELAY and the first LMS step learns from
       wrong dither.
     - medium
     - While the ``clk_adc`` domain is in reset the active bank follows the
       loaded bank on every clock, so the first window uses the new settings.
     - bench run ``adc_reset`` with a write during the reset

Found during verification
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The coupling correlator multiplies ``fine_prev`` into ``y``. With a
       slow in-band tone and little front-end noise, the residue follows the
       signal, so the correlation is not zero at the right coefficient. In the
       model the coupling settled at 0.49 against a true 0.03.
     - medium
     - None in this design, which keeps the planned correlator. The
       integration notes tell software to calibrate on a busy input, or to
       set FREEZE while the input is a slow tone. The model's convergence
       cases use low-level white noise.
     - model test ``test_lms``; bench runs ``lms``, ``config`` and ``align``
   * - V2
     - Every case held ``presetn`` low for four ``clk_adc`` cycles at power-up,
       a single ``pclk`` edge, so the handshake registers could start unknown.
       Gate-level runs from some random starts then failed by one or two LSB.
     - medium
     - The cases hold ``presetn`` low for at least three ``pclk`` edges on
       both kits, and a model test checks it.
     - gate-level runs from random starts (sign-off ``gatesim``)

Found on the first layouts
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The floorplan made the core 5:1 and added a 2.16 um margin around
       it, so the ASAP7 die was 177.8 x 39.4 um (4.51:1) and the IHP die
       2,237 x 461 um (4.85:1), while the outline that the chip places is
       the die.
     - medium
     - The die is 5:1 within 2%, with the core at 58% inside a margin that
       holds only the pins (1.08 um and 3.78 um).
     - the locked goals ``die_area_um2`` and ``die_aspect``, and the
       floorplan check in CI, seen failing on a 4.5:1 die
   * - L2
     - Regions sized for 65% at synthesis left the east 5% of the core
       empty, while the port-register region ended at 81% once the clock
       tree and hold buffers were in.
     - medium
     - Each region is sized from its area at the end of the last full run,
       the regions fill the core but for narrow channels, and half-band 2
       wraps under the output block to the east edge.
     - the region table of each final layout (``make final`` fails above
       75%), run 08
   * - L3
     - Each clock tree was one call of the tree builder from the pin. On IHP
       ``clk_adc`` had 1.35 ns of insertion, 237 ps of skew and 171 mm of
       clock wire from one root.
     - low
     - A spine from the pin along the centre line, a tap in every region, a
       tree for each region from its tap, and a balance of the taps. The
       tree builder first put its buffers in the channels only, which made
       IHP worse (570 ps, 255 mm) until the regions were lifted while it
       works.
     - insertion, skew, clock wire and clock power before and after, run 08

Review of the outline and clock change
--------------------------------------

The change that followed L1 to L3 (the 5:1 die, the regions sized from
their routed content, and the designed ``clk_adc`` structure) was reviewed by
one reviewer who had no part in it and got only the requirements,
:doc:`specification`, :doc:`implementation` and the change itself (the
difference of those documents and of the floorplan and clock scripts and
settings). The review came after runs 08 and 09 had laid the change out, so
each finding was checked against the release layouts. C2 was found while
checking C1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``CLOCK_LAYERS`` (ASAP7 M5 to M7, IHP Metal4 and Metal5) is read by
       no script of the change, so the router may put the spine on any
       signal layer.
     - none
     - Not a fault. ``flow/load.tcl``, which the change did not touch, gives
       the router that range for clock nets, and the routed spine lies on
       those layers but for its pin connections.
     - the spine's wire by layer in the final DEF, run 11
   * - C2
     - On ASAP7 the spine's rule asked for twice the width, which the width
       tables of M4 to M7 do not hold (0.032 um on M7 is followed by 0.16 um).
       The router drew every segment of both spine nets at the default width
       and spacing (``TAPER`` in the DEF), so the spine had no rule at all.
     - low
     - The ASAP7 spine doubles only the spacing. 236.9 of the 237.3 um of
       spine wire now keep the rule, against none of 238.6 um before; the
       rest are pin connections.
     - run 11
   * - C3
     - The tap balance adds the whole number of delay buffers nearest a
       region's lag, so a region 14.9 ps early gets none while one 15 ps
       early ends 15 ps late. With the front region early and most of the
       rest late, its port registers could stand 32 ps from the mean at SS,
       derate included, against the 41.7 ps allowed, while the notes gave
       no port-register figure.
     - medium
     - The notes state the rounding, and give the port registers' distance
       from the mean arrival at each corner, as sign-off measures it
       (at most 17.2 ps on ASAP7 and 111.9 ps on IHP in run 11).
     - sign-off ``clocks``, every corner, run 11
   * - C4
     - The notes said the spine runs along the centre line and its longest
       branch is half the strip. Nothing holds it to the centre line, and the
       taps stand at the centres of their regions, so the branch to the
       output tap is 109 um on ASAP7 (half the die is 90.6 um) and 1,374 um
       on IHP (1,124 um).
     - low
     - The notes describe the spine as routed: from the drivers to each tap
       by the router, within the clock layers.
     - none needed, the balance absorbs the length
   * - C5
     - The notes said that the filters grew by 2 to 4% and that the regions
       end between 58% and 67%. On IHP the filters grew by 7 to 9%, and
       the regions ended at 57.8% (ASAP7 ``front``) to 67.3% (IHP
       ``correlators``).
     - low
     - The notes give the growth and the range as the tables show them. The
       growth factors were not refreshed from the last run, which is listed
       as open.
     - the region tables, run 11
   * - C6
     - Without the tree hook, ``flow/cts.tcl`` called the tree builder
       without ``CTS_BUFFERS``, so it would pick SLVT buffers again.
     - low
     - The fallback passes ``CTS_BUFFERS`` when the kit sets it.
     - none, the flow runs with the hook
   * - C7
     - The tap split makes one level of at most 8 buffers. A tap with more
       than 64 loads would get 9 or more, over the fanout limit, with no
       check.
     - low
     - The flow stops on such a tap. The split taps (IHP ``front`` and
       ``output``) have 19 and 16 loads.
     - run 11

Review of the clock network change (release 1.2)
------------------------------------------------

Release 1.2 changed the ``clk_adc`` structure to cut insertion, skew and
clock power (:doc:`implementation`, Clocks and margins). Before its first
layout the change was reviewed by one reviewer who had no part in it and got
only the requirements, :doc:`specification`, :doc:`implementation` and the
change itself (the difference of the notes, the clock scripts, the tree
builder's call and the kits' settings). The trials of run 13 then found
faults that the review had not, and they are listed after the review's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The balance measured each root with its tap and delay cells at the
       slowest cell and added a delay cell only while the root lagged by more
       than half a step (12.5 ps on ASAP7, 150 ps on IHP), and the pick could
       then only make it earlier. A root less than half a step early kept its
       lag, and an IHP gate root has no tap to make it up.
     - high
     - A delay cell goes in while a root is early, with every cell at its
       slowest, by more than half of ``CLOCK_BALANCE_TOLERANCE``. The flow
       stops where the roots end further apart than the tolerance.
     - run 13, balance lines of the tree stage
   * - D2
     - The IHP placement bars ``sg13g2_dl*``, which takes in the delay gates
       of the delay list, so the balance would be refused or would place
       cells that the kit's settings exclude.
     - medium
     - The pattern is there for the latches. The balance lifts the bar for
       its own lists while it works and sets it again afterwards, with the
       reason in the script.
     - run 13
   * - D3
     - Equal mean arrivals do not bound the spread: two roots that each span
       15 ps, one mostly early and one mostly late, span 24 ps together.
     - medium
     - Each root is judged by the middle of its registers' arrivals, so that
       equal middles leave the whole spread at that of the widest root.
     - clock report, run 13
   * - D4
     - A gate that leaves its region no longer shares the tap with the
       region's other registers, so 5% derate falls on more of the path
       between them: about 6 to 10 ps of setup on ASAP7.
     - medium
     - No change to the structure. The roots on one side share spine nets
       nearest first, so a region's tap and its gates mostly share a driver,
       and setup and hold are measured on each layout.
     - setup and hold in run 13 and the release run
   * - D5
     - The notes' ASAP7 clock power of about 2.0 mW was not derived: the
       leaves' cells and wire would have to fall by three quarters, and the
       leaf count of 175 is the lower bound.
     - medium
     - The notes derive the figure from run 12's power by instance, which
       puts it near 2.3 mW (written during run 13).
     - clock report, run 13
   * - D6
     - The tap and delay lists began with SLVT cells, which leakage recovery
       never touches.
     - low
     - The lists hold LVT and RVT cells only.
     - leakage and Vt mix, run 13
   * - D7
     - A lighter tap also eases its spine net and moves the other roots on
       it, and legalization moves the new cells again, while nothing checked
       the roots afterwards.
     - low
     - The balance repeats its passes until no delay chain changes, picks the
       cells again after legalization, and stops the flow where the roots
       end further apart than the tolerance.
     - run 13
   * - D8
     - The pick looked only at arrival, so a weak tap could drive its whole
       first level with a slow edge.
     - low
     - A tap cell whose output slew exceeds ``CLOCK_ROOT_MAX_SLEW`` is passed
       over.
     - run 13
   * - D9
     - Without the tree hook the flow calls the tree builder without a skew
       bound, which the notes' skew derivation takes for granted.
     - low
     - The notes say so. The flow runs with the hook.
     - none
   * - D10
     - Found in run 13. With the port driving three or more spine drivers, the
       tree builder built a tree on the port's own net, which put a buffer of
       120 to 170 ps ahead of every IHP root.
     - high
     - The tree builder leaves the port's net and the spine nets alone.
     - run 13, clock report
   * - D11
     - Found in run 13. Every root on a spine net loads it, so a cell picked
       for one root moves the others. With every tap at its fastest cell
       first, the aim came out 50 ps later than the roots ended, the latest
       root got a delay cell, and the passes swung between two aims.
     - high
     - The latest root at its earliest sets the aim and gets no delay cells,
       the aim is measured again at each pass, each new cell is legalized at
       once, and a chain that has grown and shrunk again keeps its length.
     - run 13, balance lines of the tree stage
   * - D12
     - Found in run 13. Nine spine drivers (nets of four loads) loaded the
       port's driver, and the spine outputs switched at 85 ps against 42 ps
       with two.
     - medium
     - Spine nets take up to 16 roots on ASAP7 and 8 on IHP.
     - run 13
   * - D13
     - Found in run 13. A tree skew bound of 15 ps made the ASAP7 builder pad
       its trees with 132 buffers, 84 of them driving one or two loads, for
       0.56 mW and 12 ps of insertion.
     - medium
     - The ASAP7 trees are held to 30 ps. The balance sets the skew between
       roots, and at the tree stage of run 13 no root spread by more than
       12 ps.
     - run 13, clock report

ECO 1 review
------------

The plan of ECO 1 (see :doc:`implementation`, ECO 1) was given, with the
requirements, the specification and the interface and nothing else, to a
reviewer who had no part in it, before the first patch was applied.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A new register whose reference leaf is full joins "the nearest leaf of
       the same clock root", which can be a leaf behind a clock gate with
       another enable. A clip while that gate is closed raises no request,
       and the pending flag can stay set for good.
     - high
     - The clock path of a leaf is traced through buffers and inverters
       only, so a gated leaf never shares the reference's path to the port.
       The leaf that branches off that path lowest down is taken, then the
       nearest.
     - ``equiv`` and ``rtl`` of the ECO levels, which compare every
       register's clock source and edge; the leaf of each new register in
       the layout log
   * - E2
     - ``rst_adc_n`` falls while a clipped sample is in the last delay stage.
       The buffer still takes it before the datapath reset acts, and the
       request toggles, while the specification said such a sample sets
       nothing.
     - medium
     - The specification gives the edges: the datapath is cleared from the
       third edge after ``rst_adc_n`` falls, and a clip that reaches the
       buffer at the second edge or earlier sets the bit.
     - bench run ``saturation_reset``
   * - E3
     - A clip reaching the buffer at the first to third edge after
       ``presetn`` rises had no stated outcome.
     - medium
     - Clips at the first and second edge are lost, and from the third the
       bit is set again.
     - ``saturation_reset`` (a clip at the second edge reads 0, at the third
       reads 2)
   * - E4
     - With only a bound for the set, a clear-wins design that sets one
       ``pclk`` edge early reads the same as a correct one in a sweep of
       clears.
     - medium
     - The specification gives the exact set edge in the RTL, the same as
       OVERFLOW's. The bench reads STATUS on every ``pclk`` edge around the
       set, which fixes that edge, and then sweeps write-1 clears across it.
     - ``saturation``; a scratch clear-wins design failed it
   * - E5
     - A request register on the wrong reset passes reset tests in which the
       toggles stand at 0.
     - medium
     - Reset runs with the handshake toggles at 1 and with a request in
       flight.
     - ``saturation_reset``; a scratch design with the handshake on
       ``rst_adc_n`` failed it
   * - E6
     - Comparator mutants at the four clip boundaries survive the listed
       tests.
     - medium
     - The bench has outputs of exactly 32767 and -32768, which read 0, and
       clipped ones, which read 2.
     - ``saturation``; scratch designs counting either exact value as a clip
       failed it
   * - E7
     - Refilled fillers and rerouted leaf nets are not under ``except``, and
       the plan's text named two different lists.
     - low
     - The frozen check ignores filler cells (a release layout compared with
       its routed database before fill shows no change). Rerouted leaf nets
       count in ``nets_rerouted``. ``except`` holds the new registers (clock
       tree sinks) and the swept gates (removed cells), and nothing else.
     - ``frozen`` of the ECO levels
   * - E8
     - No step repairs setup or hold, yet the targets count repair buffers
       and ask for hold met.
     - medium
     - The script repairs design rules on the nets that it touched, then
       runs one round of setup and hold repair with the release's margins,
       with every release cell and untouched net held.
     - ``slack`` at every corner in both modes
   * - E9
     - ASAP7 scan flops invert, so the chains' polarity changes, and IHP
       scan flops have a reset pin.
     - low
     - The final stage traces the chains from the layout again, and the
       shift simulation reads that record. A new flop's reset pin takes the
       tie net of its reference.
     - scan shift simulation on the ECO layouts
   * - E10
     - A buffer on the layout side stops a cone gate from being found, and
       whole cones are copied.
     - low
     - Buffers are passed on both sides when inputs are compared, and gates
       are also matched by function over the same registers and ports.
     - the patch's own counts, and ``cells_added`` of ``frozen``

1.4 GHz grade review
--------------------

The plan of the 1.4 GHz grade (see :doc:`implementation`, 1.4 GHz speed grade)
was given, with the requirements, the specification, the interface and the
grade's limits and nothing else, to a reviewer who had no part in it, after
the trial of run 17 had reached global routing and before the grade's first
routed layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The setup budget leaves 519.2 ps after the launch register, but the
       gap table's accumulator path (637.9 ps of cells with the launch's
       105 ps taken off, plus 4.3 ps of wire) would then miss by 18 ps, not
       110 ps. The two tables did not add up, and the LVT clock-to-output
       was given as 90 ps where the Liberty gives 78 ps at 3 fF.
     - medium
     - The gap table's columns start after the launch register's output, so
       its cells are the logic alone (608 to 654 ps on the arithmetic
       classes, 90 to 135 ps over the budget). The plan now says so, sizes
       the flavour change from that overrun, and gives 78 ps for LVT.
     - ``scripts/path_classes.tcl`` on release 1.3 and on the grade's
       layouts (runs 17 and 18)
   * - G2
     - The port budget gives a ``ddc_`` output 367.8 ps inside, and the
       worst path has 164 ps of cells and wire, yet the gap table shows
       +35.7 ps, not about +200 ps.
     - medium
     - The plan states the reference of the port budgets (the register
       nearest the mean arrival, 143.4 ps at the slow corner) and works the
       ``ddc_data`` path through: launch clock 173.4 ps, clock-to-output
       138.0 ps, inverter and port buffer 163.8 ps, against 511.2 ps.
     - sign-off's port budgets at every corner (``slack``) on the grade
   * - G3
     - The dither output's worst path runs from the reset flag through four
       reset-tree buffers and carries the most wire of any class, which the
       plan's "not one of distance" left out.
     - low
     - The plan names the exception. The trial's repairs split the flag's
       fanout, and the path took 169 ps in four stages (+144 ps at global
       routing).
     - the path class table of each grade layout
   * - G4
     - The plan had no IR-drop figure: at a clock 1.17 times faster the
       grade fails 2% if the 1.2 GHz grade dropped more than 1.71%, and
       leakage before recovery is about three times release 1.3's.
     - medium
     - The plan gives release 1.3's drop (0.66% on VDD, 0.73% on VSS), the
       expected 0.9%, and shows that leakage is under 1.5% of the power.
     - sign-off's ``ir`` on the grade's sustained workload at 714.2 ps
   * - G5
     - Pins copied from the 1.2 GHz grade's final DEF make the grade's
       floorplan wait for that grade's routed layout, which CI does not
       build.
     - medium
     - The floorplan copies the die, the regions and the pins from the
       1.2 GHz grade's floorplan DEF, where the pins are placed and never
       move afterwards. The final LEFs are compared pin by pin.
     - CI's floorplan check of the grade; ``scripts/lef_compare.py`` on the
       final LEFs
   * - G6
     - The specification gave only the 1.2 GHz clock, 300 MS/s and a clock
       ratio of 6.
     - low
     - The specification's clock table, output rate and handshake ratio
       now give the grade (0.7142 ns, 350 MS/s, 7).
     - the bench's workload run at 0.7142 ns (``FIGURE clocks_per_sample``)

The reviewer could not check two cases from the documents it had. DELAY and
the round trip are counted in ``clk_adc`` cycles, so a front end whose round
trip is fixed in time needs 17% more cycles at 1.4 GHz, and a round trip over
10.7 ns no longer fits the range of 0 to 15. The integration notes say so.
The crossing bound follows the period, since the constraints take it as the
smaller of the two clocks' periods.

Spare cells and ECO 2 review
----------------------------

The plan of the spare cells and of ECO 2 (see :doc:`implementation`, Spare
cells and ECO 2) was given, with the requirements, the specification and the
interface and nothing else, to a reviewer who had no part in it, after the
trial of run 19 and before the base with spares was laid out for the release.
The reviewer checked the cluster's size and area, the shares by region, the
wire cost and ECO 2's logic (correct in all 49,152 cases of address, read or
write, accept, reset and held value, given true-polarity D nets) before
reporting the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Every ASAP7 scan flop gives out QN only. If the three registers' D
       nets held the complement of the next state, the plan's gates would
       leave ID at 0x5244_0101 and take the error from a write outside the
       map.
     - high
     - None to the gates: the flops store D and the port's inverter follows
       QN, so each D net is the next state in true polarity. The plan now
       says so, and that ``eco2.tcl`` stops if a named base net is missing.
     - sign-off's ``equiv`` and ``rtl`` on ``dec_asap7_1400mhz_eco2``; the
       patched bench on the ECO's final netlist (``gatesim``)
   * - M2
     - Whole nets are routed again and the ECO stops on a touched net with
       wire on M5. Address bit 4 already had some, and a spare flop's clock
       leaf runs on M5 to M7, so such a change is impossible under the
       rule.
     - high
     - ``eco2.tcl`` checks every touched base net, not one. ECO 2 takes bit
       4 from the decode's own inverted net, on M1 to M4. The plan states
       that a change which must load a net with wire from M5 up either finds
       an equal net lower down or takes those masks too, and that a spare
       flop's change redraws M5 to M7.
     - ``eco2.tcl``'s layer check (all 11 touched base nets on M1 to M4,
       run 19); ``frozen`` layers M5 to M9
   * - M3
     - The reach arithmetic gives 25 um, not 23, ignores the 5% derate and
       detours, and leaves the distance measure undefined; a register 20 um
       from a centre plus the cluster's half-length had 1.6 ps to spare.
     - medium
     - Manhattan distance, the derate on the added delay and a route of 1.2
       times the Manhattan distance: 16.5 um from a register to a cluster's
       centre (``SPARE_DISTANCE``).
     - the layout check and ``scripts/spare_report.tcl`` on the placed and
       final layouts
   * - M4
     - Shares by register count on each region's largest box do not bound
       the distance: a 48 x 2.7 um front box with one cluster leaves its end
       registers 24 um from it, and registers outside any region get none.
     - medium
     - The distance is measured where it is decided, on the placed layout,
       for every register in a region or not, against every cluster, and the
       check fails above 16.5 um.
     - the layout check in CI; ``spare-report`` in the own checks
   * - M5
     - The 2.2% share is inconsistent with a 1.7-point rise of the
       floorplan's utilization, and the 3% limit names no denominator or
       stage.
     - medium
     - The denominator is every standard cell with scan flops and taps, fill
       left out, at the floorplan and again at the final stage. Counted the
       same way, release 1.4 started at 58.9%, not the 58.6% that the
       floorplan log gives before taps, so the rise is 1.4 points.
     - the layout check's spare share at the floorplan and placement;
       ``spare-report`` at the final stage
   * - M6
     - Counting spares in the Vt mix lets SLVT reach 33.1% of the working
       cells.
     - medium
     - The budget is the product's, so the mix stays counted over all cells,
       and is also given over the working cells alone; both are far from
       the limits.
     - the layout report and the release notes
   * - M7
     - A layer compare of the top cell misses a moved, flipped or swapped
       cell, or a changed cell layout.
     - medium
     - None needed: ``mask_compare.py`` compares every layer and datatype
       through the whole hierarchy, each shape as placed, so such a change
       shows on the device layers. The plan now says so.
     - ``mask-check`` (device layers unchanged, run 19) and
       ``mask-check-bad``
   * - M8
     - A ``pclk`` spare flop spliced into the nearest chain can land on a
       ``clk_adc`` chain, with no lockup latch.
     - medium
     - A spare flop joins the nearest chain of its own clock.
     - the scan check, which fails a chain with flops of another clock
   * - M9
     - ``spare_report.tcl`` only reports, so it cannot fail.
     - low
     - It fails on a spare in use with an input still tied, a free spare
       with an input off its tie net, and a register out of reach.
     - ``spare-report`` in the base's and the ECO's own checks
   * - M10
     - ``frozen`` only counts added cells and names no orientation.
     - low
     - None: ``base_layers`` fails on any added cell, and on a cell not in
       its place, orientation included.
     - ``frozen`` on ``dec_asap7_1400mhz_eco2``
   * - M11
     - "Well under 1 ps" for a spare flop on a leaf and "2% more clock pins"
       are unsupported.
     - low
     - The plan gives 45 flops as 0.8% of the registers and about 1.5 ps at
       the leaf (1.5 fF on a ``BUFx6f`` at about 1 ps/fF), which a flop
       change must time. A spare clock gate on the tree was not taken, since
       it would put 45 idle sinks on the tree again.
     - a flop change's own sign-off
   * - M12
     - A flop with a tied clock can trip the unconstrained-endpoint check,
       and the chain check sees 45 scan flops on no chain.
     - low
     - The plan lists how each check treats spares: the flow's constraint
       check passes over their clock pins alone, the scan check requires
       them off the chains.
     - CI's placement of the grade; ``scan-sim``; sign-off's
       ``constrained``
   * - M13
     - The plan does not say whether ECO 1 is in the base or applied to it.
     - low
     - The base is synthesized from ECO 1's patched RTL, so it reads ID
       0x5244_0101, and ECO 2 is made on that layout alone.
     - ``frozen`` against the base's final DEF
   * - M14
     - ``presetn`` has two synchronizers, into ``pclk`` and into
       ``clk_adc``; the plan fixes one.
     - low
     - Both pairs stand fixed in the rows at the ``presetn`` pin.
     - the base's DEF; the clock and timing reports
   * - M15
     - The cost table gives hold at SS only.
     - low
     - It gives hold at SS and FF.
     - sign-off's ``slack``
   * - M16
     - The requirements ask that every cell serve the function, and 720
       spares do not.
     - low
     - The plan and the release notes give the reason: the spares are what
       later changes in metal alone are made from.
     - release notes

Compact derivative review
-------------------------

The plan of the compact derivative (see :doc:`implementation`, Compact
derivative) was given, with the requirements, the specification, the
interface and the derivative's targets and nothing else, to a reviewer who
had no part in it. The floorplan's outline and region boxes had been
computed from the netlist, and no cell had been placed. The reviewer
recomputed the outline, the pins, the regions, the reach and the estimates
from the kit's LEF and Liberty files, and reported the findings below. The
fixes went into the plan and the floorplan before the first placement.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Lane 0's tightest bin in release 1.2 was 84% of what detailed routing
       can fill. Scaled by the lanes' density (76% against 60%) it comes to
       about 109%, with equally full neighbours, so the router may not
       spread the overflow.
     - high
     - The plan states the risk and decides it at global route of the first
       placement, with two more rows for the lanes (116 rows, 5,496 um2,
       4.90:1) as the fallback. The first placement routed globally with no
       overflow and a tightest bin of 88%, so the fallback was not taken.
     - run 22, global route of the first placement
   * - A2
     - A spare adds two nets, from the path to the spare and back, and the
       reach counts one, so a spare at the reach adds 193 ps, not 111.
     - high
     - None to the reach: the 2.25 d term of release 1.5's derivation is
       already both nets at 1.1 ps a micron each. The plan now says so.
     - the layout check's reach of 21.8 um; ``spare-report``
   * - A3
     - Each copy bit of g and c loads about 24 of its lane's product gates.
       With the copies in the LMS tier, 15 um above the products and up to
       7.75 um across, the plan's wire figures add 35 to 66 ps to a logic
       path, where release 1.3 ended at +14.2 ps.
     - medium
     - Each lane's copies stand in that lane's region (``LANE_REGISTERS``),
       so the long wire is the hop from the LMS state to the copies, between
       registers.
     - the floorplan's region members; path classes of run 22
   * - A4
     - The cross-lane path is 10.5 um longer, which by the plan's own wire
       figures costs about 29 ps, not 10.
     - medium
     - The figure is corrected, and release 1.3's slack for the class at
       833.3 ps (+93.5 ps) is quoted. Lane 0's copy of the previous word's
       last fine code stands in lane 0, so the long wire runs between
       registers.
     - path classes of run 22
   * - A5
     - The region growth counts clock and repair buffers inside the regions,
       while the plan says that they join no region. Closed regions would
       leave them four 1.3 um channels.
     - medium
     - None to the floorplan: the regions are inclusive, so those buffers
       stand in them and count toward the 85%. The plan now says so.
     - the region table at the final stage
   * - A6
     - The plan calls the LMS unit's configuration and readback paths
       crossings. They are ``clk_adc`` paths of one cycle with up to 55 um of
       wire, which an exception written on that reading would hide.
     - low
     - The text is corrected, and no timing exception is written for them.
     - sign-off's ``slack`` and ``crossings``
   * - A7
     - Arithmetic: the 70% core is 5,194 um2, the 16-pitch die 5.4:1, the
       spare share 2.26% of the cells without spares, and VSS's drop scales
       to 0.89%.
     - low
     - The figures are corrected.
     - the floorplan check; sign-off's ``ir``

Second IHP base review
----------------------

The plan of the second IHP base and ECO 2 on it (see :doc:`implementation`,
Second IHP base and ECO 2) was given, with the requirements and the
specification and nothing else, to a reviewer who had no part in it. Trial
layouts of the base had been made to size the spares and the fill (run 25),
and the base that is released was laid out again after the fixes below. The
reviewer truth-tabled ECO 2's gates against the specification, recomputed
the reach and the fill figures from the numbers given, and reported the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The plan adopts a clock structure whose insertion and clock power,
       by its own account, miss release 1.3's 1.214 ns and 8.112 mW at the
       slow corner, and gives no figures for either.
     - high
     - The figures of every structure tried are given (run 25). The
       released base meets the skew and the insertion (mean arrival
       1200.6 ps against 1213.5 ps) and misses clock power by 2.3%, which
       stands in ``signoff/pending``. Splitting the latest gate roots into
       clones of three tree levels each was not tried. The tolerance went
       from 60 to 90 ps, the tightest that the trim reached on every spare
       layout tried.
     - own clock report at slow, typical and fast on the released base
   * - B2
     - The fill lies in the GDS alone, so no timing or clock check sees its
       capacitance, and a uniform 7% scale hides a shift of clock against
       data.
     - high
     - The estimate now scales clock nets alone, data nets alone and both,
       and runs the clock report on the scaled parasitics. The sign-off
       figures still leave the fill out; the plan and the release notes say
       so.
     - run 25's estimate on the base that is released
   * - B3
     - ECO 2 needs its base nets on Metal3 or below, and nothing keeps them
       there when the base is laid out again. The XOR's inputs were not
       named.
     - medium
     - Every net is named in the plan and in ``gates_ihp.tcl`` (by cell
       pin where a buffer may be renamed), and ``eco2.tcl`` stops on a
       touched net above Metal3 or over the fanout limit. The base was not changed to route them
       first: ECO 2 is made on the final base, which the check covers.
     - ``eco2.tcl`` on the base that is released (run 25)
   * - B4
     - Fill stops 1 um inside the die on every layer, so a chip's TopMetal
       strap along the edge, or a second instance abutted, comes closer to
       the fill than the kit's 3 um.
     - medium
     - Each layer keeps its own clearance from the die edge as well (3 um
       on the top metals, 1.5 um on Metal4 and Metal5, 1 um below).
     - the density report and sign-off's DRC on the released base
   * - B5
     - The abstract keeps release 1.3's detailed obstructions, so a chip
       route over the block on a filled layer can short to the fill.
     - medium
     - A filled layout writes its abstract with every occupied layer
       covered; outline and pins are unchanged.
     - ``lef_compare.py`` against release 1.3's abstract, handoff check
   * - B6
     - The reach's arithmetic does not close: the slope is 5.0 ps/fF, the
       route 267 um, the bound below 196 um, and three ``pclk`` spares at
       500 um cost about 3.6 ns, not 2.6.
     - low
     - The reach is computed from the Liberty tables with the slew carried
       through (``scripts/spare_reach.py``): 267 um of route and 196 um to a
       cluster's centre. The ``pclk`` figure is corrected.
     - layout check and spare report at 196 um
   * - B7
     - At the reach each leg carries 46 fF, twice the top of the quoted
       table points, and the slew it causes is not counted.
     - low
     - Same as B6: the tables are read to 300 fF and the spare is timed
       with the slew of the gate before it; its own output slew is 0.33 ns.
     - ``scripts/spare_reach.py``
   * - B8
     - The leaf check must either fail on the spare flops or skip them
       unsaid, and its ``clk_adc`` clause is never seen to fail.
     - low
     - Spare flops are left out by name, as the plan now says, and the
       check runs on a copy with a lane 0 register moved onto a lane 3
       leaf, where it fails.
     - ``make ihp-spares-checks`` (``clock-leaves-bad``)
   * - B9
     - No check holds the base's abstract to release 1.3's.
     - low
     - ``lef_compare.py`` compares outline and every pin, power pins
       included, and is seen to fail on the hand-off check's moved pin.
     - ``make ihp-spares-checks``
   * - B10
     - Smaller points: a placeholder in the cost table, two figures for the
       planned regions, two skew bounds without saying which governs, a
       copied fill that the mask compare cannot find wrong, and an Activ
       density 1.2 points above its minimum.
     - low
     - The figures are filled in and made one; the text says that 130.1 ps
       is this release's bound and 110 ps the pending row's; the ECO's fill
       is checked against a fresh fill of every layer; the Activ margin is
       stated, and the density report fails first if it is lost.
     - ``fill-check`` of ``mk/ihp_eco2.mk``; density report

ECO 3 review
------------

The plan of ECO 3 (see :doc:`implementation`, ECO 3: the configuration
crossing) was given with the requirements, the specification, the interface,
the RTL before the change and the RTL patch to a reviewer who had no part in
it. The layouts of run 27 had been made before the review, and none of the
findings changed the RTL, so they stand. The reviewer ran each case on the
patched RTL in a testbench of its own, with copies of the synchronizers that
can keep the first stage's old value over a chosen edge, at clock ratios
from 2 to 12, and checked power-up from unknown states on a reduced top.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A write, an idle cycle, a second write, an idle cycle, then 300
       back-to-back reads. At ratio 2 the first transfer's acknowledge is
       not back at the second write's only idle edge, so that write waits
       through the reads and applies four windows late (ratios 2 to 3.0
       fail, 3.2 and up pass in the RTL; in silicon an acknowledge that a
       synchronizer resolves an edge late can do the same at higher
       ratios).
     - high
     - Mended by ECO 4: a burst that ends while a transfer is out is staged
       and crosses at the first edge where the handshake is idle, whatever
       ``apb_psel`` is.
     - ``test=align`` of every ECO 4 level, at ratio 2.4
   * - C2
     - A write set up in the ``pclk`` cycle in which ``presetn`` falls,
       with the ``pclk`` reset synchronizer resolving late, starts its
       transfer at the third edge, because the start now waits for
       ``apb_psel`` low. If ``presetn`` rises within a setup window of that
       edge and the request synchronizer also resolves late,
       ``cfg_settled`` rises before the request reads 1, and the held bank
       loads twice: STEP reads 10 while the active bank holds the write.
     - high
     - Mended by ECO 4: the bank's ``clk_adc`` side leaves reset only once
       it has seen the ``pclk`` side's reset asserted and released.
     - ``eco/eco4/late_presetn_tb.sv`` on every product's ECO 4 sources, and
       failing on ECO 3's
   * - C3
     - The plan said that in the late case every handshake waits for the
       ``pclk`` reset; with an even number of earlier transfers the request
       already reads 0 and nothing waits.
     - medium
     - The implementation notes say when the wait happens and why the
       other handshakes agree without it.
     - text
   * - C4
     - At a ratio of exactly 2, with late synchronizers and edges that
       coincide, the mirror's first transfer lands at release edge 6.
     - medium
     - The specification gives release edge 5 for the RTL and one edge more
       where a synchronizer takes its edge more.
     - text
   * - C5
     - Settings written during a ``clk_adc`` reset miss word ``n = 0`` if
       the write ends less than about 1.1 ``Tpclk`` before the release
       (1.4 at ratio 2), a margin that the start at an idle edge widened.
     - medium
     - The specification now gives the window, ``4 * Tpclk + 16 * Tadc``
       before ``rst_adc_n`` rises, as for a boundary.
     - text; the writes that ``adc_reset`` makes in a reset end over 100
       ``clk_adc`` cycles before its release (read from the case
       generator), against a window of at most 44
   * - C6
     - The wait for the bank request after a late ``pclk`` reset has no
       stated bound; drops and clips at the third to fifth edge after the
       rise were lost at ratios 6 to 12.
     - low
     - The specification states it: the third ``clk_adc`` edge after the
       first ``pclk`` edge that follows the rise.
     - text
   * - C7
     - The ``cfg_changed`` term of the start cannot fire under legal APB,
       since it is high only in an access phase, when ``apb_psel`` is high.
     - low
     - Kept: it acts only where a master drops ``apb_psel`` in an access
       phase, and taking it out would be a change for no function.
     - none

The reviewer found sound, by simulation: burst atomicity, the single-write
window at 14 ratios from 2 to 12 with and without a transfer in flight (at
most 3.41 ``Tpclk`` against the window), the wait states after ``presetn``,
drops and clips at the first, second and third edge after ``presetn`` rises,
the mirror's landing, the original late-reset case before and after the
change, ``test_mode``, and power-up from unknown states (on a reduced top,
with iverilog). By reasoning: a ``clk_adc`` reset alone cannot cut a
transfer, a long ``apb_psel`` delays only bank transfers, and a late
``pclk`` reset loses no OVERFLOW or SATURATED request.

ECO 4 review
------------

The plan of ECO 4 (see :doc:`implementation`, ECO 4: the staged bank) was
given with the requirements, the specification, the interface, ECO 3's RTL
and the RTL patch to a reviewer who had no part in it. The reviewer ran each
case on a reduced top (the reset synchronizers, the register bus, the
crossings and the dump logic) with synchronizer models that can resolve any
transition one edge late, never, always, at random or at chosen edges, and
checked power-up from unknown states in a four-state simulator. The layouts
of run 29 were first made from the patch as reviewed, and made again after
F1's mend.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two ``presetn`` pulses close together. The first release is taken
       late by the ``pclk`` reset synchronizer, a write set up during that
       reset lands when the second pulse's fall is taken late too and starts
       its transfer at the second pulse's third edge. The bank side's own
       synchronizer sees the first release only once the second pulse's
       ``clk_adc`` reset has begun, and the second fall late, so
       ``apb_reset_passed``, still set from the first pulse, lets the side
       out while the stale request reads 1: DUMP reads 4095 and the loaded
       bank holds the write (at ratios 2 to 6, with the second fall 2.6 to
       3.1 ``Tpclk`` after the first rise).
     - high
     - ``apb_reset_passed`` is cleared while ``cfg_rst_n`` is low, unless
       the ``pclk`` reset is seen at that edge, so each reset of the side
       waits for a ``pclk`` reset of its own.
     - the two-pulse sweep of ``eco/eco4/late_presetn_tb.sv``, which fails
       on the patch as reviewed
   * - F2
     - The change was described as a wait in addition to ``cfg_settled``,
       but ``bank_live`` does not include ``cfg_settled``.
     - low
     - Text: the wait for the ``pclk`` reset already implies that the
       request reads zero, since the ``pclk`` side holds it at zero for at
       least two cycles, and adding ``cfg_settled`` does not close F1. The
       implementation notes describe ``bank_live`` as built.
     - text
   * - F3
     - A burst that ends just before a boundary cannot apply at the next
       one if that is less than the window away, and above a ratio of
       about 60 the window is longer than a dump window of 256 clocks.
     - low
     - Text: the specification bounds the window rule at a ratio of 60.
       The products' ratios are 3.6 to 7.
     - text

The reviewer found sound, by simulation: the window at 15 ratios from 2 to
20 with synchronizers never, always or randomly late, with one-cycle gaps,
reads inside bursts and unbroken runs of up to 320 reads (the least margin
from the load to the boundary was 7.4 ``Tadc``, and the same bench fails ECO
3); staging, replacing, a staged start with ``apb_psel`` high and a staged
start meeting a burst end (the newer bank goes, which includes the staged
one); ``rst_adc_n`` alone at any time; single ``presetn`` pulses at any phase
with writes set up as ``presetn`` falls and a staged bank waiting (48,000
episodes, with a following write loading every time, so nothing hangs);
``test_mode``; and power-up from unknown states. By reasoning: the mirror,
OVERFLOW and SATURATED keep ECO 3's ``cfg_live``, staging and a start never
fire together, and the staged and held banks are read only after they are
written.
