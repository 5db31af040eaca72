Interface
=========

The top module is ``raisin_dec``. It has one parameter, ``HB2_TAPS`` (47), which
the hardened blocks keep at its default.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_adc``
     - in
     - 1
     -
     - south, middle
     - main clock, the modulator clock divided by four
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk_adc`` domain, active low
   * - ``mod_valid``
     - in
     - 1
     - ``clk_adc``
     - south
     - the word on ``mod_coarse`` and ``mod_fine`` is valid
   * - ``mod_coarse``
     - in
     - 20
     - ``clk_adc``
     - south
     - four 5-bit coarse codes, sample ``i`` in bits ``5i+4:5i``
   * - ``mod_fine``
     - in
     - 24
     - ``clk_adc``
     - south
     - four 6-bit fine codes, sample ``i`` in bits ``6i+5:6i``
   * - ``mod_dither``
     - out
     - 4
     - ``clk_adc``
     - south
     - dither bit for each sample of the word the front end converts next
   * - ``ddc_valid``
     - out
     - 1
     - ``clk_adc``
     - north
     - ``ddc_data`` holds a sample
   * - ``ddc_data``
     - out
     - 16
     - ``clk_adc``
     - north
     - output sample, two's complement
   * - ``ddc_ready``
     - in
     - 1
     - ``clk_adc``
     - north
     - the down-converter takes the sample at this edge
   * - ``pclk``
     - in
     - 1
     -
     - west
     - register bus clock
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - reset of the ``pclk`` domain and the configuration, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - west
     - APB3 control
   * - ``apb_paddr``
     - in
     - 8
     - ``pclk``
     - west
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
     - read data, registered
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - west
     - access phase ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - the address is not in the map, or the access writes a read-only register
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 9
     - both
     - west
     - chain inputs, chains 0 to 7 on ``clk_adc``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - west
     - chain outputs; tied low in the RTL and connected when the chains are stitched

Timing at the ports
-------------------

Every output comes from a register. The only gate after it is the AND with the
domain's registered reset flag on ``ddc_valid``, ``mod_dither`` and
``apb_pready``. Every input reaches its first register through at most its
interface's own decode: the APB address decode into the read-data register, and
the ``ddc_ready`` select of the output buffer. No path runs from one port to
another in functional mode.

.. list-table:: Budgets outside the block, as a share of the clock period
   :header-rows: 1

   * - interface
     - inputs
     - outputs
   * - ``mod_``
     - 40%
     - 40%
   * - ``ddc_``
     - 45%
     - 45%
   * - ``apb_``
     - 50% of ``pclk``
     - 50% of ``pclk``

The budgets count from the mean clock arrival at the block's registers. Every
input is timed as driven by a ``BUFx4_ASAP7_75t_R`` (ASAP7) or an
``sg13g2_buf_4`` (IHP), and every output with a load of 2 fF (ASAP7) or 5 fF
(IHP), since the neighbours abut the block's edges. The scan and test pins
keep half of each period outside in both modes.

APB access
----------

The slave registers its read data and raises ``apb_pready`` on the first
``pclk`` cycle in which ``apb_psel`` is high and no response is pending,
whatever ``apb_penable`` is. A write takes effect at that same edge. A normal
access (setup phase, then access phase) therefore has no wait state. If
``presetn`` takes effect between that edge and the access phase, the answer is
masked and the register is reset, and the access is answered again after the
release, so such a write lands once after the reset. An access whose setup phase came while the ``pclk`` domain was still in
reset is answered at release edge 3, so it gets one wait state if it was set
up at release edge 2 and two if at release edge 1. An access that starts in
the first cycle after reset ends is answered normally. ``apb_pready`` is high for exactly one cycle per access.

