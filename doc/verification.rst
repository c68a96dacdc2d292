Verification
============

Top-level testbench
-------------------

The testbench ``sarp_tb`` drives ``sarp_slice`` at its ports only. It was written from the Interface specification
and the Transform engine specification, and every expected image comes from the reference model through the test
cases. Each run is self-checking, prints ``BENCH PASS`` as its last line only when every check has passed, and
prints ``BENCH FAIL`` with the first differences otherwise. A watchdog fails a run that has not finished within a
fixed simulated time.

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
     - sample driver: pulses at a given start edge, unbroken, one sample in two, random gaps, short and long
       pulses, pulses sent in two unbroken parts, single samples without ``smp_start``, random ``smp_start`` where
       ``smp_valid`` is low. It fails the run when a pulse's 256th sample comes later than the pulse length limit
       allows.
   * - ``sarp_tb_sink``
     - image sink and scoreboard: random or held ``img_ready``, bit-exact comparison of ``img_data``,
       ``img_exponent`` and ``img_last``, the valid/ready rules, and the count of cycles with ``img_valid`` high
       and ``img_ready`` low before the last beat of row 0
   * - ``sarp_tb_ring``
     - ring master (ten-byte frames, register access, reference download waiting on pending) and a model of the
       node that checks every ``ring_out`` byte one edge after its input byte
   * - ``sarp_tb_passthrough``
     - random words on ``pt_in`` every ``clk_fabric`` cycle, ``pt_out`` checked two cycles later and at 0 in reset
   * - ``sarp_tb_case``
     - one test case: samples, references, image and exponents, and for a case with a reference switch the row,
       store address and word of the switch

