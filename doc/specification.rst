Hassaleh-DEMOD specification
============================

Hassaleh-DEMOD receives the satellite broadcast profile of the 3.84 Mcps W-CDMA downlink on two antennas.
Each antenna is sampled at two samples per chip, derotated and interpolated onto the chip grid, and
the two antennas are combined by a pilot-trained half-chip equalizer.
Equalized chips are descrambled and transformed by a 256-point fast Walsh-Hadamard transform (FWHT), which
gives every OVSF code at every spreading factor from 4 to 256.
Up to 16 selected codes leave the chip as 8-bit soft symbols on a byte-wide symbol port.
The chip is built flat as one level, ``demod_chip``, in IHP SG13G2 with a 120 MHz core clock.

This document is the reference for the RTL, the reference model in ``model/`` and the testbench.
Registers and port behaviour are given in the interface description (Hassaleh-DEMOD interface).

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core clock
     - 120 MHz, 8.333 ns
   * - Sample rate per antenna
     - 7.68 Msps, 15.625 core cycles a sample
   * - Chip period
     - 31.25 core cycles
   * - Block
     - 256 chips (one pilot symbol at SF 256), 8,000 core cycles
   * - Scrambling code frame
     - 38,400 chips, 150 blocks
   * - Taps per antenna, ``TAPS``
     - 32, the lowest allowed value (even, 32 to 54, see Derived limits), set by the first synthesis

Units
-----

The RTL is divided into the units below, each named by its prefix.
Each unit belongs to one shift group, except the equalizer, which is split between G0 and G1 by antenna
(see Test).
Cell and flop counts are estimates made before synthesis, and stand until the first synthesis records
the figures by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Prefix
     - Shift group
     - Function
     - Memories
     - Cells (estimate)
     - Flops (estimate)
   * - Front end
     - ``fe_``
     - G0
     - ADC capture on clk_adc, input FIFO, NCO and derotator, interpolator
     - none
     - 4,000
     - 800
   * - Equalizer
     - ``eq_``
     - G0 (delay line A, lanes 0 and 1), G1 (delay line B, lanes 2 and 3, combiner)
     - delay lines, four complex MAC lanes with 16 Booth-encoded 10 x 12 multipliers, combiner, bank
       arbitration, tap port
     - tap banks 0 to 3
     - 13,000
     - 3,100
   * - Despreader
     - ``ds_``
     - G2
     - scrambling code generator, descrambler, FWHT and read-out
     - despreading buffers 0 and 1
     - 2,500
     - 400
   * - Pilot loops
     - ``pl_``
     - G2
     - input chip buffer writes, correlation pass, timing loop, carrier loop, tap update
     - input chip buffers A and B
     - 5,000
     - 1,000
   * - Output formatter, register file and SPI
     - ``of_``, ``rf_``, ``spi_``
     - G3
     - code table, symbol rounding, symbol port, SPI slave, registers
     - symbol buffer
     - 3,700
     - 1,000
   * - Memory BIST
     - ``mbist_``
     - G3
     - March C- over the nine macros, one at a time
     - none
     - 1,500
     - 150
   * - Clock, reset and test control
     - ``crt_``
     - G3
     - group clock muxes, test clock muxes, reset synchronizers, scan output muxes
     - none
     - 300
     - 50
   * - Total
     -
     -
     -
     - nine macros
     - about 30,000
     - about 6,500

The early and late correlations of the timing loop come from the correlation pass of the pilot loops, so
the front end has no correlators.
The front end estimate still counts four complex correlators, so it errs high.
The multipliers dominate the equalizer, and ``TAPS`` moves the chip by only about 70 cells a tap, so the
first synthesis of one full lane is the check on this table.

Arithmetic conventions
----------------------

All datapath words are two's complement.
``x >>> n`` is an arithmetic shift right, which rounds towards minus infinity.
``round_n(x)`` is ``(x + 2^(n-1)) >>> n`` for ``n`` of 1 or more, and ``x`` for ``n`` of 0.
``sat_w(x)`` clips ``x`` to the range of a ``w``-bit signed word, ``-2^(w-1)`` to ``2^(w-1) - 1``.
A complex word is a pair (I, Q) of equal width, and ``conj`` negates Q.
Every rule below is exact to the bit, and the reference model implements the same rules.

Front end
---------

ADC capture
~~~~~~~~~~~

Both ADC ports share the forwarded clock ``adc_clk``.
On every falling edge of ``adc_clk`` the capture registers take one sample pair
(``adc_a_i``, ``adc_a_q``, ``adc_b_i``, ``adc_b_q``, 8 bits each).
Each captured pair is written into the input FIFO at the next falling edge.
While the ADC reset or the chip reset is asserted, the capture registers are cleared and nothing is written.

Input FIFO
~~~~~~~~~~

The FIFO holds 8 entries of 32 bits, one sample pair of both antennas each.
Both antennas share one write pointer, one read pointer and one synchronizer in each direction, so the two
antennas can never be read one sample apart.
The pointers are 4-bit Gray counts.
When the FIFO is full a new pair is dropped and the sticky status bit FIFO_OVERFLOW is set.
When it is empty the datapath waits.
The datapath reset holds the read pointer at the synchronized write pointer while it lasts, so no pair is
dropped during it and the FIFO is empty when it ends.
Only pairs written after that are processed.
Only the chip reset clears both pointers, together.

Sample ``i`` is the ``i``-th pair read after the datapath reset ends, counted from 0.

NCO and derotator
~~~~~~~~~~~~~~~~~

The NCO keeps a 24-bit phase ``phi`` and a 24-bit signed frequency ``f``.
Both are 0 after the datapath reset, except that ``f`` is the value last written to NCO_FREQ.
Sample ``i`` of each antenna, ``x = (x_i, x_q)``, is derotated with the phase ``phi_i``:

* ``p = phi_i[23:16]``
* ``c = round(511 cos(2 pi p / 256))`` and ``s = round(511 sin(2 pi p / 256))``, where ``round(v)`` is
  ``floor(v + 0.5)``
* ``y_i = sat_10(round_8(x_i c + x_q s))``
* ``y_q = sat_10(round_8(x_q c - x_i s))``

Then ``phi_{i+1} = (phi_i + f) mod 2^24``.
A carrier correction that lands after sample ``i`` adds its phase step to ``phi_{i+1}``, and its frequency
step acts from ``phi_{i+2}`` on.
Both antennas use the same phase.

Interpolator
~~~~~~~~~~~~

A cubic Lagrange interpolator resamples the derotated samples ``x[i]`` of each antenna onto the chip grid
at two samples per chip.
Its position is an integer ``m`` and a 16-bit fraction ``mu``, both 0 after the datapath reset.
Samples with a negative index are 0.
Output sample ``k`` is formed once ``x[m + 2]`` is present:

* ``q = mu[15:10]``, one of 64 phases
* ``h[q][t] = round(256 L_t(q / 64))`` for ``t`` of -1, 0, 1, 2, with
  ``L_-1(u) = -u (u - 1)(u - 2) / 6``, ``L_0(u) = (u + 1)(u - 1)(u - 2) / 2``,
  ``L_1(u) = -(u + 1) u (u - 2) / 2`` and ``L_2(u) = (u + 1) u (u - 1) / 6``
* ``y = sat_10(round_8(sum over t of h[q][t] x[m + t]))`` for I and Q alike

After each output, ``m`` grows by 1.
A timing adjustment ``delta`` (signed, in units of 2^-16 samples) is added to the fixed-point position
``m 2^16 + mu``.
The position can therefore skip an input sample or use one twice, while the output stays on the chip grid.

Processing order
~~~~~~~~~~~~~~~~

Each input sample is derotated and handed to the interpolator, which then emits every output whose window
is complete (none, one or two) before the next input sample is derotated.
Loop corrections (see Pilot loops) are applied between two outputs at a point defined by chip labels.
The RTL keeps this order exactly, so the model and the RTL agree to the bit.

Chips, labels and slip
----------------------

The interpolator outputs are paired, even then odd, into chips.
Chip labels count chips from 0 after the datapath reset.
Block ``b`` holds the chips labelled ``256 b`` to ``256 b + 255``.
Labels index the scrambling code, the despreading buffer and the input chip buffer, so they are carried with
each chip through the datapath.

A write of ``k`` (signed 8 bits) to CHIP_SLIP replaces the pending slip.
It acts on the chips whose even sample is emitted after the write, so a chip is always dropped or kept
whole.
For positive ``k``, the next ``k`` chips from the interpolator are dropped whole, so they reach neither the
equalizer nor the input chip buffer, and labels do not advance for them.
For negative ``k``, ``-k`` chips each take a label two above the previous chip's, and the label in between
is skipped.
A chip that skips comes at least 32 labelled chips after the previous chip that skipped, so a block of 256
labels always spans at least 248 chips (see Derived limits), and a slip of -128 takes about 4,100 chips,
16 blocks, to be used up.
The spacing runs from the datapath reset on, across CHIP_SLIP writes, and chips dropped by a positive slip
do not count in it.
The first chip after the datapath reset follows label -1, so a pending negative slip gives it label 1.
A skipped label is written as zero into the despreading buffer and into the input chip buffer.
STATUS.SLIP_PENDING is 1 until the pending slip is used up.
A slip moves the code against the received chips by ``k`` chips, so an outside receiver can correct the
start phase in steps of one chip without a reset.

Equalizer
---------

Each antenna has a delay line of ``TAPS + 2`` entries of 10-bit I/Q in flip-flops, cleared by the datapath
reset.
Writing the odd sample of a chip starts that chip.
For the chip labelled ``n``, with ``a`` and ``b`` the interpolated samples of antennas A and B counted in
the order they entered the delay line, and ``v`` the index of the chip's odd sample:

``y[n] = sum over j of wA[j] a[v - j] + wB[j] b[v - j]``, for ``j`` of 0 to ``TAPS - 1``.

The coefficient used by the lanes is the 12-bit word ``w[15:4]`` of the stored 16-bit coefficient.
Each complex product ``(a_i w_i - a_q w_q, a_i w_q + a_q w_i)`` is exact (23 bits).
Lane 0 sums antenna A taps 0 to ``TAPS/2 - 1``, lane 1 antenna A taps ``TAPS/2`` to ``TAPS - 1``, and
lanes 2 and 3 the same for antenna B.
Each lane accumulates in 28 bits, which cannot overflow for ``TAPS`` up to 60, so the lane recurrence has
no saturation.
The combiner forms ``y = sat_16(round_6(lane0 + lane1 + lane2 + lane3))`` for I and Q.
It takes three cycles: the sums of lanes 0 and 1 and of lanes 2 and 3 are registered first, then their
total with the rounding constant, then the saturated chip.
A stored coefficient of 0x4000 (12-bit 0x400) is a gain of 16 from a 10-bit sample to the 16-bit chip.