Register map
------------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes. An address outside the map, or one with ``apb_paddr[1:0]``
nonzero, answers with ``apb_pslverr = 1``, reads 0 and ignores writes. A write
to a read-only register (RO below) also answers with ``apb_pslverr = 1`` and
changes nothing (see Read-only registers).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ID
     - 31:0
     - RO
     - 0x5244_0102
     - block identifier (ECO 1's function reads 0x5244_0101, release 1.2 and earlier 0x5244_0100)
   * - 0x04
     - STEP
     - 4:0
     - RW
     - 10
     - LMS step ``k``: each update moves a coefficient by the window sum times 2^-k
   * - 0x08
     - DUMP
     - 15:0
     - RW
     - 4095
     - window length minus one; a write below 255 stores 255
   * - 0x0C
     - DELAY
     - 3:0
     - RW
     - 4
     - dither alignment delay, set to the front end's round trip
   * - 0x10
     - FREEZE
     - 0
     - RW
     - 0
     - 1 stops the coefficient update
   * - 0x14
     - GAIN
     - 17:0
     - RO
     - 0x1_0000
     - mirror of ``g``; a read copies the coupling mirror into the holding register
   * - 0x18
     - COUPLING
     - 31:0
     - RO
     - 0
     - the holding register: ``c`` at the last GAIN read, sign-extended to 32 bits
   * - 0x1C
     - STATUS
     - 0
     - RW1C
     - 0
     - OVERFLOW: a sample was dropped at the output buffer
   * - 0x1C
     - STATUS
     - 1
     - RW1C
     - 0
     - SATURATED: a sample that the output saturator clipped reached the output buffer (from release 1.3)

STEP, DUMP, DELAY and FREEZE read back what the ``pclk`` bank holds, which is
what will be active after the next dump boundary once the transfer is done.

Release 1.3 differs from release 1.2 at this interface in two places only: ID
reads 0x5244_0101 instead of 0x5244_0100, and STATUS bit 1 (SATURATED) is new.
In release 1.2 STATUS bit 1 reads 0 and ignores writes. The ports, every other
register bit and the output stream are the same.

Each STATUS bit is cleared by writing 1 to it alone, so a write of 0x1 clears
OVERFLOW and leaves SATURATED as it is, and a write of 0x2 does the opposite.

Read-only registers
-------------------

ECO 2 differs from ECO 1 at this interface in two places only: a write to ID,
GAIN or COUPLING answers with an error, and ID reads 0x5244_0102. The 1.2 GHz
ASAP7 and the IHP products, and the 1.4 GHz grade of release 1.4, carry ECO 1's
function, in which such a write is ignored without an error. The 1.4 GHz
grade's ECO 2 level carries ECO 2's. Reads of the three registers, writes to
STATUS and every access to the other registers are the same in both.

.. list-table:: A write to a read-only register, from ECO 2
   :header-rows: 1

   * - address
     - ``apb_pslverr``
     - ``apb_prdata``
     - state after the write
   * - 0x00 (ID)
     - 1
     - 0x5244_0102, not to be used
     - nothing changed
   * - 0x14 (GAIN)
     - 1
     - the mirror of ``g``, not to be used
     - nothing changed; the holding register keeps the ``c`` of the last GAIN read
   * - 0x18 (COUPLING)
     - 1
     - the holding register, not to be used
     - nothing changed

"Nothing changed" covers STEP, DUMP, DELAY, FREEZE, the flag that starts a
bank transfer, the holding register and both STATUS bits, whatever the write
data. Such a write gets the wait states of any access in the same place: none
in normal operation, and after a ``presetn`` release as the last rows of the
next table give. On every write the block registers into ``apb_prdata`` what
a read of the address would return. APB gives read data no meaning on a
write, so software must not use it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write near a dump boundary
     - a burst is a run of accesses with ``apb_psel`` high from one to the next, with no idle ``pclk`` cycle between them, and it applies whole at one boundary: at that boundary if its last access phase ended ``4 * Tpclk + 16 * Tadc`` before it, at the next one if it ended after it, and either in between
   * - configuration burst ending while the transfer of an earlier burst is still out
     - the burst's bank is staged and crosses at the first ``pclk`` edge where that transfer has returned, inside the same window; a burst that ends before then replaces the staged bank, and the two apply together
   * - configuration write meeting a coefficient update
     - the update at a window's end uses the STEP and FREEZE that were active during that window; the write applies from a later boundary
   * - GAIN or COUPLING read meeting a coefficient transfer
     - the read returns the mirror before or after that transfer, never a mix; COUPLING returns the value captured by the last GAIN read
   * - set of OVERFLOW meeting a write-1 clear in the same cycle
     - the set wins and the bit reads 1
   * - set of SATURATED meeting a write-1 clear in the same cycle
     - the set wins and the bit reads 1
   * - set of OVERFLOW or SATURATED meeting a write to ID, GAIN or COUPLING in the same cycle (ECO 2)
     - the set takes effect and the bit reads 1; the write answers with ``apb_pslverr = 1`` and changes nothing, whatever its data
   * - clipped samples while a saturation request is out
     - kept in one pending flag and sent as one more request when the acknowledge returns, so the bit is set once more even if it was cleared in between
   * - a clipped sample arriving at a full output buffer with no transfer
     - the sample is dropped, and both OVERFLOW and SATURATED are set
   * - output buffer full, a new sample and a transfer at the same edge
     - the transfer goes out first and the new sample is taken
   * - output buffer full, a new sample and no transfer
     - the new sample is dropped and OVERFLOW is set
   * - ``rst_adc_n`` alone
     - datapath, coefficients and output buffer cleared; configuration kept; ``ddc_valid`` and ``mod_dither`` fall at the second ``clk_adc`` edge after ``rst_adc_n`` falls; the first word is taken at release edge 3
   * - ``rst_adc_n`` alone, with a saturation or overflow request in flight
     - the request completes and its bit is set; a clipped sample that reaches the output buffer at the second ``clk_adc`` edge after ``rst_adc_n`` falls, or earlier, sets the bit; clipped samples still in the rounding and delay stages then are cleared with the datapath and set nothing
   * - ``presetn`` alone
     - registers to reset values, OVERFLOW and SATURATED cleared; the ``clk_adc`` loaded bank returns to reset values two ``clk_adc`` edges after ``presetn`` falls and becomes active at the next boundary; ``apb_pready`` falls at the second ``pclk`` edge; the datapath runs on
   * - ``presetn`` alone, with a saturation request in flight or pending
     - the request is lost with the bit, which reads 0 after the reset; a clipped sample that reaches the output buffer at the third ``clk_adc`` edge after ``presetn`` rises, or later, sets the bit again. One that reaches it at the first or second edge sets nothing, and the same holds for a dropped sample and OVERFLOW. When the ``pclk`` synchronizer takes its edge more, these edges come later by the ``clk_adc`` side's wait for the bank request to clear
   * - writes while ``clk_adc`` is in reset
     - the bank is loaded and becomes active at once, and applies from word ``n = 0``
   * - APB access in the first cycle after ``presetn`` is released
     - answered with no wait state if its setup edge is the first active edge. An access whose setup phase came while the ``pclk`` domain was still in reset is answered at release edge 3, so it gets one wait state if it was set up at release edge 2 and two if at release edge 1
   * - write to ID, GAIN or COUPLING in the first cycle after ``presetn`` is released, or set up while ``presetn`` is asserted (ECO 2)
     - the wait states of any access there, as in the row above; then ``apb_pslverr = 1``, and every register keeps its reset value