These checks are made in every run: the image link protocol, ``evt_pulse_done`` for exactly one cycle per completed
pulse and within the range bound of the specification, no ``evt_error`` where no cause is expected, the node
forwarding rules, the pass-through delay, and the outputs of each domain from edge A3 of its reset to edge R3. The
concurrent assertions of the RTL are active in every run. The engine's assertion checks the read-to-write latency.
Those in the bank ports and the reference store compare the core reset at each falling ``clk_core`` edge with its
value at the next rising edge, so they fail when the reset seen by the registers in front of an SRAM changes
anywhere but just after a rising edge. The testbench itself does not look inside the slice.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Plusargs
     - What is checked
     - Review case covered
   * - ``+test=workload``
     - references downloaded waiting on pending, then two patches 80,000 cycles apart with pulses 1,300 cycles
       apart and unbroken ``smp_valid``, sink always ready; both images, the throughput figures and the STATUS
       counters
     - azimuth pass and readout within 24,000 cycles with six pass boundaries, radix-2 pass first in the
       inverse azimuth transform
   * - ``+test=framing``
     - one sample in two (256th sample 510 cycles after the start), random gaps of 0 to 3 cycles up to the pulse
       length limit, a start sample followed by the other 255 samples ending at that limit, and long pulses, at
       1,300-cycle spacing (image checked under random back-pressure); an incomplete patch dropped at its 4,096th idle edge with a patch start right after
       it; a short pulse; a start after 4,095 idle edges that is discarded; a 33rd start after a kept patch;
       ``evt_error`` three edges after each offending sample, STATUS causes and ERROR_CLEAR
     - sparse ``smp_valid`` up to the pulse length limit followed by the next pulse at 1,300 cycles, against the
       write-backs
   * - ``+test=limit``
     - a patch that starts as soon as row 0 of the previous image has been read (accepted, image checked), a patch
       while fewer than 123 beats are out (dropped), ``img_ready`` held low after row 3 while the next patch
       arrives (dropped at its row 3, the image being read stays intact), then a full patch
     - next patch before the image is read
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
     - reference writes during a reference pass
   * - ``+test=resets``
     - a ring reset that cuts a REF_DATA frame in a download; core resets inside pulse 10, in the first cycle of
       pulse 20, during the azimuth reference pass and after row 5 of the readout; ring and fabric resets while
       the core runs; a sample start and a ring frame in the first cycle after a release. The reset in the
       reference pass falls 0.3 ns before the edge 6,596 cycles after the patch's last ``evt_pulse_done`` and
       lasts 160 ns. That edge lies about 2,000 cycles inside AF3 by the pass schedule (AF1 and AF2 take 2,048
       cycles each and AF3 4,096, and the whole azimuth pass stalls for at most 1,061 cycles). After it, a valid
       sample at edge R2 and a patch start IDLE_LIMIT edges after edge R2 give a full patch, checked bit-exactly.
       After the readout reset, a start one edge earlier is discarded without an error, and the next full patch
       is checked.
     - patch framing after a core reset in mid-patch, core reset 0.3 ns before an edge while the engine reads
       the reference store
   * - ``+test=reset_min +verilator+rand+reset+2 +verilator+seed+7``
     - from a random power-up state, all three resets together and each alone at its minimum length, and the core
       reset, the ring reset and both swept over every ``clk_core`` cycle of one reference word's transfer; a full
       patch then shows that no reference word was lost or misplaced
     -
   * - ``+test=ring``
     - ID, SCRATCH, REF_ADDR (nine bits, wrap), write-only and unused addresses, ignored writes, frames for later
       slices and done frames, frames of 1, 4, 5, 6, 9, 11, 12 and 16 bytes (frame error, no write); a word, a
       bad frame and a clear sent back to back; words and a clear sent while the core is in reset (pending must
       stay set until the release because the first word still waits, the second word is dropped with the
       overflow cause, which a later clear removes, and the later of two IDLE_LIMIT values is used); IDLE_LIMIT
       keeps 20 bits, and with three multipliers writes of 0, 799 and 2^32 + 1 read back as 800, while 800 and
       801 read back unchanged; fabric resets at random lengths
     -
   * - ``+test=idle_limit``
     - pulses 4,500 cycles apart with IDLE_LIMIT at 10,000 and a core reset in pulse 10, which keeps the limit; the
       next patch 160,000 cycles later is checked; after a ring reset IDLE_LIMIT reads 4,096, and rows 4,500 cycles
       apart are then dropped at their 4,096th idle edge; IDLE_LIMIT written as 0 is used as 800, so a row is
       dropped at its 800th idle edge and a start at the next edge begins a patch of its own, and out of
       synchronization a start after 799 idle edges is discarded and one after 800 begins a patch
     - pulses 4,500 cycles apart and patches 160,000 apart with a core reset in mid-patch
   * - ``+test=gap``
     - three patches, each with rows 0 to 7 at 1,300-cycle spacing and the later rows spread so that the next
       patch starts 80,000 cycles after it. The second starts at the smallest gap after the last sample of the
       first (16,200 cycles with three multipliers, 22,100 with two) with the sink always ready, and the third at
       that gap plus the counted cycles with ``img_valid`` high and ``img_ready`` low (40, from a hold in row 0 of
       the second image) after the last sample of the second. All images are checked, and the range compression
       of the pulses that arrive during a readout is held to the range bound.
     - next patch at the smallest gap, with and without ``img_ready`` held low in row 0
   * - ``+test=switch``
     - the ``range_switch`` case, in which store word 126 changes after the range pass of row 14, with unbroken
       pulses 1,300 cycles apart. The REF_DATA write for address 126 starts 215 edges after the last sample of
       row 14 with three multipliers and 410 with two, so that the word enters the queue in the middle of row 14's
       F4 pass, which leaves the store unread in some of its cycles. The image is checked bit-exactly against rows
       0 to 14 with the old word and rows 15 to 31 with the new one, and pending must clear within 1,000
       ``clk_ring`` cycles.
     - reference writes during a reference pass
   * - ``+test=drops``
     - 25 rows of the ``random`` case dropped by a start one edge after the start of row 25, then after 4,096
       idle edges the ``small`` case (samples within -3 to 3, the same references), whose image must match the
       model bit-exactly; three patches dropped by a short pulse inside the F4 pass of row 0 (240, 280 and 320
       edges after its last sample, 430, 470 and 510 with two multipliers), each followed 1,000 edges later by a
       REF_DATA word for an unused address, whose pending must clear within 32 ``clk_ring`` cycles without the
       overflow cause; 32 core resets of 160 ns to 2 us at random moments, each after one range-compressed pulse
       and a short pulse, with STATUS read back to back. Every read taken before the release must show the value
       from before the reset, and every read from 20 ``clk_ring`` cycles after it the cleared state.
     - patch state after a dropped patch, the reference queue after a drop in a reference pass, STATUS during a
       core reset