Every lane performs one MAC a cycle for ``TAPS/2`` cycles a chip, and chips follow each other without a
bubble when their samples are present.
The equalizer's own cycles per combined chip is the number of cycles in which lane 0 performs a MAC,
divided by the chips completed.
The register pair PERF_BUSY and the register PERF_CHIPS give both counts.
It is ``TAPS/2`` (24 at 48 taps) against the 31.25 cycles of a chip.
When the samples of a chip arrive before the lanes can start it, the chip waits in the two spare delay line
entries.
If a third chip's samples arrive first, the sticky status bit EQ_OVERRUN is set and the chip is lost.

Tap banks
~~~~~~~~~

Each lane has one 64x64 tap bank.
Tap ``j`` of antenna A lives in bank ``j / (TAPS/2)``, of antenna B in bank ``2 + j / (TAPS/2)``, at index
``j mod (TAPS/2)``.
Words 0 to 31 form half 0 and words 32 to 63 half 1.
One half is active (read by the lane) and the other is the shadow.
A word holds ``{coef I, coef Q, grad I, grad Q}``, bits 63 to 48, 47 to 32, 31 to 16 and 15 to 0.
The active half select is cleared by the chip reset only, and the bank contents are kept through the
datapath reset.
Requests to one bank in the same cycle are served in the order lane, tap update, SPI tap port.
A request that loses waits for the next free cycle.

Despreader
----------

Scrambling code
~~~~~~~~~~~~~~~

The code is the downlink scrambling code of 3GPP TS 25.213, section 5.2.2, code number ``n`` (SCR_CODE,
0 to 8191).
``x`` and ``y`` are the two 18-bit m-sequences of that section, ``z = x((i + n)) xor y(i)`` and
``Z = 1 - 2 z``, so the chip ``i`` of the frame is ``s(i) = (Z_n(i), Z_n(i + 131072))``, where the second
term is taken from tapped sums of the ``x`` and ``y`` registers.
The code restarts every 38,400 chips.
The chip labelled ``L`` uses frame chip ``(SCR_PHASE + L) mod 38400``.
The generator computes its start state while the datapath reset is asserted, by stepping the sequences
from the frame start.
This takes up to ``n + SCR_PHASE`` cycles (about 1.2 ms at most), and STATUS.CODE_READY shows when it is
done.
The datapath stays in reset until the register bit DP_RESET is 0 and CODE_READY is 1.
A write to SCR_CODE or SCR_PHASE restarts the computation, and takes effect at the next datapath reset,
while a running datapath keeps its code.

Descrambler
~~~~~~~~~~~

Each equalized chip ``c`` is multiplied by ``conj(s)``, and halved, since ``|s|^2`` is 2:

* ``d_i = sat_16(round_1(c_i s_i + c_q s_q))``
* ``d_q = sat_16(round_1(c_q s_i - c_i s_q))``

The rounded value lies between -32767 and +32768, and only +32768, from two full-scale terms of one
sign, is clipped.
They are sign-extended to 24 bits and written into despreading buffer ``b mod 2`` at address ``L mod 256``.

Walsh-Hadamard transform
~~~~~~~~~~~~~~~~~~~~~~~~

Once a block's last label is written, that buffer is transformed in place while the next block fills the
other buffer.
Stage ``s`` (1 to 8) pairs the addresses ``a`` and ``a + 2^(s-1)`` whose bit ``s - 1`` is 0 and replaces them
by their sum and difference, ``(u + v, u - v)``.
Each butterfly takes four cycles of the single port, so the eight stages take 4,096 cycles.
No word can overflow 24 bits.
After stage ``s``, address ``m 2^s + r(k)`` holds the symbol ``m`` of the code ``k`` at spreading factor
``2^s``, where ``r(k)`` reverses the ``s`` bits of ``k``.

After stage ``s`` (2 to 8), and before stage ``s + 1``, the symbols of the enabled code table entries with
spreading factor ``2^s`` are read out in table order, and within an entry in time order ``m``.
After stage 8 address 0, code 0 at SF 256, is also read as the pilot symbol ``P``.
The transform and the read-out of a block end within about 4,700 cycles, against the 7,598 cycles of the
shortest block (see Derived limits).
The code table is copied when a block's transform starts, so a table write takes effect at the first block
whose transform starts after it.

Pilot loops
-----------

Input chip buffers
~~~~~~~~~~~~~~~~~~

Each antenna has a 512-word ring buffer.
The chip labelled ``L`` is written at address ``L mod 512`` as ``{even I, even Q, odd I, odd Q}``, bits 31 to
24, 23 to 16, 15 to 8 and 7 to 0, where each sample is ``x8 = sat_8(round_2(x10))``.
Words of labels below 0 read as zero.

Correlation pass
~~~~~~~~~~~~~~~~

After the last chip of block ``b`` is written, the pass correlates every tap's input with the pilot code
over the block.
For tap ``j`` and base label ``B = 256 b``:

``r[j] = sum over n of conj(s(B + n)) x8[2 (B + n) + 1 - j]``, for ``n`` of 0 to 255,

where ``x8[2 L]`` and ``x8[2 L + 1]`` are the even and odd samples of label ``L``.
Taps ``2 t`` and ``2 t + 1`` of one antenna both come from the word of label ``B + n - t``, so the pass
reads one word a cycle from each buffer and keeps two complex accumulators for each antenna.
Tap pairs are taken oldest first, from ``t = TAPS/2 - 1`` down to 0, because the ring overwrites the oldest
words first.
Each ``r`` is stored as ``r16 = round_2(r)``, in I and Q, in the coefficient fields of that tap's shadow word,
with the gradient fields 0, until the pilot error is known.
At 48 taps the pass reads 6,144 words a buffer and ends about 205 chip periods after the block's end
(see Derived limits).
The schedule limits ``TAPS`` to 54.
The pass runs every block, since the timing loop uses its results.

Timing loop
~~~~~~~~~~~

The early and late correlations of each antenna are ``E = r16[c - 1]`` and ``L = r16[c + 1]``, where
``c`` is the cursor tap (TIMING_CTRL.CURSOR).
The error is ``e = |E_A|^2 + |E_B|^2 - |L_A|^2 - |L_B|^2``, computed exactly, and the adjustment is
``delta = sat_15(e >>> TIMING_CTRL.SHIFT)``.
Summing the antennas before correlating would cancel the error when their paths are in antiphase, so each
antenna is squared alone.

Carrier loop
~~~~~~~~~~~~

From the pilot symbol ``P`` of block ``b`` the error is ``e = P_q - P_i``, since the pilot is sent at
45 degrees.
The phase step is ``sat_22(e >>> CARRIER_GAIN.KP_SHIFT)`` and the frequency step
``sat_16(e >>> CARRIER_GAIN.KI_SHIFT)``.
The frequency ``f`` is then saturated to 24 bits.

Applying the loops
~~~~~~~~~~~~~~~~~~

Corrections from block ``b`` are applied once the interpolator has emitted the odd sample of the first
chip whose label is ``256 (b + 2) - 1`` or higher, and before the next input sample is derotated.
The timing loop takes CURSOR when block ``b`` ends and SHIFT when its correlation pass ends, and the
carrier loop takes KP_SHIFT and KI_SHIFT when the pilot of block ``b`` leaves the transform.
The timing adjustment is applied only while TIMING_ENABLE is 1, and the carrier steps only while
CARRIER_ENABLE is 1.
A write to NCO_FREQ in the same cycle as a frequency step wins, and that step is lost.

Tap update
~~~~~~~~~~

An update runs for block ``b`` when UPDATE_ENABLE is 1 as block ``b`` ends and ``b`` is a multiple of
UPDATE_CTRL.INTERVAL + 1, taken at the same time.
MU_SHIFT, AVG_SHIFT and PILOT_TARGET are taken when the pilot leaves the transform.
The pilot error is ``e_i = sat_16(PILOT_TARGET - (P_i >>> 8))`` and ``e_q = sat_16(PILOT_TARGET - (P_q >>> 8))``.
For each tap, the update reads the active word ``{w, G}`` and the shadow word ``{r16}`` and writes the
shadow word with

* ``g_i = e_i r_i + e_q r_q`` and ``g_q = e_q r_i - e_i r_q``, exactly
* ``gs = sat_16(round_16(g))``
* ``G' = G + round_a(gs - G)``, with ``a`` = UPDATE_CTRL.AVG_SHIFT
* ``w' = sat_16(w + round_u(G'))``, with ``u`` = UPDATE_CTRL.MU_SHIFT

This step is the gradient of ``|target - P|^2`` with respect to the coefficients.
Each shift rounds to nearest, because a truncating shift pulls every coefficient down by up to one LSB a
block and drags the unused taps away from zero.
The update uses only the cycles that the lanes leave free (31.25 - TAPS/2 a chip), three accesses a tap.
The update starts when the pilot symbol of block ``b`` leaves the transform.
Its first write-back goes ahead only if UPDATE_ENABLE is still 1, and the update is otherwise dropped
without a swap, while an update that has begun writing runs to its end.
All four banks swap halves together in the cycle in which the lanes start the first chip labelled
``256 (b + 2)`` or higher, so the new coefficients act from block ``b + 2`` on.
A write-back that ends too close to that chip moves the swap to the next chip, and a later one skips the
swap and sets the sticky status bit UPDATE_LATE.
The pass of block ``b + 1`` then writes into the half that has just become the shadow.
STATUS.UPDATE_BUSY is 1 from the first write-back until two cycles after the swap, so its fall follows the
chip labels and not the length of the update, which at 32 taps is about 1,000 cycles.
The Hassaleh-DEMOD interface gives both in cycles (Update status).

Output formatter
----------------

The code table has 16 entries ``{enable, log2 SF - 2, code index}``.
A symbol ``v`` (24 bits) of spreading factor ``2^s`` leaves as
``sat(round_(s + SYM_SHIFT)(v))`` in I and Q, clipped to -127 to 127.
Dividing by the spreading factor keeps every spreading factor on one scale, and SYM_SHIFT sets the gain.
SYM_SHIFT is taken for each symbol as it is rounded, so a write during a block's read-out can change the
gain within its packet.
Symbols are written into the half of the 512x16 symbol buffer that belongs to the block, in read-out order,
``{I, Q}`` in bits 15 to 8 and 7 to 0.
A block holds at most 256 symbols.
Later ones are dropped and the sticky status bit SYMBOL_OVERFLOW is set.

