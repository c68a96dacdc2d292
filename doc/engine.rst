Transform engine
================

The engine computes every fast convolution of the slice in place in the patch banks. A range pulse is a
256-point forward transform, a multiply by the range reference spectrum and a 256-point inverse transform. Each
column pair of the patch (range bins 2w and 2w+1, which share word w of every pulse) is then convolved the same way
with 32-point transforms and the azimuth reference of its range bins. The forward transforms are decimation in
frequency with natural-order input and digit-reversed output. The inverse transforms are also decimation in
frequency, but they take digit-reversed input and return natural order, so no reorder pass exists. In both
directions the twiddle factors are applied after the butterfly, and the last pass of each transform needs no
twiddle. The forward transform's last pass multiplies by the reference instead, so the reference is stored in
digit-reversed order.

This document defines the arithmetic bit-exactly. The reference model (``model/sarp_model.py``) implements it and
is the judge of the expected image in every test case.

Butterflies
-----------

A radix-4 butterfly takes four complex points a0 to a3 (offsets 0, L, 2L and 3L, where L is the span) and returns
four outputs y0 to y3 to the same positions. In the forward transform

.. code-block:: text

   y0 = a0 + a1 + a2 + a3
   y1 = a0 - j*a1 - a2 + j*a3
   y2 = a0 - a1 + a2 - a3
   y3 = a0 + j*a1 - a2 - j*a3

and in the inverse transform the signs of j are swapped (y1 = a0 + j*a1 - a2 - j*a3, y3 = a0 - j*a1 - a2 + j*a3).
Multiplying by j or -j only exchanges and negates the I and Q parts (j*(x + jy) = -y + jx). A radix-2 butterfly
returns y0 = a0 + a1 and y1 = a0 - a1 in both directions. The butterfly adds exactly, without rounding.

Output ym is then multiplied by the twiddle factor W^t, where W = exp(-2*pi*j/256) and t is the twiddle index of
the tables below. The inverse transform uses the conjugate factor. The indices never exceed 189, so one table of
192 entries serves every pass, and the 32-point transforms index it at stride 8.

Range transform
---------------

A range row holds points n = 0 to 255 (range bin n is in word n/2, the even bin in the low half of the word). The
forward transform is four radix-4 passes and the inverse is four more. In the table, b is the base of a block of
4L points, j runs over 0 to L-1, and m is the butterfly output (0 to 3). The points of one butterfly are
b + j + m*L in the forward passes. In the inverse passes they are j + m*L + 4L*h, where h runs over the blocks and
rev(h, d) reverses the order of the d base-4 digits of h.

.. list-table::
   :header-rows: 1

   * - Pass
     - Span L (points)
     - Word stride
     - Butterfly points
     - Twiddle index t of output m
   * - F1
     - 64
     - 32
     - b + j + 64m, b = 0
     - m*j
   * - F2
     - 16
     - 8
     - b + j + 16m, b = 0, 64, 128, 192
     - 4*m*j
   * - F3
     - 4
     - 2
     - b + j + 4m, b = 0, 16, ..., 240
     - 16*m*j
   * - F4 (reference)
     - 1
     - 1
     - b + m, b = 0, 4, ..., 252
     - none, ym is multiplied by the reference coefficient of position b + m
   * - I1
     - 1
     - 1
     - m + 4h, h = 0 to 63
     - m*rev(h, 3), conjugated
   * - I2
     - 4
     - 2
     - j + 4m + 16h, h = 0 to 15
     - 4*m*rev(h, 2), conjugated
   * - I3
     - 16
     - 8
     - j + 16m + 64h, h = 0 to 3
     - 16*m*h, conjugated
   * - I4
     - 64
     - 32
     - j + 64m
     - none

After F4, position p holds spectral line k = rev(p, 4). After I4, position n holds output n in natural order.

Azimuth transform
-----------------

A column holds the 32 points of one range bin, point p being pulse p. The forward transform is radix-4, radix-4,
radix-2 and the inverse is radix-2, radix-4, radix-4. The radix-2 pass is the last forward pass and the first inverse
pass, because the forward transform leaves spectral line k = k0 + 4*k1 + 16*k2 (k0 and k1 from 0 to 3, k2 from 0 to
1) at position 8*k0 + 2*k1 + k2, so adjacent positions hold lines k and k + 16.

