Bank access model
=================

The bank access schedule is model-checked in Murphi before the crossbar RTL is written. It covers the three
requesters of the patch banks (sample writer, engine, image reader), the fixed grant order, the in-place passes
with their write-back lag and pass boundaries, row and patch ownership between writer, engine and reader, the
writer's buffer and the reference write queue. Two models are checked with rumur (Debian package ``rumur``), whose
generated C is compiled with ``cc -O2 -mcx16`` and run on four threads. ``make model`` builds and runs both.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Holds
   * - message model
     - ``model/murphi/bank_messages.m``
     - writer, engine sequencer and reader as state machines exchanging their strobes and status, with whole rows
       and passes as single steps, and the ring master, bridge and queue of the reference write path
   * - pipeline model
     - ``model/murphi/bank_pipeline.m``
     - the banks cycle by cycle: grants, the engine pipeline with its group tables and exponent tables, the writer's
       buffer, the reader's read latency and output credits, and the reference queue draining into the store

Idle fields (a pipeline slot without a group, an empty buffer entry, a word already read out, the reader's row when
it is idle) are undefined in both models. Reading an undefined value is an error in rumur, so this also checks
that no unit uses data it does not hold.

Message model
-------------

Every core unit steps once a cycle, and every signal between units leaves a register, so a unit sees the others'
strobes and status one cycle late. The environment chooses in each cycle whether the writer sees the last sample of
its row, a pulse start or a patch start inside a patch, whether the engine's current row or azimuth pass ends,
whether the engine reads the reference store, whether the reader's current row is read, and whether the image link
takes the waiting beats. A patch start is offered only when the engine has no range work, which stands for the
idle cycles (IDLE_LIMIT, at least the range bound) that precede every patch start.

The ring side runs asynchronously to the core. A synchronizer is modelled as a copy of its source that happens after
any delay, so it may skip values and two synchronizers may disagree. The ring master writes ``REF_DATA`` and then
reads ``STATUS`` until pending is clear, as the interface requires.

A message that the receiving state does not expect is an error:

- ``row_written`` during the azimuth pass, or for any row other than the next one,
- ``patch_abort`` during the azimuth pass,
- ``image_start`` while the reader still has reads of an image to issue,
- a ``REF_DATA`` write while the bridge still holds the previous one,
- a reference push into a full queue, since the master waits for pending.

Each row of the banks carries a ghost stage (free, filling, written, ranging, ranged, azimuth, image) and the
patch that wrote it. The model checks that the writer starts a row only when it holds no unread image, no range pass
and no azimuth pass, that a range pass runs only on a fully written row of the current patch, that the azimuth pass
covers the rows of one patch, and that the reader reads only rows of its own image. A patch start may be dropped as
too early only during the azimuth pass or in the cycle after it ends. When the master sees pending clear, the word
must be in the store.

Pipeline model
--------------

Four banks hold a patch of two rows of four words. The bank of word w of row p is (w + p) mod 4. A range row takes
two passes, the first pairing words two apart (groups 0, 2 and 1, 3) and the second adjacent words (0, 1 and 2, 3).
An azimuth pass reads whole columns, one group per column, and the azimuth also takes two passes. The first range
pass and the second azimuth pass are reference passes. Range reference group g reads reference word g, and column c
reads word c/2, so each azimuth reference word is read twice in one pass.

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Model step
   * - 0
     - grant of every bank of the group and read, reference read in a reference pass
   * - 2
     - pre-shift reads the row or column exponent table
   * - 3
     - write-back of the group (lag 3), never waits
   * - 4
     - exponent of the block known, if this was the block's last group of the pass

Each cycle grants in the order engine write-back, writer, engine read, reader. The engine issues a group at most
every second cycle, and only when no bank of the group has a write-back or a writer grant, otherwise the whole group
waits. The reader's request waits for its bank behind all three. The first group of any pass (a new row's first pass
and the first azimuth pass included) issues only once every write-back of the previous pass has landed. The writer
pairs two samples into a word, keeps up to two words and writes the oldest when its bank has no write-back, and
strobes ``row_written`` in the cycle after the row's last word is written. The reader returns data two cycles after
its grant and keeps at most three beats in flight and waiting. The reference queue holds two words, pushes may come
in any cycle to any address, and a push into a full queue is dropped and flagged.