Symbol port
~~~~~~~~~~~

``sym_clk`` is the core clock divided by four, high for two core cycles.
Each byte is launched one core cycle after a rising edge of ``sym_clk`` and is taken by the receiver at the
next rising edge.
When a block's read-out ends, its packet is sent: three header bytes and then two bytes, I then Q, for each
symbol in buffer order.
A block without symbols still sends its header.
``sym_valid`` is 1 for every byte of a packet and ``sym_start`` for its first byte only.
A packet can hold idle byte slots, with ``sym_valid`` 0, where the port's read of the symbol buffer meets a
burst of the formatter's writes, so a receiver takes only the bytes with ``sym_valid`` 1.
Between packets ``sym_valid``, ``sym_start`` and ``sym_data`` are 0.
A datapath reset ends a packet at the next launch, so the outputs keep their timing against ``sym_clk``.

.. list-table:: Packet header
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - block number ``b`` bits 7 to 0, counted from the datapath reset
   * - 1
     - bit 7 overflow in this block, bits 6 to 1 zero, bit 0 symbol count bit 8
   * - 2
     - symbol count bits 7 to 0

A packet of 256 symbols takes 515 bytes, or 2,060 core cycles, against 8,000 a block.

Word widths
-----------

Each datapath word is as wide as the rules above need, so that no sum overflows and only the saturations
that the rules name can clip.
A saturation that the ranges show can never act is kept as a guard.
Widths are per component (I or Q).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Derivation
   * - ADC sample
     - 8
     - From the port, -128 to 127.
   * - Derotated sample
     - 10
     - ``c`` and ``s`` reach 511, a gain of about 2, which keeps the precision of the 8-bit input.
       A rotation raises one component to at most 1.41 times the input peak, so the output stays within
       361 and ``sat_10`` never acts.
   * - Interpolated sample
     - 10
     - The absolute sum of the 4 kernel coefficients is at most 320, a gain of 1.25 (phase 34), so the
       output stays within 451 and ``sat_10`` never acts.
   * - Input chip buffer sample
     - 8
     - ``round_2`` of the 10-bit sample, within 113, so ``sat_8`` never acts.
       Two samples of I and Q then fill one 32-bit word, one chip a word.
   * - Stored coefficient
     - 16
     - Update steps smaller than the LSB of the lanes accumulate in the 4 bits below it.
   * - Coefficient used by the lanes
     - 12
     - ``w[15:4]``. With 10-bit samples it sizes the Booth-encoded 10 x 12 multipliers (design review,
       DR-9).
   * - Lane product
     - 23
     - ``a_i w_q + a_q w_i`` reaches 2 x 512 x 2048 = 2^21 with all four operands at their negative
       limits, one above the 22-bit range, so the product is exact in 23 bits.
   * - Lane accumulator
     - 28
     - At most 30 products (``TAPS`` of 60) of magnitude 2^21 stay below 2^26, so the sum never overflows
       and the one-cycle recurrence needs no saturation.
   * - Combiner sum
     - 30
     - Four lane sums stay below 2^28.
   * - Combined chip
     - 16
     - ``round_6`` of the combiner sum, then ``sat_16``.
       A coefficient of 0x4000 on one tap turns a sample of 451 into 7,216, which leaves a factor of about
       4.5 for the combining gain of the taps before ``sat_16`` acts.
   * - Descrambled chip
     - 16
     - ``c_i s_i + c_q s_q`` spans -65,534 to 65,536, and ``round_1`` halves it to -32,767 to 32,768, so
       ``sat_16`` clips only +32,768 (design review, DR-4).
       The chip is sign-extended to 24 bits when written.
   * - Despreading word
     - 24
     - The transform adds one bit in each of 8 stages.
       Its largest output is 256 x 32,767 for code 0 and 128 x 65,535 for every other code, both below
       2^23, so no word overflows.
   * - Pilot correlation ``r``
     - 18
     - A term of the sum reaches 2 x 128 = 256, and 256 terms reach 65,536, which needs 18 bits.
   * - Stored correlation ``r16``
     - 16
     - ``round_2`` of ``r``, within 16,384, so it fits the coefficient fields of the shadow word.
   * - Update product and sum ``g``
     - 32 and 33
     - A 16 x 16 product of the pilot error and ``r16`` is exact in 32 bits, and the sum of two in 33.
       ``round_16`` and ``sat_16`` bring it to the gradient field.
   * - Symbol
     - 8
     - ``round_(s + SYM_SHIFT)`` divides by the spreading factor, so every code leaves on one scale.
       The clip to -127 to 127 keeps the range symmetric, and a symbol is two bytes on the port.

Memory BIST
-----------

The BIST runs March C- with backgrounds of all zeros and all ones on one macro at a time:
``up(w0)``, ``up(r0, w1)``, ``up(r1, w0)``, ``down(r0, w1)``, ``down(r1, w0)``, ``up(r0)``.
Macros are tested in the order tap banks 0 to 3, input chip buffers A and B, despreading buffers 0 and 1,
symbol buffer, which is also the bit order of BIST_DONE and BIST_FAIL.
Ten operations a word over 2,304 words take 23,040 cycles, plus a few cycles for each macro.
A_BIST_EN changes only while A_MEN and A_BIST_MEN have been low for a cycle and stay low for a cycle after.
While the BIST runs, the datapath is held in reset and the tap port rejects writes.
The BIST overwrites every macro, so coefficients must be loaded again after it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - clk_core
     - port ``clk``
     - 8.333 ns
     - func, bist
   * - clk_core
     - port ``clk``
     - 40 ns
     - shift, capture
   * - clk_adc
     - port ``adc_clk``
     - 130.208 ns
     - func, bist
   * - clk_spi
     - port ``spi_sclk``
     - 50 ns
     - func, bist
   * - clk_sym
     - clk_core / 4 at port ``sym_clk``
     - 33.333 ns
     - func, bist

The chip has four modes, set by the static pins ``test_mode`` and ``scan_en``, and each mode has its own
constraints.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - clk_core
     - clk_adc and clk_spi
     - Use
   * - func
     - 0
     - 0
     - 8.333 ns
     - from ``adc_clk`` and ``spi_sclk``
     - normal operation, BIST idle
   * - bist
     - 0
     - 0
     - 8.333 ns
     - from ``adc_clk`` and ``spi_sclk``
     - the BIST drives the macros' BIST ports under SPI control, with the datapath held in reset
   * - shift
     - 1
     - 1
     - 40 ns
     - from the branches of G0 and G3
     - scan load and unload on staggered edges, SRAM enables held low, resets from ``rst_n``
   * - capture
     - 1
     - 0
     - 40 ns
     - from the branches of G0 and G3
     - stuck-at capture on the clocking of shift

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - Chip
     - ``rst_n`` low, asserted asynchronously
     - everything, both FIFO pointers together, every register
     - 420 ns with ``clk`` and ``adc_clk`` running, three periods of each plus margin
   * - Datapath
     - CTRL.DP_RESET, or a running BIST
     - the core datapath, the FIFO read side (set to the synchronized write pointer), labels, loops, the
       symbol port
     - one SPI frame, since it is a register bit
   * - ADC
     - CTRL.ADC_RESET, synchronized into clk_adc
     - the capture registers, and FIFO writes stop with the write pointer kept
     - three adc_clk periods
   * - SPI frame
     - ``spi_cs_n`` high, or the chip reset
     - the SPI bit counter and shift register
     - one spi_sclk period of ``spi_cs_n`` high

A reset of one domain alone leaves the other domains running.
The datapath reset keeps the read-write registers, the code table, the tap banks, the FIFO write side and the
symbol clock.
The ADC reset leaves the core running, which then waits for samples.
No port accepts a transfer while the logic behind it is in reset: the capture takes no sample during the
ADC or chip reset, and an SPI frame that is in progress when the chip reset ends is ignored.
Register writes are accepted during the datapath reset, so the chip is configured before it starts.

Memories
--------

Every macro sits behind a wrapper (``sram_64x64``, ``sram_512x32``, ``sram_256x48``, ``sram_512x16``).
The wrapper ties the bit masks to all ones, since every write is a whole word, and ties A_DLY to 1.
It registers every read word at the macro pins, so a read issued in cycle ``t`` is available in cycle
``t + 2`` and no logic follows the macro's 5.2 to 6.5 ns clock-to-output in the same cycle.
While ``test_mode`` is 1 the wrapper holds A_MEN, A_BIST_MEN and A_BIST_EN low, so a scan pattern can
never switch A_BIST_EN while an enable is high.
This holds for all nine macros and for every access, functional or BIST.
The macro then neither reads nor writes, so its words keep their contents, and the wrapper's read register
keeps its value, since it loads only after an enabled read.
The read register is clocked through a clock gate that the registered read opens.
A_WEN, A_REN, the addresses and the data follow the logic, which has no effect while the enables are low,
and the BIST compare in the wrapper keeps running on the held read register.
Since ``test_mode`` changes only while ``rst_n`` is low (Hassaleh-DEMOD integration notes, Test access),
and the port reads only words that the formatter has written since that reset, the symbol port never sends a
word of the symbol buffer that was read or written in test mode.
The BIST compares a returning read with the expected background inside the wrapper, so only one error bit
for each macro travels back to the BIST engine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Word
     - Accesses in a block at 48 taps
   * - tap banks 0 to 3
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - coefficient and gradient, I and Q
     - 6,144 lane reads, 24 pass writes and 72 update accesses, against 8,000 cycles
   * - input chip buffers A and B
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - one chip, two samples of 8-bit I and Q
     - 256 writes and 6,144 pass reads
   * - despreading buffers 0 and 1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - one chip or symbol, 24-bit I and Q
     - 256 writes in one block, then 4,096 transform accesses and up to 257 reads in the next
   * - symbol buffer
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - one symbol, 8-bit I and Q
     - up to 256 writes and 256 reads, in different halves

The macros cover 0.548 mm2.
The lanes take a tap bank in 24 of every 31.25 cycles, so the update and the SPI tap port share about
1,850 free cycles a block, and need 96 and a few.
The pass reads one word a cycle from both input chip buffers, and the capture's writes take precedence.

Derived limits
--------------

