Raisin-DEC specification
========================

Raisin-DEC is the digital back end of a noise-coupled, two-step SAR-assisted
sigma-delta modulator. It takes four modulator samples per clock, corrects each
for residue gain, inter-sample coupling and dither, learns those corrections in
the background, and decimates the result by 16 into a 16-bit stream. The same
RTL is hardened on ASAP7 at 1.2 GHz and on IHP SG13G2 at 180 MHz, and a
faster ASAP7 grade runs at 1.4 GHz. In both products the block's main clock
``clk_adc`` is the modulator clock divided by four, made outside the block.

With the planned half-band 2 of 47 taps the block comes to about 19,000 cells
on ASAP7 and about 30,000 on IHP SG13G2 after synthesis. These are the planned
sizes. The ASAP7 figure was first estimated at 46,000 and is corrected from
the first synthesis at full size, because the kit's full-adder cells absorb
most of the adder logic (:doc:`implementation`, Size).

This document is the reference for the RTL, the Python model and the
testbench. Ports and registers are tabled in :doc:`interface`, the floorplan
and hardening choices in :doc:`implementation`, and chip-level use in
:doc:`integration`.

It describes the latest function, that of ECO 2, which the ECO 2 level of the
1.4 GHz grade (``dec_asap7_1400mhz_eco2``), the compact 1.2 GHz ASAP7
derivative (``dec_asap7_compact``) and the IHP product on its second base
(``dec_ihp_spares_eco2``) carry. The 1.2 GHz ASAP7 block and release 1.2's
IHP base carry ECO 1's function (release 1.3), as do the bases from which
ECO 2 is made in metal (``dec_asap7_1400mhz``, ``dec_ihp_spares``). The two
functions differ only at the register bus (see Read-only registers).

.. list-table:: Function and ID of each product
   :header-rows: 1

   * - product (level)
     - function
     - ID
   * - ASAP7 1.2 GHz (``dec_asap7_eco1``), IHP (``dec_ihp_eco1``)
     - ECO 1
     - 0x5244_0101
   * - ASAP7 1.4 GHz grade, base (``dec_asap7_1400mhz``)
     - ECO 1
     - 0x5244_0101
   * - ASAP7 1.4 GHz grade with ECO 2 (``dec_asap7_1400mhz_eco2``)
     - ECO 2
     - 0x5244_0102
   * - ASAP7 1.2 GHz compact derivative (``dec_asap7_compact``)
     - ECO 2
     - 0x5244_0102
   * - IHP, second base (``dec_ihp_spares``)
     - ECO 1
     - 0x5244_0101
   * - IHP, ECO 2 on the second base (``dec_ihp_spares_eco2``)
     - ECO 2
     - 0x5244_0102

Clocks, resets and time
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ASAP7
     - ASAP7, 1.4 GHz grade
     - IHP SG13G2
     - use
   * - ``clk_adc``
     - 1.2 GHz (0.8333 ns)
     - 1.4 GHz (0.7142 ns)
     - 180 MHz (5.5555 ns)
     - datapath, decimator, configuration copy
   * - ``pclk``
     - 200 MHz (5 ns)
     - 200 MHz (5 ns)
     - 50 MHz (20 ns)
     - APB registers, asynchronous to ``clk_adc``
   * - both, shift mode
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - scan shift

Each domain has its own active-low reset, ``rst_adc_n`` and ``presetn``. Each
reset passes through a two-flop synchronizer of plain flip-flops in its own
domain, so the domain's logic enters and leaves reset on clock edges. Every
register that holds state (histories, accumulators, coefficients, valid bits,
counters and flags) has a synchronous reset. Pipeline data registers that are
always loaded before they are used have none. A reset must be held low for at
least three rising edges of its running clock.

