Interface specification
=======================

``sarp_slice`` has four interfaces. Samples from the down-converter enter on the north side, the compressed image
leaves on a 64-bit valid/ready link on the south side, a byte-serial register ring on the south side loads the
references and reads status, and the neighboring slice's DRAM return bus passes through from west to east. Samples,
image and events are on ``clk_core``, the ring is on ``clk_ring`` and the pass-through bus is on ``clk_fabric``.
The three clocks are asynchronous. This document gives what is seen at the ports, for normal operation first and
then for errors, contention and resets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns), 119 MHz (8.403 ns) in the ECO revision
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 150 MHz (6.666 ns)
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 25 MHz (40 ns)
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core
     - a sample is present on ``smp_i`` and ``smp_q``
   * - ``smp_start``
     - in
     - 1
     - core
     - the sample is the first of a pulse (read only with ``smp_valid``)
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - core
     - sample, two's complement I and Q
   * - ``img_valid``
     - out
     - 1
     - core
     - an image beat is present
   * - ``img_ready``
     - in
     - 1
     - core
     - the sink takes the beat
   * - ``img_data``
     - out
     - 64
     - core
     - two pixels of one azimuth row
   * - ``img_last``
     - out
     - 1
     - core
     - last beat of an image
   * - ``img_exponent``
     - out
     - 6
     - core
     - block exponent of the beat's column pair, unsigned
   * - ``evt_pulse_done``
     - out
     - 1
     - core
     - one-cycle pulse when a pulse's range compression has been written back
   * - ``evt_error``
     - out
     - 1
     - core
     - sticky error flag, high while any error cause is set
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte from the previous slice or the ring master
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a ring byte is present
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte to the next slice or the ring master
   * - ``pt_in``
     - in
     - 144
     - fabric
     - pass-through bus, west side
   * - ``pt_out``
     - out
     - 144
     - fabric
     - pass-through bus, east side, ``pt_in`` two cycles later
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every output is driven from a register of its own clock domain. ``scan_en`` and ``scan_mode`` must be low in
functional operation. The port budgets (samples 3.4 ns, image link and events 4.2 ns, ring 16 ns, pass-through
3.6 ns in and 3.0 ns out) are those of the specification's limits.

All cycle counts below are counted in rising edges of the named clock. A signal "at edge t" is the value sampled
by that edge.

Samples
-------

Sample words
~~~~~~~~~~~~

A sample is taken at every ``clk_core`` edge at which ``smp_valid`` is high. The input has no back-pressure, and
every sample of an accepted pulse is stored. The writer pairs samples 2k and 2k+1 of a pulse (k = 0 to 127) into
word k of that pulse's row:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [15:0]
     - I of sample 2k
   * - [31:16]
     - Q of sample 2k
   * - [47:32]
     - I of sample 2k+1
   * - [63:48]
     - Q of sample 2k+1

The same packing is used in the patch banks and, for range bins 2w and 2w+1, on ``img_data``.

Pulses
~~~~~~

A pulse starts with a sample that has both ``smp_valid`` and ``smp_start`` high. That start sample is sample 0, and
the pulse holds it and the next 255 samples. ``smp_valid`` may be low between samples, provided that the 256th
sample arrives at most 600 cycles after the start sample (an operating limit of the specification).
``smp_start`` is ignored in cycles where ``smp_valid`` is low. Samples after the 256th and before the next start
are ignored without an error (a long pulse). A start that arrives before the current pulse has 256 samples (a
short pulse) is a framing error.

Patches
~~~~~~~

A patch is 32 pulses, rows 0 to 31. A start is a patch start when ``smp_valid`` was low at each of the N edges
before it, where N is the value of the IDLE_LIMIT register (4,096 after the ring reset). With N - 1 such edges the
start is not a patch start. The rule finds row 0 without a pulse count, provided that N is greater than the
longest idle time inside a patch and not greater than the idle time before every patch. The system sets N from
its pulse and patch spacing. With the reset value, pulses may start up to 4,351 cycles apart (256 samples and
4,095 idle cycles), and every patch must follow at least 4,096 idle cycles. A pulse spacing of 1,300 cycles with
80,000-cycle patches gives at most 1,044 idle cycles inside a patch and at least 39,444 before one. A patch start
begins row 0, and each later start begins the next row, until row 31 is complete.