Every run keeps its pulses within the operating limits of the configured multiplier count (Specification,
Operating limits), apart from the inputs that it sends to provoke an error: short pulses, starts after too few idle
edges, and patches inside the gap limit. The ``limit`` run times one accepted patch from the readout itself, as
soon as row 0 of the previous image has been read. That is 16,194 cycles after the last sample with three
multipliers and 21,980 with two, a little inside the gap limit, which is rounded up to 16,200 and 22,100. Only the
workload and gap runs keep patches 80,000 cycles apart. The others send a patch as soon as IDLE_LIMIT idle edges
have passed or the readout allows it, to keep the runs short. Whether the slice accepts a patch depends only on the
idle edges before it and on the rows of the previous image that have been read.

The pending waits show that the ``references`` run crosses the reference passes: the longest, across the azimuth
reference pass, was about 880 ``clk_ring`` cycles.

Results
-------

The throughput figures come from the ``workload`` run and the others from the ``gap`` run, all with three twiddle
multipliers at 115 MHz.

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
   * - last sample of a patch to the first sample of the next, accepted
     - 16,200 cycles, and 16,240 after 40 cycles of row 0 with ``img_valid`` high and ``img_ready`` low
     - at least 16,200 cycles plus those cycles
   * - range compression of a pulse during a readout (8 pulses)
     - 653 cycles
     - 800 cycles

All ten runs pass on the RTL of commit fb08741 (``signoff run --only design,bench,coverage``). They reach 99.6% of
the RTL's lines (1,222 of 1,227) and 99.1% of its branches (420 of 424). The ``limit`` and ``ring`` runs failed on
earlier RTL: the sample writer set the framing cause at the later starts of a patch dropped as too early, and the
ring bridge accepted a second REF_DATA word while the first was still crossing into a core held in reset. Both were
corrected in the RTL (commits f12eaea and d555bea).

The reset checks were run once on copies of the RTL with one fault each, and each copy fails:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL copy
     - Outcome
   * - reset synchronizer of commit 153622a, which clears both stages asynchronously
     - ``resets`` fails: ``ring_out_valid`` and ``pt_out`` drop before edge A3, and at edge A1 of the reset in
       the reference pass ``sarp_ref_store.sv:111: Assertion failed in sarp_tb.dut.u_engine.u_ref_store``.
       ``ring`` and ``reset_min`` fail on the same assertion.
   * - IDLE_LIMIT writes not raised to the range bound
     - ``ring`` and ``idle_limit`` fail: ``write of 0000000000000000: IDLE_LIMIT reads 0 ..., expected 800``
   * - idle count after a core reset starting one edge late
     - ``resets`` and ``reset_min`` fail: ``0 of 1 images after 25000 cycles``, since the start IDLE_LIMIT edges
       after edge R2 is discarded
   * - idle count after a core reset starting one edge early
     - ``resets`` fails: ``evt_error rose where no error cause was expected``, since the start one edge earlier is
       taken as a patch start

The ten runs take 17 to 20 s of Verilator run time together in the sign-off bench check, without the build.