We count ``clk_adc`` rising edges as follows. When ``rst_adc_n`` rises between
two edges, the next edge is release edge 1, and the synchronizer output
deasserts at release edge 2. Release edge 3 is the first edge at which the
datapath is active. We call it word edge ``n = 0``, and every later edge
``n = 1, 2, ...``. Word ``W[n]`` is the modulator word registered at edge
``n``. Assertion is counted the same way: the logic is in reset from the second
edge after ``rst_adc_n`` falls.

The ``pclk`` domain works the same way with ``presetn``. The adc-side copy of
the configuration belongs to the register bus. It is reset by ``presetn``
passed through two plain ``clk_adc`` flip-flops, so its reset asserts and
releases on ``clk_adc`` edges, two edges after ``presetn`` changes.

While its domain is in reset, a port gives nothing: ``ddc_valid``,
``mod_dither`` and ``apb_pready`` are 0, modulator words are ignored and no APB
write takes effect. Each of the three outputs is its register ANDed with the
registered "out of reset" flag of its domain, so it changes only after a rising
edge of its own clock.

In ``test_mode`` each reset synchronizer output, which is also its domain's
out-of-reset flag, follows its reset port directly, so the three outputs fall
with the pin.

Modulator interface
-------------------

Four samples arrive per clock. Sample ``i`` of a word (``i = 0`` is the oldest)
is ``coarse_i = mod_coarse[5i+4:5i]``, unsigned 0 to 31, and
``fine_i = mod_fine[6i+5:6i]``, two's complement -32 to 31. ``mod_valid``
qualifies the whole word. A word with ``mod_valid = 0`` is a gap: it
contributes nothing to the correlators or the decimator, and the stream simply
has fewer samples.

Dither source
~~~~~~~~~~~~~

The dither is a PRBS of polynomial x^23 + x^18 + 1, four bits a clock. Its
23-bit state ``s`` is all ones after reset. At every active edge ``n`` the
source makes the word ``p[n]``, one bit after another for ``i = 0..3``::

    b      = s[22] ^ s[17]
    s      = {s[21:0], b}
    p[n][i] = b

and ``mod_dither`` shows ``p[n]`` after edge ``n``. The source advances every
clock, gap or not, because the front end injects dither into every sample. While
the ``clk_adc`` domain is in reset ``mod_dither`` is 0. For the alignment below,
``p[n] = 0`` for ``n < 0``.

Alignment
~~~~~~~~~

The front end's round trip ``RT`` is the number of edges from the edge after
which ``mod_dither`` shows ``p[m]`` to the edge that registers the word whose
samples carry that dither, so that word is ``W[m + RT]``. The block uses for
word ``W[n]`` the dither ``d = p[n - DELAY]``, taken from a 16-word delay line.
The alignment is right when ``DELAY = RT``, and ``RT`` may be 0 to 15.

The dither bit of a sample is used by the combiner and again, five edges later,
by the gain correlator. The port-to-correlator latency is therefore five
edges, so a dither word is read by the correlator ``RT + 5`` edges after it
left the block, at most 20.

Combiner
--------

For each sample of a valid word the combiner forms, in integers::

    P  = g * fine                      (18-bit unsigned times 6-bit signed)
    Q  = c * fine_prev                 (16-bit signed times 6-bit signed)
    S  = P - 2 * Q                     (units of 2^-16 fine LSB)
    y  = (coarse - 16) * 4096 + (S >>> 8) - (2 * d - 1) * 2048

``>>>`` is an arithmetic shift right, which rounds toward minus infinity. ``y``
is a 20-bit two's-complement number with 8 fraction bits, in fine-code LSBs. Its
range for any input is -108,544 to +103,423, well inside 20 bits.

``g`` is the gain coefficient, unsigned Q2.16 (1.0 is 65,536). ``c`` is the
coupling coefficient, signed Q1.15. ``fine_prev`` for sample ``i > 0`` is
``fine_(i-1)`` of the same word. For sample 0 it is ``fine_3`` of the last
valid word, or 0 if no valid word has arrived since reset.

The combined sample leaves the lane at edge ``n + 3``. Each lane holds a local
copy of ``g`` and ``c``. Word ``W[n]`` uses the copies as they stand after edge
``n``.

