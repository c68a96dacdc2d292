Design review
=============

The plan was reviewed against the requirements before any design work. Each finding below was shown with a
concrete failing case. The table gives the fix now in the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pulse whose 256th sample comes 600 cycles after its start, the pulse length limit, may run its passes to
       cycle 1,400 within the 800-cycle range bound, while the next pulse starts legally at 1,300. If the writer
       may take a bank that is due for a write-back, the write-back is lost, because the pipeline cannot stall.
       With two multipliers the overlap happens with unbroken valid (256 + 1,200 > 1,300).
     - serious
     - Every bank grants in the order engine write-back, writer, image reader, engine read. Only the engine's
       read issue stalls. The writer buffers at least two words.
     - Bank-schedule check (both multiplier counts). Testbench run with sparse valid up to the pulse length limit
       followed by the next pulse at 1,300 cycles, at both counts (``make bench-mult2``). Only at two multipliers
       do the passes reach the next pulse.
   * - R2
     - With patch framing by pulse count alone, a core reset during pulse 10 makes pulse 11 row 0, and every later
       patch straddles two front-end patches.
     - serious
     - After a core reset or a framing error the writer discards samples until a ``smp_start`` that follows at
       least IDLE_LIMIT idle cycles, which can only be the first pulse of a patch (see R12).
     - Testbench reset runs: core reset at several pulse indices and in the first cycle of a pulse, then a full
       patch checked bit-exactly.
   * - R3
     - Pulses 2,000 cycles apart and patches 80,000 apart leave 17,745 cycles after the last sample, against
       about 19,100 needed for the azimuth pass and a readout before the next patch, so the next patch overwrites
       rows still in use.
     - serious
     - The image is read out in azimuth-row order after the azimuth pass and may overlap the next patch. The writer
       checks row ownership before each row. The smallest gap before a patch is an operating limit of the
       specification. A patch that arrives too early or would overwrite an unread row is dropped whole and sets
       ``evt_error``.
     - Testbench runs at the operating limit and inside it, and with ``img_ready`` held low across the next patch.
   * - R4
     - A reference pass reads the reference store for up to about 4,096 cycles in a row. Ring frames have no
       back-pressure, so reference writes that arrive meanwhile are lost, and giving them the port corrupts a
       coefficient that the engine is reading.
     - serious
     - Reference writes enter a core-side queue of four words, drained in cycles when the engine does not read
       the store. A pending flag, readable over the ring, stays set until the word is in the SRAM, and the ring
       master waits for it. A write that finds the queue full is dropped and sets ``evt_error``.
     - Testbench run with a back-to-back reference download across a reference pass, with and without waiting
       for the pending flag.
   * - R5
     - At about 12 cycles per pass boundary, an azimuth schedule that finishes each column pair before the next
       takes 128 x (112 + 60) + 4,096 = 26,100 cycles, over the 24,000-cycle bound.
     - serious at three multipliers
     - The azimuth pass runs pass by pass across all 128 column pairs with a block exponent for each pair, so a
       patch has six pass boundaries. Estimates include the boundaries.
     - Sustained workload run (figures ``range_cycles`` and ``azimuth_cycles`` against the bounds).
   * - R6
     - In range forward pass 1, butterflies (0, 64, 128, 192) and (1, 65, 129, 193) share four words and pass through
       the butterfly a cycle apart. With an 11-stage single-point pipeline, word 0 is written 13 cycles after its
       read (14 with two multipliers), over the 11-cycle limit.
     - serious
     - The single-point path is at most 8 cycles (one butterfly stage, two multiplier stages, rounding in the write
       register) with one write-back lag in every pass type. Bank function, group order and lag are chosen
       together. A read that meets a write-back on one bank stalls.
     - Bank-schedule check (latency of every point, stalls per pass, both multiplier counts). Assertion in the
       engine RTL on the read-to-write-back latency, exercised by every testbench run.
   * - R7
     - A register beside the reference SRAM reaches ``A_DIN`` 0.8 ns after the SRAM clock (0.5 ns advance plus
       clock to output), against a 1.05 ns hold requirement at the slow corner. The advance shrinks at the fast
       corner.
     - minor
     - The SRAM clock advance is not relied on for hold. Hold repair runs on the SRAM inputs at both corners.
     - Sign-off hold at the slow and fast corners.
   * - R8
     - Three macros across need about 2,450 um of core width. A cell area below about 0.49 mm\ :sup:`2` at RTL
       freeze gives a narrower core at 46% utilization.
     - minor
     - The reference SRAM then moves into a channel.
     - Floorplan check at RTL freeze (utilization and macro placement).
   * - R9
     - The forward 4-4-2 transform leaves X[k] at position 8a + 2b + c for k = a + 4b + 16c, so adjacent positions
       hold X[k] and X[k+16], which the inverse must combine first. A radix-2 pass placed last in the inverse gives
       a wrong result.
     - minor
     - The radix-2 pass is the last forward pass and the first inverse pass.
     - Reference model against a floating-point fast convolution, and the testbench's image checks.
   * - R10
     - Found by the bank-schedule check after the plan was fixed. With the grant order engine write-back, writer,
       image reader, engine read, a range pulse that runs while the reader streams the previous image at full rate
       takes 1,160 cycles with three multipliers (1,595 with two), over the 800-cycle bound, because the reader's
       single-bank reads block a four-bank group about every other cycle.
     - serious
     - The grant order is engine write-back, writer, engine read, image reader. The reader only waits for its
       grant, and the engine's read issue is at most one group every other cycle, so the reader is never starved.
       Measured by the check: 688 cycles (three multipliers) and 1,052 (two).
     - Bank-schedule check with the reader at full rate, and the testbench run with ``img_ready`` always high
       across the next patch's first pulses.
   * - R11
     - The references are loaded and the engine reads the reference store. ``rst_core_n`` falls 0.3 ns before a
       ``clk_core`` edge. With an asynchronous assertion the address and control registers clear at once, so the
       SRAM's inputs change inside its setup and hold window (hold alone is 1.05 ns) while it is enabled. Stored
       words can be disturbed, and every later image uses the damaged reference without an error.
     - serious
     - Every reset asserts and releases through its domain's two-flop synchronizer, so the registers take their
       reset state just after a clock edge, on a timed path, and every SRAM enable is off from that edge on.
     - Assertions in the bank ports and the reference store that the reset changes only just after a rising edge,
       in every run. A core reset 0.3 ns before an edge during a reference pass, followed by a patch checked
       bit-exactly. Recovery and removal at sign-off.
   * - R12
     - Pulses 4,500 cycles apart and patches 160,000 apart are legal, since the requirements give only minimum
       spacings. The idle time between pulses is then 4,244 cycles. After a core reset during pulse 10, pulse 12
       follows more than 4,096 idle cycles and is taken as row 0, so every later patch straddles two front-end
       patches and the writer never recovers.
     - serious
     - The idle count that marks a patch start is the IDLE_LIMIT ring register (4,096 after the ring reset),
       which the system sets between the longest idle time inside a patch and the gap before a patch. The core
       reset leaves it.
     - Testbench run with pulses 4,500 cycles apart, patches 160,000 apart and a core reset in mid-patch.
   * - R13
     - A next patch at the plan's 15,300-cycle gap arrives when readout of the image has just started, finds row
       0 unread and is dropped whole. With the estimated 660-cycle range time row 0 is read no earlier than cycle
       15,288, so a sink that holds ``img_ready`` low for some 12 cycles loses a legal patch.
     - serious
     - The smallest gap is the range compression, the azimuth pass and the readout of row 0 (16,200 cycles with
       three multipliers, 22,100 with two), plus one cycle for each cycle with ``img_valid`` high and ``img_ready`` low before
       the last beat of row 0.
     - Testbench runs with the next patch at exactly 16,200 cycles with the sink ready, and at 16,200 plus the
       cycles of a stall during row 0.