The equalizer needs ``TAPS/2`` cycles a chip, 24 at 48 taps and 27 at 54, against 31.25.
The pass reads ``128 TAPS`` words a buffer, one a cycle except in the cycles of the capture's writes.
It must end, and the write-back of an update after it, before the next block ends, since the swap is due
and the next pass starts then.
A block spans at least 248 chips (see Chips, labels and slip), which is 7,598 cycles with ``adc_clk`` 2%
fast, or 243 chip periods of 31.25 cycles.
In the pl unit bench the pass ends 205 chip periods after the block's end at 48 taps and 231 at 54, and
the last write-back of an update 207 and 234.
Each two more taps add 256 reads, about 8 chip periods, so 56 taps would leave one chip period.
``TAPS`` is therefore held to 54, below the 60 that the tap banks' 32-word halves would allow.
The ring overwrites label ``L`` when label ``L + 512`` is written, and the pass reads the oldest tap pair
first, so it stays ahead of the ring.
Its last pair, ``t = 0``, starts about 220 chip periods after the block's end at 54 taps, before label
``B + 512`` can be written.
The front end issues samples at least 14 cycles apart, so a burst after a stall never delivers chips
faster than the lanes finish them at 54 taps.

Test
----

Every flip-flop is a scan flip-flop on one of eight chains, stitched by location and equal in length within
5%, with one exception.
The SPI frame guard (an sg13g2_sdfbbp_1 with asynchronous set and clear) stays off the chains, because its
output clears the SPI bit counter and shift register, so a value shifted through it would clear chain flops
in mid-shift.
The flops form four shift groups by unit.
G0 is the front end, delay line A and lanes 0 and 1, G1 is delay line B, lanes 2 and 3 and the combiner,
G2 is the despreader and the pilot loops, and G3 is the formatter, the register file, the SPI slave, the
BIST and the clock and reset control.
Each group has its own branch from the clock wrapper at the northwest corner of the core.
While ``test_mode`` is 1, G0 and G2 are clocked on the rising edge of ``clk`` and G1 and G3 on its falling
edge, so the shift current is split between two edges 20 ns apart at 25 MHz.
The polarity follows the static ``test_mode`` pin, so no branch glitches when ``scan_en`` changes.
No delay cell (sg13g2_dlygate) sits in any clock branch, and the groups are balanced by buffers and wire.
A functional path between a rising and a falling group is then a half-cycle path of 20 ns, with 20 ns of
hold margin.
In test modes the clk_adc domain is clocked from G0's branch through a mux beside the capture flops, and
the clk_spi domain from G3's branch through a mux beside the SPI logic.
Every chain starts and ends in a rising-edge group, so the scan port registers share one edge.
A chain never ends on the first stage of a synchronizer.
Clock gates are sg13g2_slgcp_1 with SCE driven by ``scan_en``.
Scan inputs are ``scan_in[7:0]`` and scan outputs appear on ``sym_data[7:0]`` while ``test_mode`` is 1.
In shift and capture the resets come from ``rst_n`` directly.
A tester releases ``rst_n``, raises ``spi_cs_n`` once to clear the frame guard and then holds it low, and
holds ``adc_clk`` and ``spi_sclk`` low, before it shifts.
It drives inputs 5 to 15 ns after the rising edge of ``clk`` and strobes outputs 5 ns before the next
rising edge.
``scan_en`` is the exception and changes 25 to 35 ns after the rising edge, in the low half of ``clk``.
A falling-group flop takes its bit at the falling edge after each rising shift edge, so ``scan_en``
must stay high through that falling edge for the load to end, and the capture cycle then holds a rising
edge for G0, G2 and clk_adc followed by a falling edge for G1, G3 and clk_spi.
A change within the window of the other inputs made the falling edge of the last load cycle a capture
edge, so every falling-group flop captured from a state that lacked its own loaded bit, and the first
falling unload edge overwrote its capture before it shifted out.
The scan script writes the chain description, which lists every cell of every chain in order with its
clock tree, group and edge, and counts the crossings between trees by kind.

Lockup latches
~~~~~~~~~~~~~~

The chains pass through six clock trees, the four group trees and the clk_adc and clk_spi trees.
A flop belongs to the first clock root that its clock pin reaches when it is traced back through buffers,
inverters, clock gates and muxes, and the adc and spi muxes are roots of their own.
In the test modes clk_adc shifts on the edge of G0 and clk_spi on the edge of G3.
The scan script walks the flops of each tree in a chain as one run, to keep the crossings few, and treats
each crossing by its kind.

.. list-table:: Crossings between clock trees in a chain
   :header-rows: 1

   * - Crossing
     - Lockup latch
     - Reason
   * - Rising to falling (G0 to G1, clk_adc to G3)
     - yes
     - The falling flop samples 20 ns after the rising flop launches, so without a latch a bit would pass
       both flops in one cycle.
   * - Same edge, between groups (G0 to G2, G3 to G1)
     - yes
     - The two trees are balanced only to the skew limit, so without a latch the hold margin would be one
       clock-to-output time less the skew between them.
   * - Same edge, into or out of clk_adc or clk_spi (G0 to clk_adc, clk_spi to G3, G2 to clk_adc)
     - yes
     - These trees start behind a test mux at the end of their group's branch, so their sinks arrive later
       than those of the groups on their edge.
   * - Falling to rising (G1 to G0, clk_spi to G2)
     - none
     - The path already has half a cycle in the shift direction and 20 ns of hold margin. A latch opened by
       the falling clock would close as the falling flop launches, so the rising flop after it would take
       the bit before and the chain would shift one cycle more than it has flops.

A lockup latch is an sg13g2_dllrq_1 with its reset tied off.
It is placed beside the launching flop and connected to that flop's clock net, so it is a sink of the
launching tree, and it is transparent while that clock is low.
It therefore closes on the launching edge and opens half a cycle later, and in between it holds the bit
that the launching flop had before the edge.
At a same-edge crossing the capturing flop takes the bit on the same edge as it would without the latch,
and the latch only delays the change that reaches it.
At a rising to falling crossing the latch opens on the edge at which the falling flop samples, so that
path is a zero-cycle hold path in shift.
A latch adds no shift cycle, so every chain shifts exactly as many cycles as it has flops.

Clock structure and insertion budget
------------------------------------

The ``clk`` pad is the first pad of the north edge, at the northwest corner of the die.
It drives only the group clock wrapper (``crt_group_clock``), which is placed in the top row of the core at
its northwest corner, beside the pad.
The wrapper holds one inverter and four 2:1 muxes, one for each group, so the four branches pass the same
cells in func and bist.
While ``test_mode`` is 1 the muxes of G1 and G3 select the inverted clock.

A trunk with a non-default rule (twice the width at twice the spacing on Metal2 to Metal5, default
width and spacing on TopMetal1) carries each branch from the wrapper to the centre of its group's sinks,
where the group tree starts.
Each branch has an sg13g2_buf_16 beside its mux, which drives the trunk, and one at the trunk end, which
drives the group tree.
The TopMetal1 power straps cross the whole core from north to south, so the trunk uses TopMetal1 for its
north-south run, in a gap between two straps, and Metal5 for its east-west run.
Ending each trunk at its own group's centre, rather than at the core centre for all four, shortens the
farthest branch of the groups whose sinks lie away from the centre (G3 in the north, G0 in the south),
whose latest sinks had set the height that the other groups were balanced up to.

Each group tree is built from its sinks up to the trunk end, so that every flop and macro clock pin
of a group passes the same number of buffer stages below the trunk end.
Sinks are cut by location into clusters of at most eight, each driven by an sg13g2_buf_8 at its centre.
Each level above cuts the buffers of the level below, again at most eight to a net, and drives them
from an sg13g2_buf_16 at their centre, until the trunk end drives at most eight.
No repeater is placed along a wire and no net serves sinks of more than one level, since the earlier
trees spent most of their delay on repeaters every 100 um and on balance buffers towards the deepest
branch.
The tap banks and despreading buffers on the east edge leave strips that open only to the west.
Sinks in a strip are clustered only with sinks of the same strip, and the top buffer of each strip
stands at its west end, so its feed enters the strip on Metal5 inside it instead of crossing the macros.
Only the trunk nets take the rule.
A tree net of 1,500 um on Metal5 would gain about 50 ps from it, while the top nets of all four trees
leave their trunk ends beside the trunk, where the trunk needs the room.

The trunk and every clock net above the leaves that spans 400 um or more are routed on Metal5 and
TopMetal1 only.
At global route an upper tree net of about a millimetre took 0.3 to 0.4 ns on Metal5, and TopMetal1
has a thirtieth of its resistance (0.013 against 0.44 ohm/um in the extraction), so these nets cost
little more than the buffer that drives them.
They keep the default width, since the extraction holds one width for each layer and the rule would
lower only their capacitance.
A default-width TopMetal1 wire with its spacing (1.64 um each) takes two of the 2.28 um routing tracks,
so a gap of 33.8 um between two TopMetal1 straps, with 12 or 13 tracks, holds six or seven default-width
nets, trunks included.
The trunk's rule keeps TopMetal1 at default width and spacing: there the wire has a thirtieth of
Metal5's resistance either way, while twice the width and spacing takes three tracks, more than the
global route leaves a gcell column of TopMetal1 once half its tracks are held back for the spacing.
Under that rule G0's trunk found no TopMetal1 column on its way on trial 3 of the power recovery, ran
south on Metal4 and Metal5, and reached 0.525 ns of transition at its end on the routed layout.
The global route therefore routes the trunks again first, with the upper clock nets taken off, and puts
the upper nets back after them, so that each trunk takes its gap before those nets fill it.
The routing stages count the clock nets that run north and south in each gap, by width, against that,
and the global route gives TopMetal1 half its tracks (less 10%), so that it puts no more nets, clock or
signal, into a gap than fit (clock trials record, attempt 20).
The clock nets below 400 um and the leaf nets, which end at flop and macro clock pins, use every layer.

The tree's shape follows from its unit delays, measured at the slow corner on the extraction of the
routed release 1.1 layout with the func constraints (scripts/clock_stage_delays.tcl, whose output is kept
with the runs as the clock stage delays record).

.. list-table:: Unit delays of the clock tree at the slow corner
   :header-rows: 1

   * - Element
     - Load
     - Delay (ps)
   * - sg13g2_buf_16, fanout 1
     - one buf_16 input, 3.5 um of wire
     - 98
   * - sg13g2_buf_16, fanout 4
     - four buf_16 inputs, 10 fF of wire
     - 120
   * - sg13g2_buf_16, fanout 8
     - eight buf_16 inputs, 19 fF of wire
     - 144
   * - sg13g2_buf_16, fanout 8
     - eight flop clock pins, 19 fF of wire
     - 110
   * - Metal5, 100 um
     - 0.439 ohm/um, 0.213 fF/um
     - 9.4
   * - Metal5 under the trunk rule, 100 um
     - 0.441 ohm/um, 0.131 fF/um
     - 6.1
   * - TopMetal1 under the trunk rule, 100 um
     - 0.013 ohm/um, 0.094 fF/um
     - 3.7