.. list-table::
   :header-rows: 1

   * - Pass
     - Radix
     - Span L (pulses)
     - Butterfly points
     - Twiddle index t of output m
   * - AF1
     - 4
     - 8
     - j + 8m, j = 0 to 7
     - 8*m*j
   * - AF2
     - 4
     - 2
     - b + j + 2m, b = 0, 8, 16, 24, j = 0 to 1
     - 32*m*j
   * - AF3 (reference)
     - 2
     - 1
     - b + m, b = 0, 2, ..., 30
     - none, ym is multiplied by the reference coefficient of position b + m
   * - AI1
     - 2
     - 1
     - m + 2h, h = 0 to 15
     - 8*m*rev(h, 2), conjugated
   * - AI2
     - 4
     - 2
     - j + 2m + 8h, h = 0 to 3, j = 0 to 1
     - 16*m*h, conjugated
   * - AI3
     - 4
     - 8
     - j + 8m, j = 0 to 7
     - none

After AI3, pulse position p holds azimuth bin p.

Number formats
--------------

Every value is two's complement, and a complex value has its I part in the lower bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - sample, stored point, image pixel
     - 16-bit I, 16-bit Q
     - integer, with the block exponent of its row or column pair
   * - twiddle factor
     - 12-bit I, 12-bit Q
     - 1024 is +1.0
   * - reference coefficient
     - 12-bit I, 12-bit Q
     - 1024 is +1.0 (range -2.0 to +1.999)
   * - block exponent
     - 6 bits, unsigned
     - a point's value is its integer times 2^exponent

The twiddle table holds c(t) = round(1024*cos(2*pi*t/256)) for t = 0 to 64, rounded to the nearest integer (no
value is a tie). The factor W^t of the forward transform is c(t) - j*c(64 - t) for t up to 64. Larger indices follow
from quarter-wave symmetry, with W^(t+64) = -j*W^t, and the inverse transform negates the Q part. Because 1024 is
exactly +1.0, multiplying by W^0 or by W^64 = -j is exact, and a point that bypasses the multiplier (output 0 of a
twiddle pass, every output of I4 and AI3) gets the same value it would get through it.

The reference coefficients should not exceed unit magnitude (I^2 + Q^2 <= 2^20). Larger coefficients are accepted
and can saturate the reference pass.

Complex multiply
----------------

The multiply takes a 16-bit complex point (a + jb) and a 12-bit complex factor (c + jd) and forms the exact
products

.. code-block:: text

   P_I = a*c - b*d
   P_Q = a*d + b*c

Each 29-bit sum is rounded half up to a 16-bit result by adding 512 and shifting right arithmetically by 10 bits
(bits [25:10] of P + 512). A result above 32767 is replaced by 32767 and one below -32768 by -32768. In twiddle
passes the block pre-shift keeps every result within 23,200 in magnitude, so saturation can only act in the
reference passes F4 and AF3.

Block floating point
--------------------

The block is one range row during range compression and one column pair during the azimuth passes. Each pass
shifts the points of its block right before the butterfly, by a pre-shift decided from the magnitudes that the
previous pass wrote to that block, and the block exponent is the sum of the pre-shifts.

While a pass writes a block back, the write register ORs together the magnitude bits of every I and Q part that it
writes, where the magnitude bits of a 16-bit part x are x[14:0] XOR {15{x[15]}}. Call the result V. The bit length
B of the block is the position of the most significant set bit of V plus one, or 0 if V is zero, so every part lies
in -2^B to 2^B - 1. The pre-shift of the next pass on that block is

.. code-block:: text

   s = max(0, B - 12)

so s is 0 to 3. The pre-shift is an arithmetic right shift that truncates (rounds toward minus infinity). The
shifted parts lie in -4096 to 4095, the butterfly outputs in -16384 to 16384, and the twiddle products within
23,200, so nothing overflows and the butterfly output fits 16 bits.

For F1 the magnitude bits are taken from the sample words as the writer stores them, and the row exponent starts
at 0. The row exponent E(p) of pulse p is the sum of the eight range pre-shifts. The bit length B(p) written by I4
is kept with it.

