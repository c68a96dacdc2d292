Verification
============

Top-level testbench
-------------------

The testbench ``sarp_tb`` drives ``sarp_slice`` at its ports only. It was written from the Interface specification
and the Transform engine specification, and every expected image comes from the reference model through the test
cases. Each run is self-checking, prints ``BENCH PASS`` as its last line only when every check has passed, and
prints ``BENCH FAIL`` with the first differences otherwise. A watchdog fails a run that has not finished within a fixed simulated time.

The three clocks run at their functional periods (``clk_core`` at the period given by ``+period_ns``, 8.695 ns by
default, ``clk_fabric`` at 6.666 ns and ``clk_ring`` at 40 ns) with unrelated phases. Resets are asserted before
the first clock edge of every run, and reset edges are kept off the clock edges so that the release edges of the
Interface specification are exact. The sample driver and the ring master change their outputs 1 ns after a clock
edge, and the slice takes them at the next edge.

The testbench consists of these parts:

.. list-table::
   :header-rows: 1

   * - Module or class
     - Function
   * - ``sarp_tb``
     - clocks, resets, the runs, the event monitor (``evt_pulse_done``, ``evt_error``) and the throughput figures
   * - ``sarp_tb_samples``
     - sample driver: pulses at a given start edge, unbroken, one sample in three or five, random gaps, short and
       long pulses, random ``smp_start`` where ``smp_valid`` is low
   * - ``sarp_tb_sink``
     - image sink and scoreboard: random or held ``img_ready``, bit-exact comparison of ``img_data``,
       ``img_exponent`` and ``img_last``, and the valid/ready rules
   * - ``sarp_tb_ring``
     - ring master (ten-byte frames, register access, reference download waiting on pending) and a model of the
       node that checks every ``ring_out`` byte one edge after its input byte
   * - ``sarp_tb_passthrough``
     - random words on ``pt_in`` every ``clk_fabric`` cycle, ``pt_out`` checked two cycles later and at 0 in reset
   * - ``sarp_tb_case``
     - one test case: samples, references, image and exponents

These checks are made in every run: the image link protocol, ``evt_pulse_done`` for exactly one cycle per completed
pulse and within the range bound of the specification, no ``evt_error`` where no cause is expected, the node
forwarding rules, the pass-through delay, and the outputs of each domain while its reset is asserted. The engine's
read-to-write latency assertion is active in every run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Plusargs
     - What is checked
     - Review findings
   * - ``+test=workload``
     - references downloaded waiting on pending, then two patches 80,000 cycles apart with pulses 1,300 cycles
       apart and unbroken ``smp_valid``, sink always ready; both images, the throughput figures and the STATUS
       counters
     - R5, R9
   * - ``+test=framing``
     - one sample in three and in five, random gaps and long pulses at 1,300-cycle spacing (image checked under
       random back-pressure); an incomplete patch dropped at its 4,096th idle edge with a patch start right after
       it; a short pulse; a start after 4,095 idle edges that is discarded; a 33rd start after a kept patch;
       ``evt_error`` three edges after each offending sample, STATUS causes and ERROR_CLEAR
     - R1
   * - ``+test=limit``
     - a patch that starts as soon as row 0 of the previous image has been read (accepted, image checked), a patch
       while fewer than 123 beats are out (dropped), ``img_ready`` held low after row 3 while the next patch
       arrives (dropped at its row 3, the image being read stays intact), then a full patch
     - R3
   * - ``+test=stalls``
     - the ``full_scale`` case under random ``img_ready`` (50%), and the ``zero`` case, which arrives while that
       image is read, under bursts of ``img_ready`` low of up to 300 cycles
     -
   * - ``+test=references``
     - azimuth references written over the ring while the patch lands and its range reference passes run, a new
       range reference across the azimuth reference pass (waits up to 1,000 ring cycles), three azimuth words of
       another set written without waiting during that pass (the pass must keep the old values), and REF_DATA
       frames that ignore pending during the next azimuth pass (queue overflow cause, ERROR_CLEAR); both images
       checked
     - R4
   * - ``+test=resets``
     - a ring reset that cuts a REF_DATA frame in a download; core resets inside pulse 10, in the first cycle of
       pulse 20, in the azimuth pass and in the readout; ring and fabric resets while the core runs; a sample
       start and a ring frame in the first cycle after a release; the next full patch is checked
     - R2
   * - ``+test=reset_min +verilator+rand+reset+2 +verilator+seed+7``
     - from a random power-up state, all three resets together and each alone at its minimum length, and the core
       reset, the ring reset and both swept over every ``clk_core`` cycle of one reference word's transfer; a full
       patch then shows that no reference word was lost or misplaced
     - R2
   * - ``+test=ring``
     - ID, SCRATCH, REF_ADDR (nine bits, wrap), write-only and unused addresses, ignored writes, frames for later
       slices and done frames, frames of 1, 4, 5, 6, 9, 11, 12 and 16 bytes (frame error, no write); a word, a
       bad frame and a clear sent back to back; words and a clear sent while the core is in reset (pending must
       stay set until the release because the first word still waits, the second word is dropped with the
       overflow cause, which a later clear removes); fabric resets at random lengths
     -

The pending waits show that the ``references`` run crosses the reference passes: the longest, across the azimuth
reference pass, was about 880 ``clk_ring`` cycles.

Results
-------

The figures come from the ``workload`` run with three twiddle multipliers at 115 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - last sample of a pulse to its ``evt_pulse_done``
     - 653 cycles
     - 800 cycles
   * - last ``evt_pulse_done`` of a patch to its last image beat
     - 19,506 cycles
     - 24,000 cycles

All eight runs pass on the RTL of commit d555bea (``signoff run --only bench``). The ``limit`` and ``ring`` runs
failed on earlier RTL: the sample writer set the framing cause at the later starts of a patch dropped as too early,
and the ring bridge accepted a second REF_DATA word while the first was still crossing into a core held in reset.
Both were corrected in the RTL (commits f12eaea and d555bea).

The eight runs take about 23 s of Verilator run time together in the sign-off bench check, without the build.

Surviving mutants
-----------------

Three mutants survived the sign-off mutation check of the eight runs. One is now caught, and the other two change
no behaviour that the runs can reach through the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - ring bridge launch ignores a message in flight
     - caught by the ``ring`` run. A message queued behind a word that waits on the core in reset replaces the
       word, so pending reads clear before the release although the word was neither written nor dropped.
   * - core status request held only one cycle
     - not observable. The request then toggles until the acknowledge arrives, and the ring side takes the status
       on a high sample. The STATUS copy is refreshed as often as before or more often, each value is still
       taken whole, and pending still waits for two copies taken after a word's acknowledge, so every
       Interface specification bound and rule holds.
   * - reference hold without the loaded F4 group
     - not reached. The hold is then dropped while the last F4 group of a row waits to issue with the read
       position already in I1. A queued word could land before that group reads the store only if the group
       stalls for a bank conflict after the previous group's two store reads, while a word queued during that
       row's F4 waits for an address the group reads. No run places a word in that window, and a check would
       need an image for a row that mixes two reference sets, which no test case holds.

Only the configured multiplier count is simulated, because the testbench overrides no parameter. The review's
two-multiplier case of R1 is covered by the bank-schedule check alone.