Correlators and accumulators
----------------------------

Each correlator works on ``y16 = y >>> 4`` (16 bits, 4 fraction bits). For a
valid word the two terms are::

    T_gain = sum over i of (d_i ? y16_i : -y16_i)
    T_coup = sum over i of fine_prev_i * y16_i

and both are 0 for a gap. The terms reach the correlator input five edges after
the port register and are added into 40-bit accumulators. The sums never
overflow, so no saturation sits in the loop.

Dump windows
~~~~~~~~~~~~

The word edges are cut into consecutive windows. Window 0 starts at ``n = 0``.
A window that starts at edge ``b`` takes its length ``DUMP + 1`` from the active
configuration at ``b`` (see below), and the next window starts at
``b + DUMP + 1``. These starts are the dump boundaries. The window sums

``C_gain[j]`` and ``C_coup[j]`` are the sums of ``T_gain`` and ``T_coup`` over
the words ``W[n]`` of window ``j``.

LMS update
~~~~~~~~~~

The LMS unit keeps each coefficient with 31 extra fraction bits, so that the
bits shifted out by a large step are not lost. ``G`` is 49 bits unsigned
(``g`` in its top 18 bits) and ``K`` is 47 bits signed (``c`` in its top 16
bits). After reset ``G = 2^47`` (``g`` = 1.0) and ``K = 0``.

At the end of window ``j``, with ``STEP = k`` and ``FREEZE`` taken from the
configuration that was active for window ``j``::

    if FREEZE == 0:
        G = clamp(G - C_gain[j] * 2^(31 - k), 0, 2^49 - 1)
        K = clamp(K + C_coup[j] * 2^(31 - k), -2^46, 2^46 - 1)
    g = G >> 31
    c = K >>> 31

The products are exact, because ``k`` is 0 to 31. The new ``g`` and ``c`` are
written into all four lanes' copies in the same clock. If window ``j`` ends at
boundary ``e`` (the start of window ``j + 1``), the words ``W[n]`` with
``n >= e + 12`` use the new values and earlier words the old ones. This
latency of 12 edges covers the five-edge correlator input, the accumulator, the
completion of its upper half and the update, and it holds whatever ``DUMP``
is, since a window is at least 256 edges long. ``FREEZE`` stops the update,
and the correlators keep dumping.

Truncating ``G`` to ``g`` leaves a bias below one LSB of ``g`` (2^-16), where a
plain ``g - (C_gain >>> k)`` would settle at the point where the mean shifted
term is half an LSB. With DUMP = 65,535 and STEP = 19, that is an error of about
0.8% in gain.

Decimator
---------

The decimator sees only valid words. Valid words are counted from reset as
``m = 0, 1, 2, ...``, and the samples as ``x[4m + i] = y_i`` of word ``m``.
Every history is zero after reset.

Sinc4 by 4
~~~~~~~~~~

One output per valid word, from the 13 taps
``h4 = [1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1]`` (sum 256)::

    s[m] = (sum over k = 0..12 of h4[k] * x[4m + 3 - k]) >>> 6

``s`` is 22 bits signed, with 10 fraction bits in fine-code LSBs.

Half-band 1 by 2
~~~~~~~~~~~~~~~~

23 taps ``h1[0..22]``, 18-bit signed integers (value times 2^17). One output for
every second input, made when ``s[2j + 1]`` arrives::

    u[j] = (sum over k = 0..22 of h1[k] * s[2j + 1 - k]) >>> 17

``u`` is 22 bits signed.

Half-band 2 by 2
~~~~~~~~~~~~~~~~

``HB2_TAPS`` taps ``h2``, 18-bit signed integers. ``HB2_TAPS`` is 47; 39 to 59
in steps of four are allowed, with the throughput unchanged. One output for
every second input, made when ``u[2q + 1]`` arrives::

    v[q]   = sum over k of h2[k] * u[2q + 1 - k]
    out[q] = clamp((v[q] + 2^19) >>> 20, -32768, 32767)