The extraction rules hold one width for each layer, so the trunk rule lowers only capacitance, through
its wider spacing, and not resistance.
In a chain of equal stages a buf_16 drives 1,060 um of Metal5 into the next buf_16 before the slew there
reaches 150 ps, and the delay per micron falls as the spacing grows, so the spacing of least delay is the
longest that meets the slew limit.
At that spacing Metal5 costs 28 ps per 100 um, while a repeater every 100 um costs about 110 ps per 100 um.
The fanout limit of 8 then sets the depth: four levels cover 2,048 sinks, and the least delay from the
core centre to a sink 1,500 um away is 0.99 ns through five buffer levels on Metal5.
The trees therefore have no repeaters, and every level ends its net at up to eight inputs.

A clock gate counts as two buffer stages, since an sg13g2_slgcp_1 takes 0.26 to 0.33 ns at the slow
corner into 23 to 39 fF.
Each gate drives one sg13g2_buf_16 beside it, which drives the leaf buffers of at most 64 registers.
The registers of a gate are cut first by region (west of the stack, or one strip) and then by location
into parts of at most 64.
The gate keeps the first part, and each further part gets a copy of the gate at its centre, with the
same enable and ``scan_en``.
A gate and its subtree join the group tree at the level that matches the height of the subtree, so
gated and ungated sinks of a group pass the same number of stage equivalents.

A register group that loads only under a condition is clocked through a gate whose enable is that
condition, or a wider one built from registers, so a gated register loads in exactly the cycles in
which it loaded before and keeps its value otherwise.
The latch of an sg13g2_slgcp_1 is transparent while its clock is low and holds from the rising edge, so
an enable is timed to the next rising edge at its gate.
A gate stands four stage equivalents above the leaf pins (its own two and the buf_16 beside it above a
leaf), so it leads the flops that launch its enable by about 0.55 ns, and an enable has 6.3 to 6.8 ns at
the slow corner.
The enables of the register file's control gate and of the front end's decision gate also hold the gate
open while the datapath is not running, because a simulation that holds ``rst_n`` low from time zero
gives a register its reset value only at a clock edge.

Gates cover the ADC capture registers, the FIFO read pair, the front end's datapath stages, the delay
lines, the scrambling code generator, start search and code table, the descrambler, the transform's
operands, results and pilot, the chip writer, the correlator, the update engines' words and the
formatter's rounding pipeline.
Release 1.5 adds the gates below, from the power breakdown of release 1.4 (power recovery record).

.. list-table:: Gated register groups added in release 1.5
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - Front end
     - held loop corrections, position labels; NCO frequency and phase
     - a decision, a loop result or the datapath reset; a sample advance, a correction, a frequency write
       or the datapath reset
   * - Equalizer
     - lane accumulators; busy and chip counters; chip queue and labels of the sequencer; combiner output
     - accumulate; count; a sample, a start or the last tap; a pair or rounded word
   * - Pilot loops
     - staged engine words; multiplier and gradient sum; carrier loop; timing loop; pilot error and block
       modulo
     - an update read or result load in the cycle before; a job or product in flight; a pilot or shift; a
       pass start, end, product or shift; a pilot, a pass start or a division step
   * - Register file
     - control fields, code table, tap staging; SPI request words, read word and PERF_BUSY_HI
     - a register write, a pending tap command or the datapath reset; a request, a read stage or the
       datapath reset
   * - Memory BIST
     - every register
     - a running or starting BIST
   * - SRAM wrappers
     - read register
     - the registered read

Registers that load in every cycle stay ungated: the pipeline stages of the lanes and the combiner, the
front end datapath's products, the correlation terms, the lane control pipes and the arithmetic's tags.
So do a few event-driven groups whose gate would save little: the correlation pass sequence, the
transform sequence, the symbol port's packet registers, the formatter's symbol counters, the tap port,
the NCO's cosine and sine and the register file's sticky status bits.
The synchronizers, the symbol port's output registers, the clk_spi registers and the clk_adc registers
other than the capture stay ungated, since those two domains draw 0.03 mW in all.

The four trees are brought to the same height by buffers at the trunk end, since func and bist clock
all four groups on one edge.
The global route stage then times the clock nets on their routes, which the placement estimate reads
0.25 to 0.5 ns fast on the upper levels, and balances the branches.
An early branch gets buffers ahead of it until its latest sink comes up to the latest of its siblings,
first below each top buffer of a group and then between the top buffers.
That leaves each branch up to a buffer early against its siblings at every level, and over the six
levels that G2 has with its clock gates those shortfalls added up to a spread of 0.43 ns within the
group at global route (power recovery record, trial 10).
Each tree is therefore lifted from the top down as well: on a full timing, every branch whose latest sink
is a buffer or more before the tree's latest sink gets buffers ahead of it at the highest level where it
is early, so that every sink ends within about a buffer of the tree's latest, which does not move.
The groups are then balanced at their trunk ends, on a full timing after those buffers.
A buffer ahead of a branch drives one input over a short wire, so it is an sg13g2_buf_4 of about 0.12 ns
at the slow corner, which draws about 5 uW at 120 MHz against 21 uW for a buf_16 (power recovery record,
trial 1).
A buffer behind a group's top net drives the whole net and is a buf_16 of about 0.1 ns.
The first buffer ahead of a load that stands 400 um or more from its net's driver goes halfway between
the two, so that the net above carries half the wire to that load and the buffer, a buf_16, drives the
other half.
At the load's own cell it left the whole wire on the net above, and on the top nets of G2 and G3, whose
loads stand up to 1,000 um from the trunk end, its input reached 0.385 ns against the clock-path
transition limit below on the release 1.3 layout (clock trials record, attempt 19).
At the trunk ends G0 and G2 are brought up to the latest group, or to 0.15 ns after the latest of G1
and G3 where that is later, and G1 and G3 to 0.15 ns below G0 and G2.
The balance buffers come in steps of about 0.1 ns, so G1 and G3 end 0.15 to 0.25 ns early.
In func and bist the four groups share one edge, and that lead with the 0.2 to 0.3 ns of skew within a
group stays within the 0.5 ns aim below, while in shift and capture it comes off the insertion of G1
and G3, which start 0.7 ns later at the falling edge of the pad.
With a lead of 0.25 ns the func skew reached 0.556 ns at global route (clock trials record).
Functional paths between G1 or G3 and G0 or G2 then see up to 0.25 ns more clock skew, which the hold
repair of the flow covers.
At global route the trees are held to 3.45 ns of insertion and 0.50 ns of skew on every edge in every
mode, since from global route to the routed layout of release 1.2 insertion fell by 0.08 to 0.11 ns and
skew grew by up to 0.073 ns.

The balance leaves a branch that stands less than a buffer before its aim alone, so in func and bist a
branch of G1 or G3 can stand the lead of its group and most of a buffer before the latest sink of G0 or
G2.
The ECO stage therefore times the rising edge of func on the routed extraction at the slow corner, one
mode and corner in one session as the clock check does, before its repairs (flow/clock_skew.tcl).
Every branch whose earliest sink stands more than 0.56 ns before the latest sink of the four groups
gets an sg13g2_buf_4 ahead of it for each 0.12 ns that it is short, beside the pin that it drives, at
the highest level where its latest sink then stays below the latest sink of its own group.
No group spreads further, so the edges of shift and capture keep their skew.
The 0.04 ns under the 0.6 ns limit covers the gap between the routed and the final extraction, which
read each sink of the release 1.7 layout within 0.016 ns of each other.

The adc clock mux drives the top buffers of the clk_adc tree, which stand beside it, and the capture
gates of the ADC FIFOs are the tree's only gated branches.
A mux that drove the tree's top net of 1,300 um itself took clk_adc to 4.06 ns at global route.
The capture gates are copied for every eight registers, so that each copy drives one leaf buffer and
the adc tree with its mux is no taller than G0's own tree.
The adc reset and run synchronizers are clk_adc sinks, and they are placed a row above the adc mux.
Left to the placer, they sat beside the other reset logic 1,100 um from the mux, and the adc tree,
balanced up to them, took its latest branch across the macro stack.

In the test modes G0 clocks the adc tree and G3 the spi tree through their muxes.
Each mux is left out of its group's tree and hangs on the trunk end's net beside the group's top
buffers, through as many sg13g2_buf_16 beside the trunk end as make its branch (those buffers, the mux
and the tree below it) as tall as the group's tree.
A mux built into its group's tree as one more load hung from a buffer at the centre of its neighbours,
up to a millimetre from the mux, and the adc sinks arrived 0.7 ns after G0's in release 1.2.
At global route, with ``test_mode`` held at 1, a mux branch whose latest sink is early against its
group's latest gets buffers ahead of the mux, each about 0.1 ns.

The other clock cells sit beside the logic that they clock, so that no test branch crosses the die.

.. list-table::
   :header-rows: 1

   * - Cells
     - RTL
     - Place
     - Function
   * - ADC clock mux
     - ``crt_adc_clock``
     - in the first rows of the core east of the input chip buffers (55% of the core width from the
       west), the nearest free rows to the adc_clk pad, which lies under those buffers on the south edge
     - inverts ``adc_clk`` for the falling-edge capture, and selects the branch of G0 while
       ``test_mode`` is 1
   * - SPI clock mux
     - ``crt_spi_clock``
     - near the north edge, 18% of the core width from the west, beside the SPI logic
     - selects ``spi_sclk``, or the branch of G3 while ``test_mode`` is 1
   * - Clock gates
     - ``crt_clock_gate``
     - with the logic that they gate
     - sg13g2_slgcp_1, held open by ``scan_en``

Insertion delay is measured at the slow corner from the arrival at the clock port (``clk``,
``adc_clk`` or ``spi_sclk``) to every flop and macro clock pin that the port clocks.
The port arrival keeps the slew of the board driver of the constraints but not its delay, which is
0.246 ns on the falling edge.
The figure is the late arrival without the 5% derate that the timing sign-off applies to paths.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - Segment
     - Budget (ns)
   * - ``clk`` input pad (sg13g2_IOPadIn), rising edge
     - 0.3
   * - Group clock wrapper
     - 0.5
   * - Trunk to the core centre
     - 0.7
   * - Group tree
     - 1.5
   * - Total, against the limit of 3.5 ns
     - 3.0