Each word carries a version, the number of passes applied to it, or no value once the reader has taken it. The model
checks that a group reads exactly the versions its pass expects (no read before the previous pass's write-back), that
a write-back finds the word unchanged since its read (no lost or overtaken write-back), that the writer never
overwrites an unread image word, and that the reader reads only final words of its own image with their final column
exponent. Because the reader ranks last, its refusals are counted from one grant to the next, cycles without an
output credit included, and the count must stay at three or below. The pre-shift must find the exponent of the
previous pass, the writer's buffer must never overflow, and a reference pass must read one value of every reference
word. Three liveness properties require that from every reachable state a state is reachable in which the engine is
idle with no rows, the reader has finished, and the reference queue is empty. Covers confirm that write-backs hold
off the writer, the writer or a write-back holds off the reader, the engine read holds off the reader, the read issue
stalls, the queue overflows, and patches are dropped for both reasons.

Size
----

Two rows is the smallest patch in which every pair of requesters meets on a bank: the writer's row 0 against the
reader's row 1 of the previous image, the engine's row 0 against the reader's row 1, and the engine's row 0 against
the writer's row 1. All three at once need a third row, because the writer may start row p only after the reader has
finished row p of the previous image, so the engine, the writer and the reader can only be on rows p, p+1 and p+2.
The pipeline model therefore also runs with three rows (the azimuth groups then hold three words). With the earlier
grant order (reader ahead of the engine read) rumur's liveness proof at three rows took about 1,230 s on top of 149 s
of search, so the three-row run checks safety and covers only, and liveness is checked at two rows. It was not
repeated with the present order. The message model runs at two and three rows with every property.

Runs
----

Measured by ``make model`` with four threads on the shared 15-core machine. Times vary with its load, and the
two-row times include the liveness proof.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and size
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - message, 2 rows
     - 12,132
     - 90,344
     - 1 s
     - no error
   * - ``messages_rows3``
     - message, 3 rows
     - 67,500
     - 573,432
     - 2 s
     - no error
   * - ``pipeline``
     - pipeline, 2 rows
     - 610,872
     - 5,694,504
     - 93 s
     - no error
   * - ``pipeline_rows3``
     - pipeline, 3 rows, without liveness
     - 7,337,088
     - 77,764,824
     - 201 s
     - no error

The whole target, with generation and compilation of twelve verifiers, took 6 min 20 s. Three variants of the two-row
pipeline model also passed every property, the reader's bound of three included, but are not part of
``make model``: a lag of 4 (677,220 states, 125 s), a group issued every cycle (556,200 states, 96 s) and a one-word
writer buffer (610,872 states, 74 s).

Decisions
---------

Each rule below was taken back in one run of ``make model``, and each such run must end in the counterexample
named. The counterexamples were found at the sizes above.

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - Rule
     - Decision
     - Run without it
     - Counterexample
   * - D1
     - ``busy`` falls in the cycle after ``image_start``, not with it.
     - ``busy_with_image_start``
     - A patch start in the cycle after ``image_start`` sees ``busy`` low and the reader still idle, and row 0 of
       the unread image is overwritten.
   * - D2
     - A patch start after the idle gap inside an incomplete patch is never dropped as too early. The model meets
       this by counting as ``busy`` only range work (a row written and not yet range-compressed, or its passes in
       flight) and the azimuth pass, pending or running. A writer that ignores a ``busy`` left by a patch it
       dropped itself meets it too.
     - ``busy_with_partial_patch``
     - A patch start after the idle gap inside an incomplete patch must begin the new patch, but it is dropped as
       too early.
   * - D3
     - The reader takes ``image_start`` once the last read of the previous image is granted, even while beats of
       that image still wait for ``img_ready``. ``rows_read`` restarts at 0 with ``image_start``, and the reader
       counts as idle for the writer when it has no reads left to issue.
     - ``reader_idle_after_last_beat``
     - With ``img_ready`` held low on the last beats, the next patch lands, its azimuth pass ends, and its
       ``image_start`` finds the reader busy and is lost.
   * - D4
     - Pending stays set while the bridge still holds a ``REF_DATA`` write, and clears only on core status taken
       after that write was pushed into the queue. The model checks one scheme that meets this. The ring side
       counts ``REF_DATA`` writes, the core side counts words written into the store or dropped, that count crosses
       Gray-coded, and pending is set while the counts differ or the handshake is open. A core count derived from
       ``ref_idle`` is correct only if ``ref_idle`` is low from the cycle the push is accepted.
     - ``pending_from_idle``, ``pending_without_acknowledge``
     - A ring-side flag cleared by the synchronized ``ref_idle`` is cleared by an idle value from before the push,
       and ``STATUS`` reads pending clear before the word is in the store. With counts alone the count can arrive
       before the handshake's acknowledge, and the next ``REF_DATA`` write finds the bridge busy.
   * - D5
     - When the writer drops a patch (an unread row at a pulse start, or a framing error), it discards the words of
       that patch still in its buffer, so no ``row_written`` follows ``patch_abort``.
     - ``abort_before_buffered_row`` (3 rows)
     - The last word of row 1 waits behind a write-back when the pulse of row 2 starts and finds its row unread.
       ``patch_abort`` goes out, then the word is written and ``row_written`` for row 1 reaches an engine that has
       already reset its row count.
   * - D6
     - The reference queue writes the store only between reference passes, from after a pass's last coefficient
       read to before the next pass's first. A word takes effect from the first reference pass that starts after it
       lands, and one pass never sees two values of a word. The longest wait is therefore one reference pass, the
       azimuth reference pass of about 4,096 cycles (an estimate), plus the words queued ahead.
     - ``drain_inside_ref_pass``
     - A word lands between two group reads of one range reference pass, which then uses the old coefficient for
       one group and the new one for the next.

The reader's bound of three refusals is checked the same way. The run ``reader_wait_two`` lowers it to two at three
rows and ends in this counterexample. The reader of image A waits at word 3 of row 2 (bank 1) while patch B is
written and range-compressed. In three consecutive cycles bank 1 is taken by the writer (word 0 of row 1), by the
write-back of the second group of the first range pass of row 0 (words 1 and 3), and by the read of the first group
of the second pass (words 0 and 1). At two rows the reader is refused at most twice in a row, which a run with the
bound at two confirmed. The reader therefore cannot be starved at either size of the model.

Rules the models confirm without a counterexample:

- ``row_written`` is strobed after the row's last word has been written, never on its last sample.
- On ``patch_abort`` the engine restarts its row count at once. A row whose passes are running finishes and is then
  discarded, and the azimuth pass starts only after every row of one patch is range-compressed.
- The writer's check before row p uses ``rows_read`` > p or an idle reader, with ``rows_read`` advanced at the grant
  of the row's last read.
- The pass boundary as planned (first issue once every write-back of the previous pass has landed, exponent known
  one cycle after the last write-back) serves the pre-shift two cycles after issue. No bypass is needed.
- At this size the writer's buffer never holds more than one complete word (the one-word variant has the same
  states), because no bank takes write-backs in two consecutive cycles here. A doubled word rate with a one-word
  buffer overflows, which shows the check is live. The full-size depth follows from the longest run of write-backs
  on one bank, which the bank-schedule check measures.