IDLE_LIMIT must not be changed while a patch is arriving. A value that arrives in the core while the writer is
counting idle cycles applies to the count from the next edge on.

The writer is synchronized only between a patch start that it accepts and the end of row 31. Out of
synchronization it discards every sample until the next patch start. It is out of synchronization after the core
reset (the idle count then starts at zero, see Resets), after any framing error and after a dropped patch.

Row ownership
~~~~~~~~~~~~~

The banks hold one patch, and the image of the previous patch is read out while the next patch arrives. Two checks
keep the image being read intact. They are made one cycle after each start sample, and a failed check drops the
new patch whole:

- At a patch start, the engine must have finished the previous patch (its range compression and azimuth pass).
  Otherwise the patch arrived too early.
- At the start of row p (the patch start for row 0), the image reader must have issued every read of row p of the
  image being read, or hold no image. Otherwise the row is unread.

Seen at the ports, the reader has issued every read of row p when at least 128(p+1) beats of that image have
been transferred, and it has surely not when fewer than 128(p+1) - 5 have, because at most five beats are
requested and not yet transferred. Between these counts either outcome can occur. A patch that arrives before the
previous patch's azimuth pass has finished also finds row 0 unread, so in a testbench both checks reduce to the
row check on beat counts. An image that the sink never reads therefore blocks every later patch, which is dropped.

The smallest gap from the last sample of one patch to the first sample of the next is therefore the range bound
plus the azimuth pass plus the readout of row 0 (at least 128 cycles), and the patch spacing is an operating limit
given in the specification.

Framing errors and dropped patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Cause set
   * - long pulse (more than 256 samples before the next start)
     - extra samples ignored
     - none
   * - short pulse (start before 256 samples, inside a patch)
     - patch dropped, writer out of synchronization
     - framing
   * - N idle cycles in an incomplete patch (fewer than 32 rows, or a pulse with fewer than 256 samples)
     - patch dropped when the Nth idle cycle ends, writer out of synchronization, so that a start right after
       it is a new patch start
     - framing
   * - 33rd start (a start after row 31 without N idle cycles)
     - the 32-row patch is kept and processed, the start and its pulse are discarded, writer out of
       synchronization
     - framing
   * - patch start while the engine is busy with the previous patch
     - new patch dropped whole, the previous patch and its image are unaffected
     - patch dropped
   * - start of row p while row p of the image is unread
     - new patch dropped whole (rows 0 to p-1 are discarded), the image is unaffected
     - patch dropped
   * - start while out of synchronization that is not a patch start
     - discarded
     - none

Each case sets its cause once, at the sample that shows it (or at the Nth idle edge). Only a patch start
resynchronizes the writer. A patch start is accepted or dropped by the two checks above, whatever the writer was
doing before. Dropped rows are never written again, and the image being read is never overwritten.

The writer has a buffer of two words ahead of the banks. Its writes wait only for the engine's write-backs (see
Bank access order). If the buffer overflows, the patch is dropped with the cause patch dropped.

Image link
----------

After a patch's azimuth pass the image is streamed out in azimuth-row order: rows p = 0 to 31 (azimuth bin p), and
in each row words w = 0 to 127. Beat (p, w) carries range bins 2w and 2w+1 of row p, packed as the sample words
(I of bin 2w in [15:0], Q of bin 2w in [31:16], I of bin 2w+1 in [47:32], Q of bin 2w+1 in [63:48]). An image is
4,096 beats. ``img_last`` is high on the last beat (p = 31, w = 127) and low on every other beat.
``img_exponent`` is the block exponent of column pair w, so it is the same in every row of an image. Its meaning
is given in the Transform engine specification.