The azimuth pass aligns the rows when AF1 reads them. With Emax the largest row exponent of the patch and
D the largest E(p) + B(p) of the patch, AF1 shifts every point of row p right by

.. code-block:: text

   Emax - E(p) + sa,    where sa = max(0, D - Emax - 12)

and every column pair starts with the exponent Emax + sa. Shifts of 15 or more leave only the sign. From then on
each column pair keeps its own bit length and exponent through AF2 to AI3. The exponent of a column pair after AI3
is sent with its beats as ``img_exponent``. The largest exponent that can arise is 42 (eight range and six azimuth
pre-shifts of 3), so the 6-bit field never overflows.

Image scale
-----------

The transforms are unnormalized in both directions (the inverse has no 1/N factor). With reference coefficients
read as their integer over 1024, the pixel of azimuth bin p and range bin n is

.. code-block:: text

   img_data * 2^img_exponent = 8192 * IFFTa(Ha * FFTa(IFFTr(Hr * FFTr(x))))

where FFT and IFFT are the usual normalized transforms (the inverse divides by N), x is the patch of samples as
integers, Hr is the range reference spectrum and Ha the azimuth reference of the pixel's range bin, both in natural
order. The factor 8192 is 256 times 32.

Reference store
---------------

The reference SRAM holds two coefficients a word. The coefficient of position 2a is in bits [23:0] and that of
position 2a + 1 in bits [47:24] ([11:0] I0, [23:12] Q0, [35:24] I1, [47:36] Q1). Bits [63:48] are unused and
written as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Position p holds
   * - 0 to 127
     - range reference, positions 2a and 2a + 1 at address a
     - Hr(k) with p = rev(k, 4)
   * - 128 + 16r + a (r = 0 to 15, a = 0 to 15)
     - azimuth reference r, applied to range bins 16r to 16r + 15 (words 8r to 8r + 7)
     - Ha(k) with p = 8*k0 + 2*k1 + k2 for k = k0 + 4*k1 + 16*k2

Range word w of F4 is multiplied by the two coefficients at address w, and pulse word p of a column pair in words
8r to 8r + 7 is multiplied in AF3 by the coefficient of position p at address 128 + 16r + p/2. The addresses 384 to
511 are unused.

Bank function
-------------

Word w of pulse p (range bins 2w and 2w + 1) is stored in bank {w[2] ^ p[0], skew} at address {p, w[6:3]}, where

.. code-block:: text

   skew = (w[6:5] + w[4:3] + w[2:1] + 2*w[0] + p[4:3] + p[2:1] + 2*p[0]) mod 4

The four words of every radix-4 group differ in one base-4 digit of w or p (row strides 32, 8 and 2 words, four
adjacent words, column strides 8 and 2 pulses, four adjacent pulses), so they have four different skews and lie in
four different banks. The eight words that share an address differ only in w[2:0] and fill the eight banks.

Pass schedule
-------------

Every pass reads its block as groups of words, all words of a group in one cycle, and writes them back to the same
addresses exactly one lag later, all in one cycle. The lag is 8 cycles with three twiddle multipliers and 10 cycles
with two, in every pass type. Pass types that finish sooner are delayed to the common lag, so a write-back never
needs a decision. A new group can be issued no sooner than the interval of the group before it.

.. list-table:: Range groups of row r, in issue order
   :header-rows: 1

   * - Pass
     - Words of a group
     - Order
     - Interval, 3 multipliers
     - Interval, 2 multipliers
   * - F1, I4
     - q, q + 32, q + 64, q + 96
     - q = 0 to 31
     - 2
     - 4 in F1, 2 in I4
   * - F2, I3
     - 32g + q + 8m, m = 0 to 3
     - g = 0 to 3, then q = 0 to 7 inside
     - 2
     - 4
   * - F3, I2
     - 8g + u + 2m, m = 0 to 3
     - g = 0 to 15, then u = 0 to 1 inside
     - 2
     - 4
   * - F4
     - 2i, 2i + 1
     - i = 0 to 63
     - 2
     - 2
   * - I1
     - 4c to 4c + 3
     - c = 0 to 31
     - 2
     - 4

