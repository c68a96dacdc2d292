Testbench within the operating limits, 2026-12-27
=================================================

``make bench-mult2`` on commit f808bbf ran the testbench on a copy of the RTL with two twiddle multipliers. Nine
of the twelve runs passed. The ``framing``, ``gap`` and ``switch`` runs failed:

.. code-block:: text

   fail run/test=framing: BENCH FAIL pulse 7 done 1412 cycles after its last sample (cycle 236887)
   fail run/test=gap: BENCH FAIL evt_error rose where no error cause was expected (cycle 126880)
   fail run/test=switch: BENCH FAIL image: range_switch beat 0 (row 0, word 0): data ff9106a40004fe4a exponent 15
        last 0, expected ffb306a4fff2fe4b 15 0 (cycle 132577)

The cause was in the testbench. The ``framing`` run sent pulses of one sample in three and in five, whose 256th
sample came 765 and 1,275 cycles after the start, beyond the 600-cycle pulse length limit within which the range
bound is specified. The ``gap`` run sent the next patch 16,200 cycles after the last sample, the limit for three
multipliers, where two need 22,100. The ``switch`` run wrote its reference word at an edge count found for three
multipliers, and its row 14 came in two parts, 1,100 cycles from start to 256th sample. With two multipliers the
word landed before row 14's F4 pass and was used there, which the Interface specification allows, while the case
expects it from row 15.

Fix
---

Commit b1698b3 changes the testbench alone. The ``framing`` run's sparse rows are now one sample in two (256th sample
at 510 cycles), random gaps cut at the limit, and a start sample with the other 255 ending at the limit. The ``gap``
run takes 16,200 or 22,100 cycles from the package's multiplier count, and sends each patch 80,000 cycles after the
previous one, with rows 0 to 7 at 1,300 cycles during the readout and the later rows spread. The ``switch`` run sends
unbroken pulses and starts the word's write 215 edges (three multipliers) or 410 edges (two) after row 14's last
sample. A probe of the reference store in a copy of the testbench, not kept in the project, placed the word in row
14's F4 pass at both counts:

.. list-table::
   :header-rows: 1

   * - Edges after row 14's last sample
     - 3 multipliers
     - 2 multipliers
   * - F4 pass holds the queue
     - 211 to 351
     - 396 to 545
   * - word enters the queue
     - 280
     - 477

The sample driver now fails a run whose 256th sample comes more than 600 edges after the start. With the old
``framing`` rows in a copy of the testbench it failed as it should:

.. code-block:: text

   BENCH FAIL samples: 256th sample 765 edges after the start sample (cycle 80438)
   BENCH FAIL 8 errors

The ``switch`` run fails at both counts on a copy of the RTL whose reference queue drains during a reference pass
(``assign drain = (count != 3'd0) & ~read;``), with ``BENCH FAIL 4096 errors``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check, testbench
     - f808bbf
     - b1698b3
   * - ``make bench-mult2``: bench (two multipliers)
     - 14 of 17 items, ``framing``, ``gap``, ``switch`` fail
     - 17 of 17
   * - ``make bench-mult2``: faults
     - 1 of 1
     - 1 of 1
   * - ``make ci-signoff``: bench (three multipliers)
     - 17 of 17
     - 17 of 17
   * - coverage, three multipliers: lines, branches
     - 99.6% (1,253 of 1,258), 99.1% (423 of 427)
     - 99.4% (1,250 of 1,258), 98.8% (422 of 427)
   * - coverage, two multipliers: lines, branches
     - not run
     - 99.6% (1,283 of 1,288), 99.1% (432 of 436)
   * - mutants, three multipliers: all, control
     - 30 of 30, 17 of 20 (release 1.3)
     - 30 of 30, 16 of 20
   * - ``gap`` run, patches accepted after the last sample
     - 16,200 and 16,240 (three multipliers)
     - 16,200 and 16,240 (three), 22,100 and 22,140 (two)

The coverage at three multipliers with the testbench of f808bbf was measured in a separate
``signoff run signoff/sarp_slice.toml --only design,bench,coverage`` on that commit. The lines lost at three
multipliers are 209 to 211 of ``sarp_sample_writer.sv``, where the writer keeps a second word while it waits for a
write-back. Within the limits no pulse's samples meet the engine's passes at three multipliers, since a row's range
compression ends at most about 600 + 653 cycles after its start, before the next start at 1,300.

The new survivor is control mutant 107, ``'candidate_pass == 3'd3' stuck at 0, in the logic of
u_engine.u_sequencer.reference_hold``. The old ``switch`` run caught the same change, as mutant 109 of an earlier
draw, by stalling the last F4 group of row 14 with a writer grant, which needed row 14 beyond the pulse length
limit. No run now reaches that stall. Within the limits a row's F4 pass ends before the next pulse starts, and in the
probe of the ``workload`` run no bank conflict stalled the last F4 group of any row at either count.

The run record Twiddle multiplier count, 2026-12-23, kept three multipliers because the ``framing`` run missed
the range bound at two. That input lies beyond the pulse length limit, and with it removed every run passes at two
multipliers. The count was not revisited here, since it is part of the frozen base.

Not run: the gate-level runs (``signoff`` gatesim) on the synthesized and final netlists with this testbench, and
mutants at two multipliers.