That is rounding to nearest with ties toward plus infinity, then saturation.
Output ``q`` is completed by valid word ``m = 4q + 3``. At DC the chain has a
gain of 128 output LSBs per fine-code LSB, so a modulator full scale of
+-256 fine LSBs spans the output range.

Half-band coefficients
~~~~~~~~~~~~~~~~~~~~~~

Both filters are symmetric half-bands of odd length ``4t - 1``. The centre tap
is exactly 2^16 (one half), the taps at an even nonzero distance from the
centre are zero, and the side taps sum to exactly 2^16, so the DC gain is
exactly one. The model designs them and writes them into the RTL's coefficient
package. :doc:`implementation` gives the design targets and the achieved
response.

Output link
-----------

``out[q]`` enters the output buffer at edge ``n + 26``, where ``n`` is the word
edge of the valid word that completes it. The buffer holds two samples: the
output register, which drives ``ddc_data`` and ``ddc_valid``, and one skid
register behind it. A transfer happens at each rising edge where
``ddc_valid`` and ``ddc_ready`` are both 1. At each edge the buffer first
counts the transfer out and then takes the new sample, so a sample that arrives
when the buffer is full is still taken if a transfer happens at the same edge.
Otherwise a sample that arrives at a full buffer is dropped, the samples
already held are kept, and the OVERFLOW status bit is set. Samples leave in
order.

With words every clock and ``ddc_ready`` high, one sample leaves every four
clocks (300 MS/s on ASAP7, 350 MS/s on its 1.4 GHz grade, 45 MS/s on IHP). The
sustained-workload run reports ``FIGURE clocks_per_sample N``: the clock count
from its first output transfer to its last, divided by the number of transfers
less one. The target is at most 4.0.

Configuration
-------------

The register bus holds STEP, DUMP, DELAY and FREEZE in ``pclk``. The
``clk_adc`` side keeps two copies: the loaded bank, which the handshake fills,
and the active bank, which the datapath uses.

- Any write to one of the four registers marks the ``pclk`` bank as changed.
  At the first ``pclk`` edge where ``apb_psel`` is low after a change, the
  whole bank is taken. If the handshake is idle, it is copied into a held
  transfer register and a request toggles. If a transfer is still out, the
  bank is copied into a staged register instead, and the staged bank moves
  into the held register, with its request, at the first ``pclk`` edge where
  the handshake is idle, whatever ``apb_psel`` is then. A bank taken while
  another is still staged replaces it. The ``clk_adc`` side sees the toggle
  through a two-flop synchronizer, loads the held bank into its loaded bank,
  and toggles its acknowledge back.
- A loaded bank becomes active at the next dump boundary. A bank that becomes
  active at boundary ``b`` is used from word ``W[b]`` on, DELAY included.
  While the ``clk_adc`` domain is in reset, the active bank follows the loaded
  bank on every clock, so settings written during a ``clk_adc`` reset, or
  waiting when it starts, apply from word ``n = 0`` if their burst ends at
  least ``4 * Tpclk + 16 * Tadc`` before ``rst_adc_n`` rises.
- A burst is a run of accesses with ``apb_psel`` high from one to the next,
  with no idle ``pclk`` cycle between them, and it applies whole at one
  boundary. A burst of writes takes effect at a given boundary if its last
  access phase ends at least ``4 * Tpclk + 16 * Tadc`` before that boundary,
  and at the next boundary if it ends after it. In between the outcome is one
  of the two. A single write is a burst of one. The window holds whatever
  traffic follows the burst. The testbench keeps every burst out of that
  window.

Coefficients cross back by free-running transfers of the same kind, each
started as soon as the last is acknowledged, so the ``pclk`` mirror of ``g``
and ``c`` is current within two round trips, and reads never wait for
``clk_adc``. After a ``presetn`` reset the mirror reads the reset values
(1.0 and 0) until its first transfer lands, at release edge 5 at the latest,
so a read registered from release edge 6 on returns the current values. In
silicon a synchronizer may take one edge more, and the transfer then lands
one edge later.