Power recovery
--------------

The change plan of release 1.2 (clock gating of idle register groups, a clock buffer list by level, new repair
margins and frozen pins) was reviewed in the same way, by a reviewer given only the requirements and the change
plan. Findings P2 to P6 come from that review. P1 came from the review of the plan's power recovery section.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The grade starts from the routed base's own slack, 1.142 ns lower at 7.518 ns. Release 1.1's round gained
       about 0.27 ns within 4%. A base that closes at +0.30 ns after a smaller setup margin starts the grade near
       -0.84 ns, which frozen RTL, gates and tree leave no way to recover.
     - serious
     - The placement repair's 0.25 ns setup margin stays, and only the slew and capacitance margins are derived
       again. The 4% counts against the new base's own instances. The 133 MHz round runs on a trial of the new
       base before it is signed off.
     - The grade's round in the release 1.2 run and the grade's sign-off.
   * - P2
     - The 0.25 ns margin guarantees +0.25 ns, not the +0.87 ns that the grade needs at 115 MHz. Release 1.1 got
       the rest from cells that its 50% slew margin added, and a path left at +0.25 ns would start the grade at
       -0.89 ns.
     - serious
     - No change before the trial. The slack that the base keeps and what the round leaves are read from the
       trial, and the base is repaired further only if the round cannot close the grade within 4%.
     - The base's sign-off and the grade's round in the release 1.2 run, with the round's before-and-after
       slack.
   * - P3
     - Trunks of ``sg13g2_buf_4`` every 200 um take about 1.0 ps/um, so the clock reaches the far side of the
       die some 2.8 ns after its pin, and with the plan's own figures the ``pt_out`` budget keeps 0.11 ns and the
       image link at 8.403 ns misses by 0.33 ns.
     - serious
     - None in the plan. Port budgets count from the mean clock arrival at each clock's registers, and the H-tree
       balances every register of a clock to one insertion delay, so a longer tree moves the mean with the
       registers. What stays is 5% OCV on the longer path that the launch and the mean do not share.
     - Sign-off's port budgets, port skew and clock checks of all three revisions in the release 1.2 run.
   * - P4
     - A gate whose output drove its clusters directly would see 11 cluster buffers at 85 flops and 20 at
       160 flops, over the fanout limit of 8 and with slews of 435 and 764 ps, and the gate's clock would arrive
       0.59 to 0.67 ns ahead of its registers' rather than 0.38 ns.
     - moderate
     - The tree builder gives every gate's output a tree of its own from the same buffer list (the physical
       design manual now says so), so a gate drives one root buffer or at most 8 sinks. The advance is what the
       timed tree gives, and each gate's enable is judged by sign-off's clock gating check at every revision.
     - Clock tree report (fanout and slew at every sink) and sign-off's gating and clock checks.
   * - P5
     - The enable of the ``idle_limit`` gate includes the inverted ``rst_limit_n``. If that reset came from the
       ring domain unsynchronized, a release 50 ps before a ``clk_core`` edge could make the gate's latch resolve
       late and load part of a word.
     - none
     - No fault. ``rst_limit_n`` is released by its own two-flop synchronizer on ``clk_core``
       (``u_limit_reset``), and the flops and the gate take the same signal. The specification now says which
       reset each gate takes.
     - Crossing check (reset scheme) and the testbench's reset runs.
   * - P6
     - Release 1.1's clock buffers were counted as 1,352, 1,391 and 1,329 in different places, and the row
       exponent and writer shift gates keep their row multiplexers, so the area argument of the threshold does
       not hold for them.
     - minor
     - The documents give sign-off's count (1,352) and state that those two gates save power only.
     - Documents.