The falling edge of the input pad is slower, 0.84 ns against 0.15 ns rising at the slow corner, at the
0.53 ns input transition that the board driver of the constraints gives.
In shift and capture G1 and G3 are timed from that edge, so with every segment at its budget their
insertion would be 0.84 + 0.5 + 0.7 + 1.5 = 3.54 ns.
The falling groups therefore end their trees 0.15 to 0.25 ns ahead of the rising groups (below), which
brings them to 3.29 to 3.39 ns with the other segments at their budgets.
The falling delay grows with the load on the pad (0.79 ns at 96 fF), which is why the pad drives the
wrapper alone.
Every figure of this section except the pad delays is a budget, which the clock insertion and skew script
checks on the routed design in every mode and corner.

Skew is held within 0.6 ns over all flop and macro clock pins clocked on the same edge, in every mode.
In func and bist the four group trees are balanced to each other.
In shift and capture the rising groups (G0 and G2) and the falling groups (G1 and G3) are balanced
separately, since their edges are 20 ns apart by design.
In func and bist clk_adc and clk_spi are measured from their own pads against the same limits, and in
shift and capture they belong to the trees of G0 and G3.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

Every pin of the clock network, from the output of each clock input pad through the wrappers, muxes,
gates and buffers to the flop and macro clock pins, has a transition of at most 0.30 ns at both corners
in every mode.
The tree nets are sized for 150 ps at the next buffer input, so the limit is set by the two cells that no
change to the tree can make faster: the input pad, whose falling output is slow even at its lightest
load, and the clock gate, which the kit offers in one drive strength only.
At the slow corner each of them must stay at or below 0.25 ns at its own output, which leaves 50 ps of
the limit for the wire to its loads and for a slow input edge.

.. list-table:: Output transition at the slow corner (1.08 V, 125 C) in the kit's Liberty
   :header-rows: 1

   * - Cell and edge
     - Load (fF)
     - Transition (ns)
   * - sg13g2_IOPadIn, falling, lightest load of its table
     - 24
     - 0.208
   * - sg13g2_IOPadIn, falling
     - 48
     - 0.248
   * - sg13g2_IOPadIn, falling
     - 96
     - 0.319
   * - sg13g2_slgcp_1, rising
     - 23.4
     - 0.163
   * - sg13g2_slgcp_1, rising
     - 39
     - 0.259
   * - sg13g2_slgcp_1, rising
     - 64.8
     - 0.419

These are the slower edges of the two cells, and the input edge barely moves them (at most 4 ps over
the input transitions that the clock network carries).
Between the table points the pad reaches 0.25 ns at about 50 fF and the gate at 37 fF.
A clock gate therefore drives at most 37 fF, which is the input of the sg13g2_buf_16 beside it (16 fF)
and up to about 100 um of Metal5.
Each clock pad drives its wrapper alone, and the adc_clk pad, the farthest from its wrapper, gave
0.249 ns on the release 1.2 layout (clock-path transition limit record).
With the wrapper at 70% of the core width its net took about 430 um of wire, and the pad reached
0.299 ns on the routed layout of trial 3 of the power recovery, so the wrapper now stands in the nearest
free rows to the pad, about 150 um of wire away.
A pin at 0.30 ns has twice the transition that its net was sized for, so the limit finds a tree net
that has outgrown its driver, while the pads and gates stay clear of it by the margin above.

The limit stands in the constraints of every mode as ``set_max_transition -clock_path`` on all clocks.
The timer's slew check applies that limit to no pin of a propagated clock (it takes the clock's data-path
limit there and skips ideal clock pins), so the slew reports of the flow do not list it.
The electrical check of the sign-off times the same constraints with the same timer and names only the
limits of Liberty and the constraints, so it is not counted on to judge this limit either.
The clock insertion and skew script measures it instead, at both corners in every mode, and fails on
every pin over the limit.
The input pin of a clock pad is reported but not held to the limit, since it carries the edge of the
board driver in the constraints, an sg13g2_buf_4 into the pad (0.531 ns at the slow corner in the
clock-path transition limit record).

Interface timing
----------------

Every port is timed at the slow corner against its clock at the pad, with the board driver
sg13g2_buf_4 on every input and a board load of 10 pF on every output.
The output pad (sg13g2_IOPadOut16mA) takes about 4.2 ns into 10 pF at the slow corner, by its Liberty.
The budgets below follow from the clock periods at the pads, and the last column names the on-chip delays
that they must cover.

.. list-table::
   :header-rows: 1

   * - Interface
     - Constraint
     - Launch and capture
     - Budget at the slow corner
   * - ADC A and B
     - input delay 0 to 52 ns after the rising edge of ``adc_clk``
     - captured on the falling edge, 65.104 ns after the rising edge
     - setup 65.104 - 52 = 13.1 ns, about 11 ns after the input pads, wiring and uncertainty (estimate).
       Hold 130.208 - 65.104 = 65.1 ns.
   * - SPI inputs (``spi_mosi``, ``spi_cs_n``)
     - input delay 0 to 20 ns after the falling edge of ``spi_sclk``
     - sampled on the rising edge, 25 ns after the falling edge
     - setup 25 - 20 = 5 ns, with the input pad and the short clk_spi tree roughly cancelling.
       Hold 25 ns.
   * - SPI output (``spi_miso``)
     - output delay 25 ns against the rising edge of ``spi_sclk``
     - launched on the rising edge one period before the edge that takes it
     - 50 - 25 = 25 ns for the input pad, clk_spi tree, clock-to-output and output pad, about 17 ns after
       them (estimate)
   * - Symbol port (``sym_valid``, ``sym_start``, ``sym_data``)
     - output delay 0 to 15 ns against clk_sym at ``sym_clk``
     - launched one core cycle after the rising edge of ``sym_clk``, taken at the next rising edge
     - setup 33.333 - 8.333 - 15 = 10 ns, hold 8.333 ns.
       ``sym_clk`` leaves through the same pad type into the same load, so the pad delays cancel.
   * - Scan, in shift and capture
     - inputs change 5 to 15 ns after the rising edge of ``clk``, outputs are strobed 5 ns before the next
       rising edge
     - scan inputs are taken and scan outputs launched by rising groups
     - scan inputs have 25 ns of setup and 5 ns of hold against at most 3.5 ns of insertion.
       Inputs into falling groups have about 5 ns of setup before the falling edge at 20 ns.
       Outputs have 35 ns, less about 4.2 ns in the output pad.

The release of the SPI frame reset at the falling edge of ``spi_cs_n`` is timed as recovery against the
first rising edge of ``spi_sclk``, within the budget of the SPI inputs.

In func and bist every path between clk_core, clk_adc and clk_spi ends in a two-stage synchronizer, or
in a word that a synchronized Gray pointer or toggle qualifies.
Such a path is bounded at 8 ns of data delay without clock latency, below one core period, and has no hold
check.
In shift and capture clk_adc and clk_spi are branches of G0 and G3, so these paths are timed for setup
and hold like any other path of those groups.
The bound keeps the bits of a Gray pointer in order, and every held word settled before the synchronized
pointer or toggle can select it.
Paths from ``rst_n`` carry the same bound, since the chip reset is asserted asynchronously and released
through the synchronizers.

Pads and floorplan
------------------

The pinout is inherited from the previous single-antenna part.
Every edge holds its pads in the order below, and each row of pads is spread evenly along its edge.

.. list-table:: Pads, west to east on the north and south edges and south to north on the east and west
   :header-rows: 1

   * - Edge
     - Order
     - Pads
   * - North
     - ``clk``, VDD, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VSS, ``sym_clk``,
       ``sym_valid``, ``sym_start``, ``sym_data[0]`` to ``sym_data[7]``, VDD
     - 19
   * - East
     - VSS, ``adc_b_i[0]`` to ``adc_b_i[7]``, VDD, ``adc_b_q[0]`` to ``adc_b_q[7]``, VSS
     - 19
   * - South
     - VDD, ``adc_a_i[0]`` to ``adc_a_i[7]``, ``adc_clk``, ``adc_a_q[0]`` to ``adc_a_q[7]``, VSS
     - 19
   * - West
     - VSS, ``scan_in[0]`` to ``scan_in[3]``, VDD, IOVSS, ``rst_n``, ``test_mode``, ``scan_en``, IOVDD,
       VSS, ``scan_in[4]`` to ``scan_in[7]``, VDD
     - 17

The 74 pads are 60 signal pads, 6 VDD and 6 VSS core supply pads, and one IOVDD and one IOVSS pad.
Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA.
Every I/O cell is 80 um wide and 180 um high, with a 70 um bond pad.
Neighbouring pads keep at least 2 um apart.

Floorplan
~~~~~~~~~

Data flows from the ADC ports in the southeast, through the lanes on the east half, to the despreader in
the northeast and the symbol port on the north edge.
The macros form a stack against the east edge of the core, each beside the logic that uses it, and the
control logic fills the northwest, next to the SPI, test and control pads.

::

                       north: clk, SPI, symbol port
     +----------------------------------------------------------------+
     | crt, rf, spi, mbist | symbol   | of  [despreading buffer 1  R0] |
     |                     | buffer R0|        ds descrambler, FWHT   |
     | pl carrier, timing  |                [despreading buffer 0  MX] |
     |                                      [tap bank 3  R0          ] |
     | pl tap update        delay line B     lanes 2, 3, combiner      |  east:
     |                                      [tap bank 2  MX          ] |  adc_b
     |                                      [tap bank 1  R0          ] |
     |                      delay line A     lanes 0, 1                |
     |                                      [tap bank 0  MX          ] |
     | [input chip    ] [input chip    ]   fe capture, FIFO,           |
     | [buffer A  MX  ] [buffer B  MX  ]   derotator, interpolator     |
     +----------------------------------------------------------------+
                       south: adc_a, adc_clk

A macro in R0 has its pins on its bottom edge and a macro in MX on its top edge, so every macro keeps R0 or
MX and turns its pins towards its logic.
Macros that meet the core edge sit flush with it.
Facing pin edges keep a channel of at least 40 um.
The floorplan marks the channels with soft placement blockages, which are removed again for the fenced
placement because the global placer counts them as fixed area inside every fence.
Macros placed back to back or side by side are 7.56 um apart, with a hard blockage between them.
Every macro keeps a 2 um halo free of rows.
Signals route on Metal2 to TopMetal1, and TopMetal2 carries only the supplies.

The east stack shares the core height that the macros leave free among the logic between them.
At the frozen outline (a core of 1,542.24 um) that height is 1,032.12 um.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - despreading buffer 1
     - northeast corner
     - R0
     - the despreader, in a row 154.8 um high (15% of the free height)
   * - despreading buffer 0
     - below the despreader
     - MX
     - the despreader
   * - tap bank 3
     - back to back with despreading buffer 0
     - R0
     - lanes 2 and 3, in a row 283.8 um high (27.5%)
   * - tap bank 2
     - below lanes 2 and 3
     - MX
     - lanes 2 and 3
   * - tap bank 1
     - back to back with tap bank 2
     - R0
     - lanes 0 and 1, in a row 283.8 um high (27.5%)
   * - tap bank 0
     - below lanes 0 and 1, 309.6 um above the south edge (30%)
     - MX
     - lanes 0 and 1
   * - input chip buffers A and B
     - southwest corner, side by side
     - MX
     - the tap update of the pilot loops
   * - symbol buffer
     - north edge, 150 um west of despreading buffer 1, which leaves room for the formatter
     - R0
     - the formatter