.. list-table:: Azimuth groups of column pair w (pulses of word w), in issue order
   :header-rows: 1

   * - Pass
     - Pulses of a group
     - Order
     - Interval, 3 multipliers
     - Interval, 2 multipliers
   * - AF1, AI3
     - j, j + 8, j + 16, j + 24
     - j = 0 to 7
     - 2
     - 4 in AF1, 2 in AI3
   * - AF2, AI2
     - 8g + j + 2m, m = 0 to 3
     - g = 0 to 3, then j = 0 to 1 inside
     - 2
     - 4
   * - AF3
     - 2i, 2i + 1
     - i = 0 to 15
     - 2
     - 2
   * - AI1
     - 4c to 4c + 3
     - c = 0 to 7
     - 2
     - 2

A reference group (F4, AF3) holds one radix-4 butterfly or two radix-2 butterflies, whose four products take two
cycles at two products a cycle. Every other group holds two butterflies. An azimuth pass runs its groups column pair
by column pair, w = 0 to 127, and the next azimuth pass follows at once.

A group is issued in the first cycle that meets all of these conditions:

* the interval of the previous group has passed,
* in a range pass, the previous pass's last write-back has landed in an earlier cycle (this also makes the block
  exponent known in time for the pre-shift), and for F1 the writer has stored the last word of the row,
* in an azimuth pass, the previous pass's last write-back of the same column pair has landed in an earlier cycle,
  and for AF1 the last write-back of I4 of row 31 has landed,
* none of its banks has a write-back or a writer grant in that cycle.

Otherwise the read stalls and the group waits at the head of the order. Groups are never taken out of order.

Each bank grants one access a cycle in this order: engine write-back, sample writer, engine read, image reader. The
reader ranks below the engine read because its one-bank reads would otherwise block a four-bank group about every
other cycle while an image is read out over the next patch's first pulses. With the reader ahead of the engine read,
the bank-schedule check measured range pulses of 1,160 cycles (three multipliers) and 1,595 cycles (two).

The sample writer needs a buffer of two words. It waits only for a write-back, at most one cycle in the check.

Schedule figures
----------------

The bank-schedule check (``model/bank_schedule.py``) runs every pass of both transforms at both multiplier counts
through the bank function and the lag. It fails on two accesses to one bank in a cycle, a read of a word whose
write-back has not landed, a read-to-write-back time over 11 cycles, an overflowing writer buffer, a writer
reaching a row that the reader has not left, or a missed bound. A range pulse is run with the next pulse
arriving at one word every two cycles throughout and with the reader never held by ``img_ready``, at every
combination of rows 0 to 3, 30 and 31, three reader rows and both writer phases, and the worst case is reported. The
azimuth pass is followed by the readout, with the next patch arriving 128 cycles after the readout starts at
1,300-cycle pulse spacing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3 multipliers
     - 2 multipliers
   * - range pulse, worst case (bound 800 or 1,200)
     - 688
     - 1,052
   * - read stalls in that pulse (write-back, writer)
     - 23, 33
     - 14, 18
   * - F1, F2, F3, F4, I1, I2, I3, I4 cycles with their boundaries
     - 72, 72, 90, 142, 86, 84, 71, 71
     - 136, 136, 136, 158, 136, 136, 136, 78
   * - azimuth pass
     - 15,404
     - 20,807
   * - read stalls in the azimuth pass
     - 1,061
     - 318
   * - azimuth pass and readout (bound 24,000 or 36,000)
     - 20,590
     - 25,896
   * - range pulse during readout
     - 648
     - 1,031
   * - writer buffer peak
     - 1 word
     - 1 word

Run with the plain interleave (bank = w[2:0], option ``--bank-function interleaved``), the check fails at once
because the four words of an F1 group share bank 0.

Test cases
----------

``model/make_cases.py`` writes each case of ``tests/cases`` from the reference model with fixed seeds, and
``model/make_cases.py --check`` fails if a committed file differs from what it would write. Every file starts with
the comment line ``// generated by model/make_cases.py``, which ``$readmemh`` skips, and then holds one hexadecimal
word a line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Word
   * - ``samples.hex``
     - 8,192, pulse 0 sample 0 first, then in sample and pulse order
     - 32 bits, Q in [31:16], I in [15:0]
   * - ``references.hex``
     - 384, reference store address 0 first
     - 48 bits, as stored at that address
   * - ``image_data.hex``
     - 4,096 beats in image order (row p = 0 to 31, word w = 0 to 127 inside)
     - 64 bits, as ``img_data``
   * - ``image_exponent.hex``
     - 4,096, one for each beat of ``image_data.hex``
     - 6 bits, as ``img_exponent``