A beat transfers at an edge at which ``img_valid`` and ``img_ready`` are both high. Once ``img_valid`` is high it
stays high, with ``img_data``, ``img_last`` and ``img_exponent`` unchanged, until the beat transfers. Only the core
reset ends a beat without a transfer. ``img_valid`` can be low between beats, when the reader waits for the banks.
``img_ready`` may change in any cycle, and may be high while ``img_valid`` is low.

Back-pressure is lossless. The reader requests a bank read only when its five-beat buffer has room for the data,
so a word already read is never lost, whatever ``img_ready`` does. With ``img_ready`` high in every cycle the
reader delivers one beat per cycle except where the banks are busy. Holding ``img_ready`` low stops the readout
after at most five requested beats, and rows left unread make the next patch be dropped (see Row ownership).

The next image can follow the last beat of an image without a gap, because the buffer keeps the order of the
beats.

Events
------

``evt_pulse_done`` is high for exactly one ``clk_core`` cycle each time the engine has written back the last word
of a pulse's range compression, one cycle after the engine's own strobe. A pulse that is discarded, or that is cut
short by a framing error, gives none. The rows of a dropped patch whose range compression finished before the drop
have given theirs. The throughput figures are measured from it.

``evt_error`` is high while at least one error cause is set. The causes are sticky and are held in the core
domain:

.. list-table::
   :header-rows: 1

   * - Cause
     - Set by
   * - patch dropped
     - a patch arrived too early, would overwrite an unread row, or overflowed the writer's buffer
   * - reference queue overflow
     - a REF_DATA word was dropped (see Reference download)
   * - framing
     - a framing error of the sample input
   * - ring frame error
     - a ring frame of a length other than ten bytes passed the node

A cause from the sample input is seen on ``evt_error`` three ``clk_core`` edges after the edge that samples the
offending start sample (or the Nth idle edge): for a start sampled at edge t, ``evt_error`` is sampled high at
edge t+3. Causes are cleared only by an ERROR_CLEAR write over the ring or by the core reset.
``evt_error`` falls when no cause is left. A cause that is set in the same cycle as its clear stays set.

Bank access order
-----------------

Each of the eight patch banks grants one access a cycle, in this order: engine write-back, sample writer, engine
read, image reader. The engine's write-back slot is fixed by its pipeline and never waits. The writer waits when
its bank is taken by a write-back. At the full sample rate its two-word buffer absorbs up to three refused cycles
in a row, provided that at least every second cycle is granted on average, and the bank schedule keeps within this,
so samples are never lost. The engine's read issue waits for write-backs and writer writes and stalls its pass.
The reader waits for all three, which shows only as gaps in ``img_valid``. None of these waits changes any
data seen at the ports.

The reference store grants the engine's reads first. A queued ring write is written in a cycle in which the engine
does not read the store.

Register ring
-------------

The ring is a daisy chain of slices on ``clk_ring``. The ring master drives ``ring_in_valid`` and
``ring_in_data`` of the first slice, each slice's ``ring_out`` drives the next slice's ``ring_in``, and the last
slice's ``ring_out`` returns to the master. Slices have no identity pin. A frame addresses a slice by its position.

Frames
~~~~~~

A frame is exactly ten bytes on ten consecutive edges with ``ring_in_valid`` high. Frames are separated by at least
one edge with ``ring_in_valid`` low. ``ring_in_data`` is ignored while ``ring_in_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - [7]
     - done
   * - 0
     - [6:0]
     - hop count
   * - 1
     - [7]
     - 1 for a write, 0 for a read
   * - 1
     - [6:0]
     - register address
   * - 2 to 9
     -
     - 64-bit data, byte 2 holds data[7:0] and byte 9 holds data[63:56]

To address the slice at position n (the first slice is 0), the master sends hop count n with done 0. A frame
comes back with done 1 once a slice has executed it. A frame that comes back with done 0 reached no slice, and its
hop count was decreased by the number of slices.