The tap banks are 784.48 um wide and cover the east 53% of the core, so the lanes and the delay lines
spread west of them, with the delay line of each antenna beside its two lanes.

A bank leaves only TopMetal1 and part of Metal4 free for vertical wires over it, so a net whose cells
lie on both sides of a bank runs round its west end.
Each lane pair, with its delay line, lane control and bank ports, is therefore held by a placement fence
in the strip between the pin channels of its two banks, reaching west to the core edge, where a lane
pair fills 54.2% of it.
The fences are inclusive for the detailed placer, and every clock, repair and hold buffer joins the
fence that it stands in.

Outline
~~~~~~~

The core outline follows from a starting utilization of 52%, defined as synthesized cell area plus macro
area over core area.
The core side is rounded to a 30.24 um grid, a multiple of the site width (0.48 um) and the row height
(3.78 um).
Around the core each side takes 40 um of core ring, 180 um of I/O cells and 140 um of bond pad and seal
ring offset, 360 um rounded up to 362.88 um on the 3.36 um grid of the Metal1 to Metal5 tracks.

.. list-table:: Outline from the estimate
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area (estimate: 6,500 flops at 50 um2 and 23,500 gates at 11 um2)
     - 0.600 mm2
   * - Macro area
     - 0.548 mm2
   * - Core area at 52%
     - 2.208 mm2
   * - Core side
     - 1,486.1 um, rounded to 1,481.76 um (52.3%)
   * - Die side
     - 1,481.76 + 2 x 362.88 = 2,207.52 um
   * - Shortest die for 19 pads of 80 um with 2 um gaps
     - 2 x 320 + 19 x 82 = 2,198 um

The die is therefore near pad-limited.
Its rows of 1,567.52 um hold 19 pads at a pitch of 82.5 um, with 47.5 um of filler in all, and the west
row holds 17 pads at 92.2 um.
The die stays at 2,207.52 um for any synthesized cell area below about 0.617 mm2, and above that every
0.1 mm2 of cells adds about 64 um to its side.

The outline is computed from the synthesized netlist, whose flops are plain flops.
Every flop then becomes a scan flop, about 15 um2 larger (sg13g2_dfrbpq_1 is 49.0 um2 and
sg13g2_sdfrbpq_1 63.5 um2).
At 6,500 flops that adds about 0.1 mm2, which raises the utilization to about 57% before the clock tree
and the hold buffers (estimate).

The outline is fixed at RTL freeze, from the synthesized area of the frozen RTL.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area, buffers included
     - 0.698 mm2
   * - Macro area
     - 0.548 mm2
   * - Starting utilization
     - 52.4%
   * - Core side
     - 1,542.24 um
   * - Die side
     - 2,268.00 um

The bond pads then stand at a pitch of 85.7 um on the north, east and south edges, and 95.75 um on the
west edge.

Power grid
----------

The core grid is a ring on TopMetal1 and TopMetal2, fed by the 6 VDD and 6 VSS core pads, with straps on
both top metals over the whole core and Metal1 followpins along the rows.
Over each SRAM, Metal5 straps cross the Metal4 supply pins of the macro (VDD!, VDDARRAY! and VSS!) and
connect up to TopMetal1.
The straps are close enough that VDD crosses the periphery and the array pins in either orientation.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Placement
   * - TopMetal2 and TopMetal1
     - core ring, connected to the supply pads
     - 10
     - VDD and VSS 5 um apart, 4 um outside the core
   * - TopMetal2
     - horizontal straps over the core
     - 10
     - VDD and VSS alternate every 25.2 um, 15.2 um apart
   * - TopMetal1
     - vertical straps over the core
     - 4
     - VDD and VSS alternate every 37.8 um, 33.8 um apart
   * - Metal5
     - horizontal straps over each SRAM
     - 2
     - VDD and VSS alternate every 7.5 um
   * - Metal1
     - followpins
     - 0.44
     - on every row

Vias join Metal1 to TopMetal1, TopMetal1 to TopMetal2, and Metal4 to Metal5 to TopMetal1 over the macros.

TopMetal2 lines wider than 5 um that run side by side for over 50 um must be at least 5 um apart (the
kit's rule TM2.bR), in the ring and the straps as in signal wiring.
The ring lines meet this exactly, and the straps keep 15.2 um.

The static IR-drop target is 2% of the supply on each rail at 1.25 times the power of each workload.
The static solve is linear in current, so the target is 1.6% at the workload's own power.
The two workloads are the functional peak (both antennas, 16 codes, tap update running), with activity
from the sustained workload run of the testbench, and shift, with activity from the scan shift
simulation.
The functional power is counted in the data phase of the workload run, from one block (8,000 cycles)
after the ADC reset is released at 316,446 ns to the last symbol byte at 1,169,489 ns: 383,113 to
1,169,490 ns, or 786,377 ns (``workload_ns``).
The register set-up ahead of it holds the datapath in reset with the clock running, and is left out.
The chip is flat, so the whole of the drop belongs to one level.

.. list-table:: Power estimates at 32 taps
   :header-rows: 1

   * - Consumer
     - Estimate (mW)
     - Trial 0 (mW)
     - Release 1.5 (mW)
   * - Tap banks, 4 x 39.1 pJ a read at 120 MHz, read in 16 of every 31.25 cycles
     - 9.6
     - 8.99
     - 9.00
   * - Input chip buffers, 36.0 pJ a read, 4,096 pass reads and 256 writes a block each
     - about 4.7
     - 2.63
     - 2.63
   * - Despreading buffers, 37.8 pJ an access, 4,096 transform accesses, 256 fills and up to 257 reads a
       block
     - about 2.8
     - 3.17
     - 3.17
   * - Symbol buffer
     - under 0.1
     - 0.01
     - 0.01
   * - Pads
     -
     - 5.39
     - 5.39
   * - Clock pins that no clock gate covers, about 6.4 uW a flop with its leaf net
     - about 24 for 3,750 flops before release 1.5, about 11 for 1,680 after it
     - 20.20
     - 9.49
   * - Clock tree and balance buffers
     - 
     - 19.23
     - 11.93
   * - Other logic, flow and hold buffers, gates and gated flops
     -
     - 11.69
     - 13.47
   * - Total
     - 
     - 71.31
     - 55.09

The estimates take the read energy of the typical Liberty of each macro and the access counts of the
Memories section.
The sign-off's power check weights a macro's energy states by the separate duty of each enable pin, so its
macro figures are not the product of access counts and energies, and the input chip buffers read 2.63 mW
against an estimate of about 4.7 mW.
Trial 0 is the build of the power recovery record against which release 1.5 is measured, in the window
above; the release 1.5 column is the power check of its release run (release 1.5 record, commit 43a3ea8),
summed by class with scripts/power_breakdown.py.
Shift is estimated at 10 to 15 mW, since every clock gate is open at 25 MHz; the shift simulation of
release 1.4 drew 42.3 mW, and that of release 1.5 40.7 mW.
At 1.2 V the functional peak of trial 0 draws about 59 mA, about 10 mA for each VDD pad, and that of
release 1.5 about 46 mA, about 8 mA for each.
The grid is sized from these estimates, and sign-off measures the drop from the activity of both runs.

Spare cells
-----------

The base layers hold a pool of spare cells, so that a functional change after the base masks are made
can be built by a metal-only ECO, which keeps every cell in its place and changes only wiring.
The pool is sized for revision B (Revision B and the metal-only ECO) and for the usual small fixes: an
inverted or swapped enable, a gate added to a condition, a buffer on a slow net, a changed reset value and
one more register bit.

Sizing
~~~~~~

Revision B's change alone, mapped by Yosys onto the spare types only (``make spare-sizing``), needs the
cells below, all within reach of the register file.

.. list-table::
   :header-rows: 1

   * - Cell
     - Revision B
     - Three clusters at the register file and SPI slave
   * - ``sg13g2_sdfrbpq_1``
     - 8
     - 9
   * - ``sg13g2_slgcp_1``
     - 1
     - 3
   * - ``sg13g2_inv_1``
     - 15
     - 18
   * - ``sg13g2_nand2_1``
     - 6
     - 6
   * - ``sg13g2_nor2_1``
     - 8
     - 9
   * - ``sg13g2_a21oi_1``
     - 8
     - 9
   * - ``sg13g2_o21ai_1``
     - 1
     - 3
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 4 and 3
     - 6 and 3
   * - ``sg13g2_mux2_1``, ``sg13g2_buf_4``
     - 0
     - 3 each

The three clusters hold revision B with a flop, three inverters and a few gates left, and the grid cluster
east of the register file, 131 um from the first of them, holds a full mix for the usual fixes.
A fix needs at most one inverter, one or two gates and a flop with its counter or compare gates, so a
cluster serves one fix and the pool ten.

Cluster
~~~~~~~

Every cluster has the same mix, 34 cells and 471.7 um2.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - register bits, with reset; never in a scan chain
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate of the cluster's flops
   * - ``sg13g2_inv_1``
     - 6
     - inversions and polarity fixes
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 and 3
     - conditions and decodes
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 3 and 1
     - merging a term into an existing value
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 2 and 1
     - counter bits and compares
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a changed reset value
   * - ``sg13g2_buf_4``
     - 1
     - a buffer on a slow or long new net
   * - ``sg13g2_antennanp``
     - 2
     - diodes for new nets that break the antenna ratio
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 7 and 1
     - the ties of every spare input

Every input of a spare is tied, and every output is left open.
D, SCD and SCE of the flops, every gate input, the diodes and the clock gate's GATE and SCE are tied low,
and the flops' RESET_B high.
A tie cell drives at most 8 inputs, which is the kit's fanout limit, and the diodes are not counted.
The combinational spares, the ties and the tie nets are dont_touch, so that no repair buffers, sizes or
removes them.
The flops and the clock gate are left free, since the tree builder must insert the gate's buffer.

Clock
~~~~~

Each cluster's clock gate has its CLK pin on a clk_core group tree, and the tree builds it as every clock
gate, with one ``sg13g2_buf_8`` beside it that drives the three flops.
That buffer belongs to the pool.
A cluster in a control unit goes on the group of most of that unit's registers (G3 for the register file
and the reset synchronizers), so that a register of revision B keeps the clock edge of the RTL in every
mode.
The SPI slave's registers are on clk_spi, so its cluster, like a grid cluster, goes on the group of most
of the 32 clk_core sinks nearest it.
An ECO binds a register only to a spare flop on that register's group.
The spare flops are clock sinks of their group, balanced within its skew in every mode, and their clock
pin slew stays under 150 ps once an ECO loads them.
While GATE and SCE are tied low the gate passes no edge, so the pool draws no clock power beyond the
gate's own CLK pin and the branch to it.
The timer carries no clock through a gate held shut, so the project's clock check (scripts/check_clocks.tcl)
times the spare gates with a case of 1 on GATE, as an ECO that enables them will clock their flops.
An ECO ties the enable to 1 or to its condition, and SCE to ``scan_en`` only if the new flops are to
shift, which they are not in revision B.