The references must be in the store before the patch's first sample. The image must match bit for bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - What it reaches
   * - ``point_targets``
     - five point targets (range chirp of 64 samples, azimuth chirp of 16 pulses whose rate changes with the
       azimuth reference), matched-filter references
     - compressed peaks at their pulse and range bin, exponents 11 to 16, 49.3 dB against floating point
   * - ``random``
     - uniform samples over the whole 16-bit range, random references up to unit magnitude
     - exponents 15 to 16, 53.2 dB
   * - ``full_scale``
     - full-scale tone coherent over pulses, one row at -32768 in both parts, one row of -1, 0 and 1, references
       of magnitude 2.8
     - 27 saturated parts in F4, row exponents 0 to 13, an alignment shift of 13, exponent 19
   * - ``zero``
     - all samples zero
     - every pre-shift and exponent 0, image zero
   * - ``row_scales``
     - random rows whose size falls with pulse and range bin, unit range reference
     - row exponents 0 to 10, alignment shifts up to 11, column pair exponents 11 to 14
   * - ``tones``
     - full-scale tones whose frequency changes with the pulse, unit references
     - largest growth without saturation, exponents 16 to 17

Every pre-shift value from 0 to 3 occurs. Saturation can only be reached in F4. In AF3 the largest product is
32,764 except for two inputs at exactly -4096 - 4096j times the coefficient -2048 - 2048j, which no case contains,
and alignment shifts of 15 and more are not reached by any case.

Pipeline and implementation
---------------------------

The engine is one pipeline from bank read to bank write-back. A group is issued in cycle 0 and every word of it is
written back in cycle 8 with three multipliers and in cycle 10 with two, whatever the pass. The concurrent
assertion in ``sarp_engine`` checks in every simulation that each bank read by an issued group is written at the
same address exactly one lag later, and that the lag is at most 11 cycles.

.. list-table:: Cycles after issue
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - grant and SRAM read, from bank selects and addresses registered a cycle earlier
   * - 1
     - read data captured in the bank port, reference store read (reference passes)
   * - 2
     - read crossbar, block pre-shift into the butterfly input register, second reference store read (F4)
   * - 3
     - butterfly A
   * - 4
     - butterfly B (with two multipliers: groups of two-cycle interval), first multiplier stage of A
   * - 5
     - butterfly B of a twiddle group with two multipliers, second multiplier stage
   * - 6, 7 (to 9 with two multipliers)
     - saturation, exponent tracking and the write register
   * - 8 (10)
     - grant and SRAM write

The butterfly input register holds both butterflies of a group in butterfly order, and butterfly B moves into
the place of A after cycle 3, so the butterfly always reads the same flops. The radix-4 inputs are held as
(a0, a2, a1, a3) and the radix-2 inputs as two neighbour pairs, so both modes share the first adder level. The
first level and the second are 14-bit and 16-bit carry-lookahead adders with a Sklansky prefix tree.

Multiplier lanes
~~~~~~~~~~~~~~~~

Each multiplier takes one butterfly output a cycle, in two stages: radix-4 recoding of the factor, partial
products reduced in carry-save form to two rows in the first stage, and a 29-bit carry-lookahead sum in the
second. The 512 that rounds half up is part of the constant row of the partial products, so the second stage
delivers bits [28:10] of P + 512. Saturation to 16 bits is done as the result enters the write register. A
twiddle factor enters as its magnitude from the quarter-wave table with a sign for each part, and a negative sign
negates the recoding digits, which is exact. Outputs that need no product pass the multipliers in a two-cycle
bypass register, which gives the value a multiply by 1024 would give.