The handshakes need ``clk_adc`` at least twice as fast as ``pclk``, and the
window rule needs it at most 60 times as fast. At 60 the window is 256
``clk_adc`` cycles, as long as the dump window at DUMP 255. The products run
at a ratio of 6 on ASAP7, 7 on its 1.4 GHz grade and 3.6 on IHP. Every
handshake register is reset by ``presetn``, on each side through its own
synchronizer, so a ``clk_adc`` reset alone never cuts a transfer in half. A
GAIN read returns the mirrored ``g`` and copies the mirrored ``c`` into a
holding register, which a COUPLING read returns, so a GAIN then COUPLING pair
is never torn.

Resets of one domain alone
--------------------------

A ``clk_adc`` reset alone clears the datapath, the dither source, the delay
line, the dump counter, the accumulators, every filter history and the output
buffer, and returns ``G`` and ``K`` to their reset values. It keeps the
configuration, both the ``pclk`` bank and the ``clk_adc`` copies. After it the
stream starts again from word ``n = 0`` with zero histories, exactly as after
power-up.

A ``presetn`` reset alone returns the ``pclk`` registers to their reset values,
clears OVERFLOW and the holding register, and returns the ``clk_adc`` loaded
bank to the reset values at the second ``clk_adc`` edge after ``presetn``
falls. The datapath keeps running. The reset values become active at the next
dump boundary, like any loaded bank, so a ``presetn`` reset must also keep out
of the write window before a boundary. The second-edge timing is exact in the
RTL and at gate level, but in silicon the synchronizer may take one edge more,
which is why software keeps ``presetn`` out of that window.

The ``clk_adc`` side of the crossings leaves reset one edge after its
synchronizer releases, and not before the bank request that it receives reads
zero. When the ``pclk`` synchronizer takes its edge more on a minimum pulse,
the ``pclk`` side is reset only after ``presetn`` has risen, and the
``clk_adc`` side then waits for it, so that no request from before the reset
is taken for a new one. The wait happens only when the request was at 1,
after an odd number of transfers, and it ends at the third ``clk_adc`` edge
after the first ``pclk`` edge that follows the rise of ``presetn``. The
``clk_adc`` edges that this section and the status sections count from the
rise of ``presetn`` then come later by that wait.

The side of the bank handshake that loads the bank and acknowledges it waits
longer. It leaves reset only once it has seen, through a synchronizer of its
own, the ``pclk`` side's reset asserted and released again since its own
reset began, so a late release of an earlier pulse does not count. It
leaves reset at the latest at the fourth ``clk_adc`` edge after release
edge 2 (one ``pclk`` edge later where a synchronizer takes its edge more). A transfer that the ``pclk`` side
starts before its own reset therefore never loads, however late its request
arrives, and the loaded bank keeps the reset values until the first write
after the reset. That write starts its transfer at release edge 5 at the
earliest, after the wait has ended, so no timing that software sees moves.

An access whose setup phase came while the ``pclk`` domain was still in reset
is answered at release edge 3, so it gets one wait state if it was set up at
release edge 2 and two if at release edge 1.

Overflow status
---------------

OVERFLOW is a sticky bit in ``pclk``. A drop on the ``clk_adc`` side raises a
request that is held until the ``pclk`` side acknowledges it, which sets the
bit within ``8 * Tpclk + 16 * Tadc`` of the drop. Drops that come while a
request is pending merge into it. Writing 1 clears the bit. When a set and a
clear meet in the same ``pclk`` cycle, the set wins, so a drop is never lost.
A drop while ``presetn`` is asserted is cleared with the bit, and so is a
drop at the first or second ``clk_adc`` edge after ``presetn`` rises.

Saturation status
-----------------