The ``switch`` run was added after these figures. ``signoff run signoff/sarp_slice.toml --only bench,mutants -j 3``
passes all eleven runs, and ``signoff run signoff/sarp_slice.toml --only lock,design,bench,coverage -j 3`` then
passes every check that it runs. The eleven runs reach the same 1,222 of 1,227 lines and 420 of 424 branches as the
ten. Their Verilator run time together (``rtl_simulation_s``) was 20.9 s in the bench check of the mutation run and
17.2 s in that of the coverage run, of which the ``switch`` run took 1.2 s and 0.7 s.

The ``switch`` run fails at both multiplier counts on a copy of the RTL whose reference queue ignores the reference
pass (``drain`` without ``~hold`` in ``sarp_ref_store.sv``). The word then lands in an unread cycle of row 14's F4
pass, and all 4,096 image beats differ from the case (``BENCH FAIL 4096 errors``). The write edges were set with a
probe of the reference store in a copy of the testbench, which is not part of the project. Counted from the last
sample of row 14, the hold lasted from edge 211 to edge 351 with three multipliers and the word entered the queue at
edge 280. With two, the hold lasted from edge 396 to edge 545 and the word entered at edge 477.

No run stalls the last F4 group of a row while a word waits, the case of mutant 109 below, and within the operating
limits no input can. A row's F4 pass ends at most about 950 cycles after its start with three multipliers and 1,160
with two, before the next start at 1,300, so no writer grant falls in it. In the same probe of the ``workload`` run,
the engine's own bank conflicts never stalled the last F4 group of any of the 64 rows at either count. The hold
for a waiting last group is therefore not tested.

Surviving mutants
-----------------

Three mutants survived the sign-off mutation check of the first eight runs. In the whole sign-off of commit d6db4de,
with ten runs, two of them still survived (mutants 92 and 109). The ``switch`` run was then written for mutant 109,
and ``signoff run signoff/sarp_slice.toml --only bench,mutants -j 3`` catches it there.

.. list-table::
   :header-rows: 1

   * - Mutation check
     - Drawn over all modules
     - Drawn in control logic
     - Survivors
   * - whole sign-off of commit d6db4de, ten runs
     - 30 of 30 caught
     - 18 of 20 caught
     - 92, 109
   * - ``--only bench,mutants``, eleven runs
     - 30 of 30 caught
     - 19 of 20 caught
     - 92