Node behaviour
~~~~~~~~~~~~~~

The node forwards every byte with exactly one ``clk_ring`` cycle of delay: ``ring_out_valid`` and
``ring_out_data`` at edge t+1 are ``ring_in_valid`` and the byte at edge t, changed only as follows.

.. list-table::
   :header-rows: 1

   * - Byte 0 in
     - Byte 0 out
     - Action
   * - done 0, hop count 0
     - done 1, hop count 0
     - the frame is executed by this slice
   * - done 0, hop count h > 0
     - done 0, hop count h - 1
     - none
   * - done 1
     - unchanged
     - none

In a read executed by this slice, bytes 2 to 9 are replaced by the register's value as it stood at the edge that
takes byte 2. A read has no side effect. In a write executed by this slice, bytes 2 to 9 are forwarded unchanged,
and the write takes effect one edge after the frame's end edge (the edge that samples ``ring_in_valid`` low after
byte 9). A read in a frame that starts right after the end edge already sees the written value.

The length of a frame is known only at its end, so a node updates byte 0 and replaces the data bytes of a read as
they pass. A frame shorter or longer than ten bytes is a frame error in every node that it passes: the node
forwards it with these changes only, bytes after the tenth unchanged, executes no write from it, and sets the
ring frame error cause once per frame. A frame that never ends is reported at its eleventh byte.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - r
     - 0x5341_5250_0000_0001 (ASCII "SARP", revision 1)
   * - 0x01
     - STATUS
     - r
     - status and error causes, see below
   * - 0x02
     - ERROR_CLEAR
     - w
     - a 1 in bits [11:8] clears that cause (bit numbers as in STATUS)
   * - 0x03
     - SCRATCH
     - rw
     - 64 bits without function, reset to 0
   * - 0x04
     - REF_ADDR
     - rw
     - [8:0] address of the next reference word, reset to 0
   * - 0x05
     - REF_DATA
     - w
     - [47:0] one reference word (two coefficients) for the address in REF_ADDR
   * - 0x06
     - IDLE_LIMIT
     - rw
     - [19:0] idle edges before a patch start (see Patches), 4,096 after the ring reset

Bits not listed read 0 and are ignored on writes. Write-only registers read 0. Writes to ID and STATUS are ignored.
Addresses 0x07 to 0x7F read 0 and ignore writes.

IDLE_LIMIT is held in the core domain, where the writer uses it, and the ring reset sets it through a synchronizer
of its own on ``clk_core``. The core reset leaves it, so a core reset in mid-patch loses only that patch. A write
crosses as a message, and a read returns the core's value from the STATUS copy, so a write reads back once the
message has crossed and a fresh copy has returned.

A written value below the range bound of the specification (800 cycles with three twiddle multipliers, 1,200 with
two) is raised to that bound, and the raised value is used and read back. This protects a patch that starts right
after a dropped one. The writer accepts that start while the engine still lands the groups of the dropped rows that
were in flight, and writes the new row 0 at once. Row 0 of the dropped patch is written back within the range bound
of its last sample, so with at least that many idle edges before the start none of its write-backs can overwrite
the new row 0.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - STATUS bits
     - Name
     - Meaning
   * - [0]
     - pending
     - a REF_DATA word is on its way to the reference SRAM
   * - [1]
     - error
     - ``evt_error``
   * - [8]
     - patch dropped
     - cause
   * - [9]
     - reference queue overflow
     - cause
   * - [10]
     - framing
     - cause
   * - [11]
     - ring frame error
     - cause
   * - [31:16]
     - pulses done
     - count of ``evt_pulse_done``, wraps at 2^16
   * - [47:32]
     - patches done
     - count of images started (azimuth passes finished), wraps at 2^16

The reference store word holds two 12-bit complex coefficients: [11:0] I0, [23:12] Q0, [35:24] I1, [47:36] Q1.
Addresses 0 to 127 hold the range reference and 128 + 16r to 143 + 16r the azimuth reference r (r = 0 to 15, used
for range bins 16r to 16r+15). Their order and format are given in the Transform engine specification. Addresses
384 to 511 are writable and unused.