From release 1.3, STATUS bit 1 (SATURATED) tells software that the output
stream clipped, so that the gain ahead of the block can be backed off. The
saturator clips a sample when its rounded value lies outside -32768 to 32767
and is replaced by the nearest limit. A sample that rounds to exactly 32767 or
-32768 is not a clip. Each sample carries its clip flag through the three delay
stages to the output buffer, and the bit is set by every clipped sample that
reaches the buffer, at the edge where the buffer takes it (edge ``n + 26``),
whether the buffer keeps it or drops it. We count the dropped ones too, because
a dropped clip is still a clip of the stream, and OVERFLOW reports the drop.

SATURATED crosses from ``clk_adc`` to ``pclk`` by its own handshake of the same
kind as OVERFLOW's: a request toggle held until the ``pclk`` side acknowledges
it, through ``dec_sync`` in both directions. The clip is registered at the
edge where the clipped sample reaches the buffer, as a drop is, and the request
toggles at the next edge (``n + 27``). The bit is set within
``8 * Tpclk + 16 * Tadc`` of the edge where the sample reached the buffer.
In the RTL and at gate level the bit is set at the third ``pclk`` edge after
the first one that samples the toggle. OVERFLOW's handshake has the same
stages, and a drop is registered at the same edge as a clip, so a clipped
sample that is dropped sets both bits at the same ``pclk`` edge.

Clips that come while a request is out, from its toggle until its acknowledge
returns, are kept in one pending flag and sent as one more request once the
acknowledge is back. The bit is therefore set again after such a clip even if
software cleared it in between, and any number of clips in that time give one
more set. Writing 1 to bit 1 clears the bit, and a write leaves the other
STATUS bit alone unless it also has a 1 there. When a set and a clear meet in
the same ``pclk`` cycle, the set wins.

A ``clk_adc`` reset alone keeps the bit and lets a request in flight complete,
because the handshake belongs to the register bus's reset like the other
crossings. The datapath is cleared from the third ``clk_adc`` edge after
``rst_adc_n`` falls (``ddc_valid`` falls at the second), so a clipped sample
that reaches the buffer at the second edge or earlier still sets the bit.
Clipped samples still in the rounding and delay stages then are cleared with
the datapath and set nothing. A
``presetn`` reset alone clears the bit and forces both toggles of the pair to
zero, so a request in flight or pending is lost. A clipped sample sets the bit
again if it reaches the output buffer at the third ``clk_adc`` edge after
``presetn`` rises or later, so that its request toggles at the fourth. One
that reaches it at the first or second edge sets nothing, and the same holds
for a dropped sample and OVERFLOW.

Release 1.3 changes nothing else: ID reads 0x5244_0101 (release 1.2 read
0x5244_0100), and every other register bit, the ports and the output stream
are bit-exact to release 1.2.

Read-only registers
-------------------

ID, GAIN and COUPLING are read-only. From ECO 2 a write to any of them answers
with ``apb_pslverr = 1`` and changes nothing, as a write outside the map does.
It is answered at the same edge and with the same wait states as any other
access, also in the first cycle after ``presetn`` is released. It leaves the
configuration bank, the coupling holding register and both STATUS bits as they
are, so a STATUS set in the same ``pclk`` cycle takes effect and nothing is
cleared, whatever the write data.

Reads of the three registers, writes to STATUS (write 1 to clear) and every
access to the other registers are unchanged. ID reads 0x5244_0102 from ECO 2
(0x5244_0101 with ECO 1's function). The port list, every other register bit,
the crossings and the output stream are bit-exact to ECO 1. With ECO 1's
function a write to a read-only register is ignored without an error.

Verification
------------

The reference model in ``model/`` is cycle-accurate in ``clk_adc`` edges for
everything that this document ties to an edge: the dither words, the windows,
the coefficient switch-over, the configuration taking effect and the output
buffer. It writes the stimulus and the expected streams into ``tests/cases``.
The testbench compares every output sample and every ``mod_dither`` word bit for
bit, and register reads as :doc:`interface` states.