.. list-table:: Butterfly outputs per multiplier cycle
   :header-rows: 1

   * - Group
     - Three multipliers
     - Two multipliers
   * - twiddle (radix 4)
     - r1, r2, r3 multiplied, r0 bypassed, one cycle per butterfly
     - r1 and r3 multiplied and r0 bypassed, then r2, two cycles per butterfly
   * - I4, AI3
     - as twiddle with W^0
     - r1 and r3 multiplied with W^0, r0 and r2 bypassed, one cycle per butterfly
   * - AI1 (two radix-2)
     - r1 and r3 with their twiddles, r2 with W^0, r0 bypassed
     - r1 and r3 with their twiddles, r0 and r2 bypassed
   * - F4
     - r0 and r1 with the coefficients of the first store word, then r2 and r3 with the second
     - same
   * - AF3 (two radix-2)
     - r0 and r1 of the low column, then of the high column, with the coefficients of one store word
     - same

With two multipliers a group of two-cycle interval is still in the write register when the next one arrives, so
the write register is doubled and groups use its halves in turn.

Bank access
~~~~~~~~~~~

``sarp_bank_xbar`` holds the next engine read as bank selects and one address for each bank, loaded a cycle
before the group can issue, and the next write-back the same way, loaded in the cycle before it lands. In a bank
the write-back comes first, then the writer, then the engine read and then the reader. A group issues when its
interval has passed, its pass boundary allows it, and none of its banks has a write-back or a writer request in
that cycle. The reader takes its bank when nobody above it does. The read data of the engine and of the reader
leave the capture registers through one-hot multiplexers two cycles after the grant. The write-back addresses
come from a second address generator that follows the issue order one lag behind.

Each bank port has its own clock gate, enabled when the bank is accessed or when its capture register must load.
The capture register takes the macro output with no logic in front of it and loads at every gated edge.

Block exponents
~~~~~~~~~~~~~~~

The write register ORs the magnitude bits of every part it takes. A block's bit length is final in its last write
cycle, which is at most the landing cycle of its last group, so the pre-shift is known before the next pass
issues.

.. list-table:: Exponent state in ``sarp_sequencer``
   :header-rows: 1

   * - State
     - Size
     - Use
   * - writer pre-shift
     - 32 x 2 bits
     - pre-shift of F1 of each row, from the high magnitude bits of the writer's words
   * - row exponent E(p)
     - 32 x 5 bits
     - written after I4, read by AF1 as Emax + sa - E(p), at most 15
   * - Emax, max E(p) + B(p)
     - 5 and 6 bits
     - give the azimuth base Emax + sa when the last row lands
   * - column pair chain
     - 128 x 6 bits
     - pre-shift of the next pass and exponent above the base of each column pair

The column pairs finish in order in every azimuth pass, so their state is a chain that moves one place as each
pair finishes, with the new entry at the tail. A pair starting while the one before it is still in flight finds
its entry second in the chain. ``exp_value`` is the base plus the chain entry of ``exp_col``, registered.

Reference store
~~~~~~~~~~~~~~~

The engine reads the store in cycles 1 and 2 of a reference group. Ring words wait in a queue of four and are
written in a cycle without an engine read while no reference pass is loaded, from the pass's first group entering
the issue order to its last group being issued, so every reference pass uses one set of coefficients.
``ref_idle`` is high when the queue is empty.

Patch control
~~~~~~~~~~~~~

Rows are range-compressed in order, one at a time, each as soon as the writer reports it and the previous row's
I4 has landed. ``pulse_done`` is high for one cycle in the cycle after the last write-back of I4. The first AF1
group issues three cycles after the last row lands, and ``image_start`` follows the last write-back of AI3 by one
cycle.
``busy`` is high from the first row of a patch to ``image_start``.

A ``patch_abort`` of a patch with fewer than 32 rows stops issue and cancels the group waiting at the head of the
order. Groups already issued land, since their rows are rows of the dropped patch, which the reader has already
left. For 15 cycles after the abort nothing issues and their exponents and events are ignored, and then both
issue orders restart at F1 of row 0. An abort while the patch is complete or in its azimuth pass is ignored.

The banks are ``bank[0].u_bank_port`` to ``bank[7].u_bank_port`` inside ``u_engine``, each with its macro at
``u_sram.u_macro``. The reference store macro is ``u_ref_store.u_sram.u_macro``.