Crossing to the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are read on the ring side. STATUS is read from a ring-side copy of the core status, which the
bridge refreshes continuously, so every read is answered within its frame. The fields other than pending are
taken together at one ``clk_core`` edge. Writes that act in the core domain (REF_DATA words, ERROR_CLEAR bits,
IDLE_LIMIT values and ring frame errors) cross as messages, one at a time, in order. An IDLE_LIMIT value that is
still waiting on the ring side when the next IDLE_LIMIT write arrives is replaced by it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From
     - Bound (core clock running)
   * - end edge of an ERROR_CLEAR frame to ``evt_error`` low (no cause left, no other message crossing)
     - 4 ``clk_ring`` cycles
   * - end edge of a bad frame to ``evt_error`` high (no other message crossing)
     - 4 ``clk_ring`` cycles
   * - end edge of an IDLE_LIMIT frame to the new value in use in the core (no other message crossing)
     - 4 ``clk_ring`` cycles
   * - any change of a core cause, count, IDLE_LIMIT value or ``evt_error`` to its STATUS copy
     - 16 ``clk_ring`` cycles
   * - a message whose end edge comes less than 8 ``clk_ring`` cycles after the bound of the message before it
     - 12 ``clk_ring`` cycles after that bound

While the core is in reset, messages wait in the bridge, and the STATUS copy keeps its last value.

Reference download
------------------

REF_ADDR holds the address of the next reference word. A REF_DATA write takes the word and the current REF_ADDR
and increments REF_ADDR (511 wraps to 0), also when the word is then dropped. A download therefore writes REF_ADDR
once and then REF_DATA for each word.

Each word is acknowledged end to end. STATUS[0] (pending) is set one edge after the end edge of the REF_DATA frame, so
a STATUS read in a frame that starts right after sees it, and it reads clear only when every word written before it is in the
reference SRAM or was dropped. The ring master waits for pending to clear before the next REF_DATA write, and
then no word is ever dropped.

In the core, words enter a queue of four, which is written to the SRAM in cycles in which the engine does not read
the store. With the engine idle, pending clears at most 32 ``clk_ring`` cycles after the end edge of the REF_DATA
frame. The engine reads the store for up to about 4,096 cycles in a row during an azimuth reference pass, so the
worst-case wait is that pass plus the crossing: pending clears at most 1,000 ``clk_ring`` cycles (40 us) after the
frame at 115 MHz. A master that sees pending set for longer should treat it as a fault.

The queue writes the store only between reference passes, so one pass never sees two values of a word. A word is
used by every reference pass that starts after it lands, so by every pass that starts after pending reads clear,
and a pass that runs while the word waits in the queue uses the old value. To change the references without
affecting a patch, download them between patches.

A master that does not wait for pending can lose words. A word is dropped, and the cause reference queue overflow
set, when the REF_DATA write finds the previous word still waiting in the ring side of the bridge, or when the word
reaches the core and the queue of four is full. Words that are not dropped are written in the order of their
frames. A dropped word does not hold pending.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk_fabric`` cycles. The two register stages are placed at the west
and east edges. No other logic of the slice reads or drives the bus, and ``rst_fabric_n`` alone affects it.

Resets
------

Each domain has its own active-low reset, which passes through a two-flop synchronizer of the domain's clock in
both directions. If the reset input falls between edges A0 and A1 of its clock, the domain's registers take their
reset state just after edge A2, and until then the domain runs normally. If the reset input rises between edges R0
and R1, the registers leave their reset state at edge R3. The clock must run while the reset is low. Outside
reset a clock may stop while its domain is idle (on ``clk_core`` no sample arriving and the engine and reader idle,
on ``clk_ring`` no frame and no message crossing), and messages then wait in the bridge until both clocks run. With
``scan_mode`` high the synchronizer is bypassed, the registers follow the reset input directly, and the reset
inputs are held high.