In both checks two mutants of each draw were proved equivalent. One more of the draw over all modules, the clock
gate latch of bank 4 stuck open, was set aside because it changes only that SRAM's pins while it is idle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - ring bridge launch ignores a message in flight
     - caught by the ``ring`` run. A message queued behind a word that waits on the core in reset replaces the
       word, so pending reads clear before the release although the word was neither written nor dropped.
   * - 92, core status request held only one cycle (in the ring bridge, the value that ``status_req`` keeps
       between launch and acknowledge stuck at 0)
     - not observable. The request then toggles until the acknowledge arrives, and the ring side takes the status
       on a high sample. The STATUS copy is refreshed as often as before or more often, each value is still
       taken whole, and pending still waits for two copies taken after a word's acknowledge, so every
       Interface specification bound and rule holds.
   * - 109, reference hold without the loaded F4 group (``candidate_pass == 3'd3`` stuck at 0 in the sequencer)
     - caught by the ``switch`` run of that commit, whose row 14 went beyond the pulse length limit so that a writer
       grant stalled F4 group 63. The hold is then dropped while the last F4 group of a row waits to issue with
       the read position already in I1, so the queued word is written in the one cycle between the store reads of
       groups 62 and 63, and group 63 of row 14 reads the new word. The run now keeps to the limits and does not
       reach this case.

The clock gating of release 1.2 changed the RTL text, and with it the draw. On commit 410b909,
``signoff run signoff/sarp_slice.toml --only lock,design,bench,coverage,mutants -j 4`` caught 30 of 30 mutants of
the draw over all modules and 18 of 20 of the draw in control logic, with survivors 92 (as above) and 98. Coverage
stayed at 99.6% of lines and 99.1% of branches.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - 98, execute stage valid stuck at 1 (``u_engine.execute[21]``, which is ``execute.placement.valid``)
     - not caught, and listed here as a weakness of the testbench. The bit enables the ``bypass_1`` clock gate
       and, through the multiply and place stages, the write register's gates, so those stages also load in
       idle cycles. By reasoning, not by proof, the gated registers before them hold their last valid values, so
       the extra loads repeat those values, the block exponent's OR of magnitudes is unchanged, and no output of
       any run differs. No run was written for it.

The mends of release 1.3 changed the sequencer's text and the draw again. With the RTL of commit 930edf1 and the
``drops`` run added, ``signoff run signoff/sarp_slice.toml --only design,bench,coverage,mutants`` caught 30 of 30
mutants of the draw over all modules and 17 of 20 of the draw in control logic, with survivors 92 and 98 (as
above) and 94. Coverage stayed at 99.6% of lines and 99.1% of branches.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - 94, ``candidate_azimuth`` stuck at 1 where ``pair_shift`` is loaded (``read_go && candidate_azimuth``)
     - not caught. ``pair_shift`` is then also loaded by the first group of every range pass. It is read only by
       the later groups of an azimuth column pair, and each column pair starts with a first group that loads it
       again, while no range pass issues during the azimuth pass. By reasoning, not by proof, no output changes.

The testbench of commit b1698b3 keeps every run within the operating limits, on the same RTL and therefore the same
draw. ``make ci-signoff`` (``signoff run signoff/sarp_slice.toml --only lock,design,bench,coverage,mutants``) caught
30 of 30 mutants of the draw over all modules and 16 of 20 of the draw in control logic, with survivors 92, 94 and
98 (as above) and 107. Coverage fell to 99.4% of lines (1,250 of 1,258) and 98.8% of branches (422 of 427),
because at three multipliers the sample writer no longer waits (see Two multipliers).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - 107, reference hold without the loaded F4 group (``candidate_pass == 3'd3`` stuck at 0 in the sequencer), the
       same change as mutant 109 of commit d6db4de
     - not caught, and listed here as a weakness of the testbench. The change shows only while the last F4 group
       of a row waits to issue with a word queued, which within the operating limits never happens (see the
       ``switch`` run above). In a probe of the ``workload`` run at both counts, no cycle had that group loaded,
       the read position past F4 and the store unread. A run that reaches it needs a pulse beyond the pulse
       length limit, and none was written.

Two multipliers
---------------

The sign-off bench, coverage and mutation checks simulate the configured count of three twiddle multipliers, because
the testbench overrides no parameter. Code that only two multipliers elaborate, such as the factor indexes that the
engine's plan stage sets for a pairs group with two multipliers, is then outside every check, and no output at
three multipliers can show a fault in it.

``make bench-mult2`` therefore writes a copy of the RTL whose package sets ``TWIDDLE_MULTIPLIERS`` to 2, with a design
file that names the copy (``make mult2-rtl``, under ``build/mult2-bench``), and runs the design, bench and faults
checks of ``signoff/sarp_slice_mult2.toml`` on it with the same testbench. The testbench takes the multiplier count
from the package and sets its bounds, the smallest gap and its edge counts from it. ``make bench-mult2`` is part of
``make ci`` and ``make signoff``.

With the testbench of commit b1698b3 all twelve runs pass at both counts, and the faults check passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3 multipliers
     - 2 multipliers
   * - last sample of a pulse to its ``evt_pulse_done`` (bound 800 or 1,200 cycles)
     - 653 cycles
     - 1,036 cycles
   * - last ``evt_pulse_done`` of a patch to its last image beat (bound 24,000 or 36,000 cycles)
     - 19,506 cycles
     - 24,909 cycles
   * - last sample of a patch to the first sample of the next, accepted (``gap`` run)
     - 16,200 and 16,240 cycles
     - 22,100 and 22,140 cycles
   * - range compression during a readout (8 pulses, ``gap`` run)
     - 653 cycles
     - 1,036 cycles

Coverage and mutants are part of the sign-off only at three multipliers. One coverage check at two multipliers
(``signoff run signoff/sarp_slice_mult2.toml --only design,bench,coverage`` on the testbench of commit b1698b3) reached
99.6% of lines (1,283 of 1,288) and 99.1% of branches (432 of 436). Mutants were not run at two multipliers.

The faults check plants ``tests/cases/faults/mult2_pairs_index.patch``, which inverts the test for a pairs group where
the plan stage sets the factor indexes with two multipliers. Pairs groups then read table index 0, and groups of the
other kinds without twiddles get the pairs' indexes. With it the workload run fails on beat 1 of the first image
(``BENCH FAIL image: random beat 1 (row 0, word 1): data fb85038304470042 exponent 16 last 0, expected
f70a0706088f0087 15 0``). In the bench check of a copy with this change, every run fails but ``ring``. At three
multipliers the changed line lies in the arm of a constant test that is never taken, so no output changes.

Within the operating limits a row's range compression overlaps the next pulse only with two multipliers, as in
the ``framing`` run's sparse rows. The sample writer then waits for write-backs and uses the second word of its
buffer (``sarp_sample_writer.sv`` lines 209 to 211), which the runs at three multipliers never reach. The check at
two multipliers above covers those lines.

Scan shift simulation
---------------------

``make scan-shift`` (``scripts/checks.mk``) shifts a pattern through all eight scan chains of a placed or later
database, ``3_place.odb`` by default (``SCAN_ODB``). OpenROAD reads the database, follows each chain from
``scan_in[i]`` through the ``SCD`` and ``Q`` pins, and through any buffer, delay cell or lockup latch, to
``scan_out[i]``, and writes the netlist. The check fails there when a chain forks, breaks or ends at another port, or
when a scan flop is in no chain. The flop count of each chain is the length that the simulation expects.

The netlist is simulated in Icarus with cell models that Yosys builds from the kit's typical Liberty view. These
models update a flop's output with a nonblocking assignment, so a clock that reaches its flops through buffers and
clock gates in zero delay never moves a bit through two flops at one edge. The kit's own Verilog models have no such
protection, and on a ``4_cts.odb`` of the RTL before the freeze chains 0 to 5 followed ``scan_in`` after 716 to 751 edges instead of 755 or 753 with
them. The Liberty view gives ``sg13g2_slgcp_1`` no function, so a model written for the testbench stands in for it.
The SRAMs are empty modules built from their Liberty view, since no SRAM is in a chain.

With ``scan_mode`` and ``scan_en`` high and every reset input high, each chain shifts its own pseudo-random pattern,
300 bits longer than the longest chain, on its own clock at 20 ns, with the three clocks offset in phase. After edge
n, ``scan_out[i]`` must equal the bit that ``scan_in[i]`` held at edge n - L + 1, where L is the chain's length, and
it must never be unknown. A failing chain is reported with the delay at which ``scan_out`` does follow ``scan_in``,
if there is one. The reset synchronizer flops shift with the rest, so the run also shows that ``scan_mode`` keeps
every domain out of reset while they toggle.

.. list-table::
   :header-rows: 1

   * - Database
     - Chains 0 to 5
     - Chain 6
     - Chain 7
     - Result
   * - base ``6_final.odb``
     - 767, 767, 767, 767, 767, 764
     - 290
     - 402
     - pass
   * - ECO ``6_final.odb``
     - 767, 767, 767, 767, 767, 764
     - 290
     - 402
     - pass

Both rows come from ``make signoff`` of commit 737b0fd (runs/2026-12-24-release.rst). All 5,291 scan flops are in
the chains, and the lengths agree with the scan table of the Physical design manual.

``SCAN_DEFECT`` breaks one chain in the simulated netlist only, while the expected lengths still come from the
database. Both bad inputs fail, in a run on the RTL before the freeze, whose longest chain had 755 flops:

.. list-table::
   :header-rows: 1

   * - ``SCAN_DEFECT``
     - Change
     - Outcome
   * - ``cut:3``
     - ``SCD`` of flop 378 of chain 3 left open
     - chain 3 wrong and unknown in all 301 compared bits, no delay matches
   * - ``skip:6``
     - flop 146 of chain 6 taken out
     - chain 6 wrong in 364 of 766 bits, ``scan_out`` follows ``scan_in`` after 289 edges

The simulation has no delays, so shift timing and hold are left to the shift-mode timing analysis. It does not check
the order of the flops inside a chain, since two exchanged flops shift the same, nor capture.

Four-state simulation
---------------------

``make xcheck`` compiles the RTL in the order of ``design.json`` with Icarus (``-g2012``) and the kit's functional
model of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, read from the PDK, and runs ``xcheck_tb``. Every variable starts
unknown. The clocks run at their functional periods with unrelated phases, and every reset input is low from time 0
for its minimum length in the Interface specification (160 ns, 80 ns and 13.333 ns). The inputs are idle, with
``img_ready`` high and every other input low, which includes ``scan_en`` and ``scan_mode``. The run lasts 12 us, which
is 1,380 ``clk_core``, 1,800 ``clk_fabric`` and 300 ``clk_ring`` cycles.

Each signal is taken in the middle of every cycle of its clock from the cycle after edge A2 on, when the domain's
registers must hold their reset state.

.. list-table::
   :header-rows: 1

   * - Signals
     - Clock
     - Rule
   * - ``img_valid``, ``img_last``, ``evt_pulse_done``, ``evt_error``, ``scan_out``
     - ``clk_core``
     - never unknown
   * - ``A_MEN``, ``A_WEN`` and ``A_REN`` of the nine SRAMs
     - ``clk_core``
     - never unknown
   * - ``ring_out_valid``
     - ``clk_ring``
     - never unknown
   * - ``pt_out``
     - ``clk_fabric``
     - never unknown
   * - ``img_data``, ``img_exponent``
     - ``clk_core``
     - never unknown while ``img_valid`` is high
   * - ``ring_out_data``
     - ``clk_ring``
     - never unknown while ``ring_out_valid`` is high

The run also reports in how many cycles the last three were unknown while not valid, and how many of their bits are
unknown at the end. ``XCHECK_ARGS`` passes other reset lengths to the testbench (``+rst_core_ps=0`` never asserts
the core reset), and ``XCHECK_RTL`` names another folder that holds an ``rtl/``. Icarus does not support concurrent
assertions, so the engine's ``assert property`` checks are left out, and its notes that an ``always_comb`` is
sensitive to a whole vector are counted in the log but not shown.

The check passes on the present RTL (run of commit 7716208 on 2026-12-24): every control output and every SRAM
enable is known from edge A2 on, and no data output is unknown in any sampled cycle or at the end. The sample
writer once assigned a conditional between two enumeration literals to its state register, which Icarus 13 rejects
at elaboration ("This assignment requires an explicit cast"); that assignment is now an ``if`` with one literal on
each branch. Icarus prints 320 notes that an ``always_comb`` is sensitive to a whole vector.

With ``XCHECK_ARGS=+rst_core_ps=0`` the check fails, as it must: ``img_valid``, ``img_last``, ``evt_pulse_done``,
``evt_error`` and the SRAM enables are unknown in 1,379 cycles from 14.044 ns, and ``img_data`` (64 of 64 bits) and
``img_exponent`` (6 of 6 bits) are unknown at the end.

A ring or fabric reset that is never asserted is not found, because with idle inputs ``ring_out_valid`` follows
``ring_in_valid`` and ``pt_out`` follows ``pt_in`` within two cycles. An ``if`` or ``case`` on an unknown value takes
a known branch in RTL simulation, which can hide an unknown. Internal registers other than the SRAM enables are not
examined, and behaviour beyond the idle state is left to the testbench's reset runs.