Testbench cases
---------------

Each counterexample becomes a testbench case at full size. Patch starts follow 4,096 idle cycles unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Rule
     - Input sequence
     - Expected outcome
   * - D1
     - Patch A with the sink always ready. The first ``smp_start`` of patch B is placed in each cycle from three
       cycles before to three cycles after A's first ``img_valid``, one run per position.
     - B is dropped with the patch-dropped cause in every run. A's image is bit-exact.
   * - D2
     - Patch A stops after 10 pulses. After 4,096 idle cycles patch B arrives complete.
     - Framing error cause set for A. B is accepted, no patch-dropped cause, and B's image is bit-exact.
   * - D3
     - ``img_ready`` is held low from the last two beats of image A, while patch B lands and its azimuth pass ends,
       and is then released.
     - A's last beats come out, then the whole image of B, both bit-exact. No error cause.
   * - D4
     - A ``REF_DATA`` write followed by a ``STATUS`` read in the next frame, during a range reference pass. Then a
       download of 128 words in which each ``REF_DATA`` follows the first ``STATUS`` read that shows pending clear,
       with the store idle.
     - The first ``STATUS`` read shows pending set. No overflow cause. Every word is in the store, which the next
       patch's image shows.
   * - D5
     - ``img_ready`` low keeps the reader in row p+1 of image A. In patch B, pulse p has sparse valid so that its
       256th sample arrives in the cycle before the ``smp_start`` of pulse p+1, while pulse p-1 is still being
       range-compressed.
     - B is dropped with the patch-dropped cause. No ``evt_pulse_done`` for pulse p. A's image and the next patch
       are bit-exact.
   * - D6
     - Range reference words are written while a pulse's reference pass runs with read-issue stalls (the previous
       image streaming with the sink always ready). The same during the azimuth reference pass.
     - Pending reads set until the pass has ended. The pulse (or patch) in whose reference pass the words arrive
       uses only the old coefficients, and the next one the new.
   * - reader
     - Image A is read out with the sink always ready while the first pulses of patch B arrive at full rate and
       1,300-cycle spacing, so that writer grants, write-backs and group reads fall on the reader's bank in
       consecutive cycles.
     - Every beat of A comes out bit-exact and the readout ends within the azimuth and readout bound. Every pulse
       of B meets the range bound, and B's image is bit-exact.
   * - queue
     - Five ``REF_DATA`` writes without waiting for pending, during the azimuth reference pass.
     - The fifth word is dropped with the overflow cause. Pending clears after the four queued words are written.

What is left out
----------------

The models hold no arithmetic and no real addresses. The full-size bank function, group order, lag, stall counts
and both multiplier counts are the bank-schedule check's, and the pipeline model stands in for them with a small
bank function that has the same property (the words of a group, and a group's write-back and the read issued with
it, lie in different banks). Time between events is free in the message model, and the pipeline model replaces the
pulse and patch spacing by the assumption above, so no throughput bound is checked. Framing errors are only in the
message model, and resets are in neither. The ring master of the message model always waits for pending, and an
impatient master appears only as arbitrary pushes in the pipeline model. ``REF_ADDR`` and error clearing are not
modelled. Liveness in rumur means a state reachable from every state, not one reached on every path, so a schedule
that starves the engine's read issue without end would not be found. The reader is covered by its refusal bound
instead, which is a safety check. That bound holds at the model's size only. The full-size reader waits follow
from the bank function and group order, which the bank-schedule check runs, and it counts the reader's stalls but
states no bound on a single wait.