The assertion is synchronous so that every register, and every SRAM input behind it, changes just after a clock
edge, inside the timed path from the synchronizer. An assertion that cleared the address and control registers
between edges could change an SRAM's inputs inside its setup and hold window while it is enabled, and corrupt the
reference store, which outlives the core reset. A reset that asserts at edge A2 turns off every SRAM enable from
that edge on, so the SRAMs see a last normal access at edge A2 and none after it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect of this reset alone
   * - ``rst_core_n``
     - Writer, engine, reader and the core side of the bridge return to their reset state. The patch being received
       and the image being read are lost. ``img_valid``, ``evt_pulse_done`` and ``evt_error`` are low from edge A3 on
       (a beat can still transfer at edge A2, and one in progress after it ends without a transfer). All causes and
       both counters are cleared. Queued reference words are lost, and the reference SRAM keeps its contents. After
       the release the writer discards samples until a patch start, and the idle edges are counted from edge R2 on
       (edge R2 always counts, and later edges count with ``smp_valid`` low). IDLE_LIMIT keeps its value. The ring keeps running. A
       message held in the bridge is delivered after the release, and a message that the core was taking when the
       reset came can be delivered a second time, which writes the same word to the same address again. Pending then
       clears, and the STATUS copy shows the cleared core state within 20 ``clk_ring`` cycles of the release.
   * - ``rst_ring_n``
     - The node and the ring side of the bridge return to their reset state: SCRATCH and REF_ADDR are 0, a word or
       clear or IDLE_LIMIT value not yet sent to the core is lost, and ``ring_out_valid`` is low from edge A3 on,
       which cuts a frame in progress (the next slices see a short frame). A frame that this reset cuts sets no cause
       in this slice. Frames are not forwarded during the reset. After the release the node forwards and executes
       nothing until it has seen ``ring_in_valid`` low at one edge from R3 on, so a frame already in progress is
       swallowed. A message already crossing may still be delivered to the core. The core keeps running, with its
       causes and counters, and IDLE_LIMIT returns to 4,096 at the core's edge A2 of the ring reset as seen by its
       own synchronizer, and a start sampled at that edge or later is compared with 4,096. An IDLE_LIMIT value that
       was already crossing can still be written after that, so IDLE_LIMIT is then either 4,096 or that value.
       After the release STATUS and IDLE_LIMIT read 0, except pending, which reads 1, until the first fresh copy of
       the core status arrives, and pending stays 1 until the second. Both arrive within 16 ``clk_ring`` cycles of
       the release, or within 36 of the core's release when the core is in reset too.
   * - ``rst_fabric_n``
     - Both pass-through stages are cleared, so ``pt_out`` is 0 from edge A3 until two ``clk_fabric`` cycles
       after the release.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Low for at least
     - Derivation
   * - ``rst_core_n``
     - 160 ns
     - The ring side must see the core side's request and acknowledge of both handshakes fall before the core side
       restarts, which takes up to four ``clk_ring`` edges (two synchronizer stages, one edge of sampling
       uncertainty and one register), 160 ns. That is 19 ``clk_core`` cycles at 115 MHz and 20 at 119 MHz.
   * - ``rst_ring_n``
     - 80 ns
     - The core side must see the ring side's request and acknowledge fall, which takes up to four ``clk_core``
       edges (35 ns). Two ``clk_ring`` cycles cover this, and the synchronizer samples the low input at least
       once.
   * - ``rst_fabric_n``
     - 13.333 ns
     - Nothing crosses. Two ``clk_fabric`` cycles, so that the synchronizer samples the low input at least once.

A domain stays in reset from edge A2 to edge R3, at least as long as its reset input is low, so the lengths above
hold for the registers as well. Resets may be asserted in any cycle of any transfer, alone or together, and the
outcomes above hold. When several
resets are released together, their domains leave reset in their own clocks, in no fixed order.