The pool's own power is estimated from the typical Liberty before the build.
Each gate's CLK pin takes about 0.0146 pJ a cycle, 1.75 uW at 120 MHz, and its branch of about 20 fF
another 3.5 uW, so the ten gates draw about 0.05 mW.
The pool's leakage is below 0.1 uW.

Placement and size
~~~~~~~~~~~~~~~~~~

The pool is placed by the flow's spares stage, between detailed placement and the clock tree.
The stage finds its targets by query:

* a grid of 3 by 2 tiles over the core, with a cluster at the centre of the standard cells of each tile
  that they cover by at least 25%;
* two clusters in the register file, one in the SPI slave and one at the core and ADC reset
  synchronizers, at the centres of their cells cut by location.

Each cell of a cluster takes the free sites nearest its target, and no placed cell moves.
The weakest spares (``nor2_1``, ``a21oi_1`` and ``xor2_1``) drive 360 um of wire to a flop input within
1.0 ns of transition at the slow corner, and 940 um within the Liberty limit of 2.507 ns, with the flow's
wire values (``make spare-reach``); ``buf_4`` drives 2,620 um within 1.0 ns.
The paths of revision B have 6.75 ns of setup slack with short wires, so transition and not delay sets
the reach, and a new net longer than 360 um is driven through the cluster's ``buf_4``.
The farthest standard cell from its nearest cluster, the clock wrapper's inverter in the north-west
corner, is 704 um away (spares report of the stage).
On the release 1.5 placement all six tiles are kept (the north-east one, of the despreading buffers and
the formatter, is covered by 28%), which gives 10 clusters.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - One cluster
     - 34
     - 471.7
   * - Ten clusters
     - 340
     - 4,717
   * - Gate buffers of the tree (``sg13g2_buf_8``), planned
     - 10
     - 236
   * - Pool, planned
     - 350
     - 4,953
   * - Gate buffers as built in release 1.6
     - 12
     - 305
   * - Pool as built in release 1.6
     - 352
     - 5,022

Release 1.5 reads 945,413 um2 of cells and its first build 947,445 um2, so the pool keeps the cell area
under the release's goal of 956,029 um2 with about 3,500 um2 to spare for the flow's own variation.
In release 1.6 the cluster east of the register file stands across the west edge of a macro strip, whose
sinks the tree keeps apart, so its gate drives a ``sg13g2_buf_16`` and two ``sg13g2_buf_8``, one for each
side, and joins its tree one level higher, with as many stages to its flops as the other sinks.

Revision B and the metal-only ECO
---------------------------------

Revision B adds two read-only registers, REVISION and DROP_COUNT, and changes nothing else that a user
sees (Hassaleh-DEMOD interface, Register map).
It is planned as a metal-only ECO on the spare cells of release 1.6, so its base layers are those of
release 1.6, and the ECO stage is not built.
Its patches and scripts apply to the sources of release 1.6 (commit ad2db9d), not to those of later
releases, whose RTL differs.

Function
~~~~~~~~

DROP_COUNT counts the sample pairs that the full input FIFO dropped since the datapath reset, and stops
at 255.
It counts the one-cycle ``fifo_overflow`` event that the FIFO's toggle synchronizer gives in clk_core, in
an 8-bit counter (``rf_drop_counter``) of the register file on the G3 tree, behind its own clock gate,
which is enabled by the event while the count is below 255.
The datapath reset clears it asynchronously, as it clears the PERF registers and BLOCK_COUNT, and a pair
dropped while that reset is asserted is not counted.
While ``test_mode`` is 1 that reset is ``rst_n``, and the BIST holds it, so the count is 0 after a BIST run.
A toggle is counted only if it reaches clk_core at least two core cycles after the one before it, and the
crossing is bounded at 8 ns, so the count is exact for every ``adc_clk`` rate up to 60 MHz; the FIFO
drops at most one pair for each ``adc_clk`` period.
REVISION is a constant, so it adds only read-mux terms.
Both addresses read 0 in revision A, so the new terms are ORed into the read value of bits 7 to 0 at
0x1C and 0x1D.
The read word register loads the read value in the cycle after a read request and holds otherwise
(D = read_stage ? read_value : read_word), so in the netlist the terms enter each of its bits 7 to 0 as
D_new = D_old | (read_stage & term).

Method
~~~~~~

At commit ad2db9d the base's RTL, bench, constraints and flow scripts are those of release 1.6, so make
rebuilds release 1.6's database exactly at the pinned thread count.
Revision B is kept as patches to the RTL and the bench, which make applies to a copy; the copy is
synthesized by the flow's synthesis for the equivalence, and simulated by the bench.

The ECO stage runs on a copy of the routed release 1.6 database:

#. The new registers and the changed read path are found in the revision B netlist by the register names
   that synthesis keeps, and their fan-in cones are mapped onto the spare types.
#. Each new cell is bound to a free spare of its type nearest its connections, a register only to a spare
   flop on its own group's tree, and the spare's pins move off their ties onto the new nets.
   No cell is added, removed or moved.
#. A changed net keeps every wire that it has, held in place, and gets only its new branch, routed from a
   point of the net on Metal4 or below.
   A long net can run on Metal5, and routing one again whole would change the frozen layers, so each
   changed net's layers are listed before binding.
   A net that loses a pin (a tie net, or the old D net of a read word bit) loses its wire back to its
   last branch point, and the removed segments must lie on Metal1 to Metal4.
#. New nets that break the antenna rule get the pool's diodes.
#. The changed layers are filled again, and the GDS and views are written.

The ECO's make signoff is to compare the rebuilt base with the digests of release 1.6 (its DEF components
with their places, and the GDS shapes and cell placements of each layer, by scripts/base_digest.py) before
the ECO starts, and to fail when they differ, since the frozen check compares the ECO only with the base
that make has just built.
The frozen check reads the DEF's wires and fill, and the fill of the metal, Activ and GatPoly layers is
written into the GDS alone, so the ECO's make signoff is also to compare its GDS with release 1.6's by
layer, as a flattened XOR: every layer but Metal1 to Metal4, Via1 to Via3 and their fill must be unchanged.
The ECO's own sign-off configuration includes the same limits, keeps the base layers, ports, pins, pin
order and outline, and the layers Via4 to TopMetal2, so that at most Metal1 to Metal4 and Via1 to Via3
change.
Its goal on ``nets_rerouted`` is counted from the binding list: new nets, nets that gain a branch and
nets that lose a pin.


Budgets
-------

Size and test
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Limit
   * - Cells
     - about 30,000 (estimate, see Units)
     - about 32,000, which ``TAPS`` is set to come nearest to after the first synthesis.
       The sign-off limits plan 64,000 cells, twice that, and fail a synthesized netlist of more than 1.5
       times the plan.
   * - Hold buffers
     - about 1,060 delay cells at the SRAM inputs, 2.6% of cell area (estimate)
     - 8% of cell area, about 48,000 um2 at 0.60 mm2
   * - Scan chains
     - 8 chains of about 810 flops each (6,500 flops, estimate), 32.5 us a load at 25 MHz
     - chain lengths within 5% of each other
   * - Utilization
     - 52% at the outline, about 57% after scan replacement (estimate)
     - 52% fixes the outline

The SRAM inputs hold for up to 0.85 ns on the address and 1.08 ns on A_DIN at the slow corner, which
costs about two delay cells (about 14.5 um2 each) on each of the 526 functional input pins
(A_ADDR, A_DIN, A_MEN, A_WEN and A_REN of the nine macros).
BIST address and data come from a few shared nets, so their hold fixes sit at the drivers.
Functional paths between a rising and a falling group have 20 ns of hold margin in shift and capture and
need no buffers, so the rest of the budget is left for the lockup latch crossings and ordinary paths.

Time
~~~~

Every figure below is at 48 taps, from the rules of the unit sections.
The derivations of the correlation pass and of the ``TAPS`` limit are under Derived limits.

.. list-table::
   :header-rows: 1

   * - Work
     - Uses
     - Available
   * - Equalizer, cycles a chip
     - ``TAPS/2`` = 24 (27 at 54 taps)
     - 31.25, measured by the sustained workload run
   * - Front end, cycles a sample
     - at least 14 between issued samples
     - 15.625
   * - Tap bank, lane reads in a block
     - 6,144 cycles
     - 8,000, which leaves about 1,850 for 96 update and pass accesses and the tap port
   * - Transform and read-out of a block
     - 4,096 transform cycles and up to 257 reads, about 4,700 cycles
     - 7,598 in the shortest block, before the next block is written into the same buffer
   * - Correlation pass of a block
     - 6,144 reads of each input chip buffer, ending 205 chip periods after the block
     - 243 chip periods in the shortest block, until the next pass starts
   * - Corrections and tap swap
     - the pass, the pilot error and the write-back
     - until the end of the next block
   * - Symbol port, bytes a block
     - at most 515, 2,060 core cycles
     - 8,000
   * - Memory BIST
     - 23,040 cycles and a few for each macro, about 0.19 ms
     - no limit, the datapath is held in reset
   * - Start state of the scrambling code
     - up to ``n + SCR_PHASE`` cycles, about 1.2 ms at most
     - no limit, the datapath is held in reset

Timing and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Limit
   * - Clock insertion at the slow corner
     - 3.0 ns, 3.38 ns from the falling pad edge
     - 3.5 ns
   * - Clock skew on one edge
     -
     - 0.6 ns in every mode
   * - Setup and hold uncertainty
     -
     - 250 ps and 50 ps, with 5% on-chip variation
   * - Crossings and ``rst_n``
     -
     - 8 ns of data delay
   * - Static IR drop per rail
     - from 70 mW functional peak and 10 to 15 mW shift (estimates)
     - 1.6% at the workload's own power
