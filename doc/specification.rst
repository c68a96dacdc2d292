Specification of the SAR compression slice
==========================================

``sarp_slice`` compresses one receive channel of an airborne SAR processor. The processor has four identical
slices. A slice lands a patch of 32 pulses of 256 complex samples in eight single-port SRAM banks,
range-compresses each pulse in place as it arrives, azimuth-compresses each range bin's 32-pulse column in place
once the patch is complete, and streams the image out on a 64-bit valid/ready link. One in-place transform engine
does all of this work. The block is a single flat level in IHP SG13G2. The base revision is signed off at 115 MHz,
and the ECO revision raises it to 119 MHz by timing ECO rounds on the routed base database.

The ports, ring registers, framing rules and resets are specified in the Interface specification
(``interface.rst``). The transform, its number formats and the bank schedule are in the Transform engine
specification (``engine.rst``). Floorplan, power grid and clock tree are in the Physical design document
(``physical.rst``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Contents
   * - core
     - ``clk_core``
     - 115 MHz (8.695 ns), 119 MHz (8.403 ns) in the ECO revision
     - 50 MHz
     - everything except the two domains below
   * - fabric
     - ``clk_fabric``
     - 150 MHz (6.666 ns)
     - 50 MHz
     - the two pass-through register stages
   * - ring
     - ``clk_ring``
     - 25 MHz (40 ns)
     - 50 MHz
     - the ring node and the ring side of the bridge

The three clocks are asynchronous in both modes. The modes are ``func`` and ``shift``. Each domain has its own
active-low reset, asserted and released through a two-flop synchronizer in its domain.
``scan_mode`` bypasses the reset synchronizers, and the tester holds the reset inputs high. The only logic crossing
is between the ring and core domains, in ``sarp_ring_bridge`` (request and acknowledge with a held data register,
two-flop synchronizers in both directions).

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty of 3% of the period and
hold uncertainty of 50 ps. Hold is also signed off at the fast corner. Port budgets are given in the Interface
specification.

Clock gating
------------

Every ``sarp_clock_gate`` is an ``sg13g2_slgcp_1``. Its enable is latched while the clock is low, and ``scan_en``
on ``SCE`` holds it open in shift mode. A gate whose registers have a reset is also open while that reset is
asserted, and takes the same synchronized reset as its registers (``idle_limit``'s gate the IDLE_LIMIT reset,
which a synchronizer on ``clk_core`` releases from ``rst_ring_n``). ``message_hold`` and ``status_hold`` have no
reset, and their gates open only on their enables. Sixteen gates were placed at RTL freeze, in front of the bank ports' capture registers, the reference
store's capture register, the three multipliers, the butterfly output, the block floating-point input and write
registers, and the sequencer's column chain.

A register group that shares one load enable, holds at least 8 flops and loads in fewer than half of the
workload's cycles has its own gate, in place of the multiplexer that recirculated its value, where its enable
keeps setup slack at the 133 MHz grade's period with the gate's clock arriving earlier than the registers'. The
threshold of 8 flops is one leaf cluster of the clock tree. A gate (30.8 um2) and the ``sg13g2_buf_4`` that
drives its registers (14.5 um2) are smaller than the eight multiplexers that they replace (8 x 18.1 um2), and a
flop clocked at 115 MHz draws about 3.7 uW in its clock pin against 3.6 uW for the gate. The duty is the share of
cycles of its clock in which the enable is asserted, from reset release to the end of the testbench's
``test=workload`` run (``make enable-duty`` on the gated RTL, which gives each gate's own duty).

.. list-table::
   :header-rows: 1

   * - clock
     - gate
     - registers
     - flops
     - enable
     - duty
   * - clk_core
     - ``u_engine.u_ref_store.queue_entry[0..3].u_clock_gate``
     - reference queue entry k (9-bit address, 48-bit data)
     - 4 x 57
     - ``accept`` and ``tail`` = k
     - 0.05% each
   * - clk_core
     - ``u_engine.u_sequencer.u_row_exponent_clock_gate``
     - ``row_exponent`` (32 rows of 5 bits)
     - 160
     - ``row_done`` (end of a row's last range pass)
     - 0.03%
   * - clk_core
     - ``u_engine.u_sequencer.u_writer_shift_clock_gate``
     - ``writer_shift`` (32 rows of 2 bits)
     - 64
     - ``row_written``
     - 0.03%
   * - clk_core
     - ``u_engine.u_sequencer.u_land_clock_gate``
     - ``land_last``, ``land_azimuth``, ``land_pass``, ``land_block``
     - 12
     - ``write_load``
     - 15.5%
   * - clk_core
     - ``u_engine.multiplier[k].u_coeff_clock_gate``
     - ``coeff_i``, ``coeff_q``, ``coeff_negate_i``, ``coeff_negate_q`` of multiplier k
     - 3 x 26
     - execute stage valid and multiplier k used
     - 31.0%, 23.3%, 31.0%
   * - clk_core
     - ``u_engine.u_bypass_1_clock_gate``
     - ``bypass_1``
     - 32
     - execute stage valid
     - 31.0%
   * - clk_core
     - ``u_engine.u_bypass_2_clock_gate``
     - ``bypass_2``
     - 32
     - multiply stage valid
     - 31.0%
   * - clk_core
     - ``u_engine.u_bfp.half[0].word[k].point[h].u_clock_gate``
     - write register point (32 bits)
     - 8 x 32
     - ``take`` of the point
     - 11.6% to 15.5%
   * - clk_core
     - ``u_writer.u_even_clock_gate``
     - ``even_sample``
     - 32
     - ``take_sample`` and not ``word_ready``
     - 3.9%
   * - clk_core
     - ``u_ring_bridge.u_message_clock_gate``
     - message taken from the ring (``ref_addr``, ``ref_data``, ``message_*``)
     - 85
     - ``message_take``
     - 0.18%
   * - clk_core
     - ``u_ring_bridge.u_status_hold_clock_gate``
     - ``status_hold``
     - 58
     - ``status_launch`` outside the core reset
     - 3.6%
   * - clk_core
     - ``u_ring_bridge.u_idle_limit_clock_gate``
     - ``idle_limit``
     - 20
     - ``deliver`` and ``message_limit_valid``
     - 0%
   * - clk_ring
     - ``u_ring_bridge.u_message_hold_clock_gate``
     - ``message_hold``
     - 85
     - ``launch``
     - 0.8%
   * - clk_ring
     - ``u_ring_bridge.u_wait_ref_clock_gate``
     - ``wait_ref``
     - 57
     - reference data write not dropped
     - 0.8%
   * - clk_ring
     - ``u_ring_bridge.u_status_copy_clock_gate``
     - ``status_copy``
     - 58
     - ``status_take``
     - 16.7%
   * - clk_ring
     - ``u_ring_bridge.u_scratch_clock_gate``
     - ``scratch``
     - 64
     - SCRATCH write
     - 0%
   * - clk_ring
     - ``u_ring_bridge.u_wait_limit_clock_gate``
     - ``wait_limit``
     - 20
     - IDLE_LIMIT write
     - 0%
   * - clk_ring
     - ``u_ring_bridge.u_ref_addr_clock_gate``
     - ``next_ref_addr``
     - 9
     - REF_ADDR or REF_DATA write
     - 0.8%
   * - clk_ring
     - ``u_ring_node.u_data_clock_gate``
     - ``data_shift``
     - 64
     - ``data_byte``
     - 21.5%

The row exponent and writer shift gates open once per row, and the row index still selects the entry that
loads, so the other rows reload their own value in that cycle. Their row multiplexers stay, so these two gates
save power and no area.

Groups of at least 8 flops that load in a minority of cycles and stay on the free clock:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - duty
     - reason
   * - issue registers (``issue_buffer``, ``issued_address``, ``token_shift``, ``token_coefficient``)
     - 98
     - 15.5%
     - enable ``read_go`` is the bank conflict check, 0.65 ns of slack at 7.518 ns before the gate's advance
   * - read candidate (``candidate*``)
     - 62
     - 15.5%
     - enable ``read_load`` follows ``read_go``, -0.12 ns at 7.518 ns
   * - crossbar read and write addresses
     - 8 x 9 and 8 x 9
     - 15.5% and 6.8%
     - -0.17 and 0.40 ns at 7.518 ns, on the paths to the SRAM enables
   * - writer queue tail (``tail_entry``)
     - 76
     - 0%
     - enable follows the bank grant, 0.73 ns at 7.518 ns
   * - image output register and skid queue
     - 71 and 4 x 71
     - 3.9% and 0%
     - enable follows ``img_ready``, 0.19 and 0.30 ns at 7.518 ns
   * - writer sample count
     - 8
     - 7.8%
     - 0.02 ns at 7.518 ns

The slack figures are setup slack at the flops' data pins in release 1.1's routed base timed at 7.518 ns, the
grade's starting point. The enables in the ring domain have the ring clock's 40 ns. The writer's queue head and idle counter load in every cycle, and the block
floating-point input pair already loads in every cycle in which its gate is open.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sarp_sample_writer``
     - input registers, pulse and patch framing, pairs two samples into one word, bank write requests
   * - ``sarp_sequencer``
     - pulse and patch state, pass schedule, row and column exponent tables
   * - ``sarp_address_gen``
     - bank and word addresses of every pass, twiddle indices
   * - ``sarp_bank_xbar``
     - grant among writer, engine and reader for each bank, write and read multiplexers
   * - ``sarp_bank_port`` (8)
     - SRAM wrapper, read capture register, clock gate
   * - ``sarp_butterfly``
     - radix-4 butterfly, or two radix-2 butterflies in the 32-point radix-2 pass
   * - ``sarp_twiddle_mult``
     - 16x12 complex multiplier, two stages, carry-save reduction and carry-lookahead final adders
   * - ``sarp_twiddle_rom``
     - twiddle table in logic with quarter-wave symmetry
   * - ``sarp_bfp``
     - block exponent tracking, pre-shift, rounding and saturation
   * - ``sarp_ref_store``
     - reference SRAM, engine reads, queued ring writes
   * - ``sarp_image_reader``
     - readout addresses, output register, valid/ready
   * - ``sarp_ring_node``, ``sarp_ring_bridge``
     - ring frames, control and status registers, ring to core crossing
   * - ``sarp_passthrough``
     - two fabric-clock register stages on the 144-bit bus
   * - wrappers
     - ``sarp_sram_512x64``, ``sarp_clock_gate``, ``sarp_reset_sync``, ``sarp_sync``

The number of twiddle multipliers, ``TWIDDLE_MULTIPLIERS`` in ``sarp_pkg``, is 2 or 3. It sets the throughput
and moves the cell count most. The planned size is 31,000 cells with three multipliers.

Data flow
---------

Samples arrive one per cycle with ``smp_valid``, and ``smp_start`` marks the first sample of a pulse. The writer
pairs samples 2k and 2k+1 into word k of the pulse's row and writes it to its bank. When a row is complete, the
engine range-compresses it in place: a 256-point forward transform, the range reference multiply, and a
256-point inverse transform. When all 32 rows are range-compressed, the engine runs the azimuth pass over the
128 column pairs (word w of every row holds range bins 2w and 2w+1), pass by pass across all column pairs, with
one of sixteen 32-point azimuth references per 16 range bins. The image reader then streams the patch out in
azimuth-row order, two pixels per beat.

The banks hold exactly one patch (32 rows of 128 words in eight banks of 512 words). The bank of a word is a
skewed function of its pulse and word indices, so that the four words of every radix-4 group, along a row or along
a column, lie in four different banks. Writing a pulse along a row and transforming it along a column through the
same skew is the corner turn.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bank grant and SRAM read (the grant reaches the SRAM enables in the same cycle)
   * - 1
     - read data captured in the bank port, next to the SRAM pins
   * - 2
     - read crossbar to the engine input register, block pre-shift
   * - 3
     - radix-4 butterfly
   * - 4, 5
     - twiddle or reference multiply
   * - 6
     - rounding, saturation, exponent tracking, write register
   * - 7 and later
     - bank grant and SRAM write

A word holds outputs of two butterflies that pass through the butterfly one or two cycles apart, so a point goes
from SRAM read to write-back in at most 11 cycles, with the same lag in every pass type. The exact lag, the group
order and the stall rule are given in the Transform engine specification. A write-back never waits. Where it meets
a read on one bank, the engine's read issue stalls.

The SRAM read binds the clock. Clock to ``A_DOUT`` is about 6.9 ns at the slow corner with OCV, which leaves
about 1.1 ns at 119 MHz to the capture register, so the capture register takes ``A_DOUT`` directly and is placed
next to the pins.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound, 3 multipliers
     - Bound, 2 multipliers
   * - last sample of a pulse to its ``evt_pulse_done``
     - 800 cycles
     - 1,200 cycles
   * - last ``evt_pulse_done`` of a patch to its last image beat
     - 24,000 cycles
     - 36,000 cycles

The measured figures come from the testbench's sustained workload (two patches, pulses 1,300 cycles apart,
patches 80,000 cycles apart, the image sink always ready). They are recorded in the runs table. The bounds hold
for every input within the operating limits below.

Operating limits
----------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - pulse length
     - 256 valid samples from the ``smp_start`` sample, the 256th sample at most 600 cycles after the start
       sample
   * - pulse spacing
     - at least 1,300 cycles from start to start
   * - patch spacing
     - at least 80,000 cycles from first sample to first sample
   * - idle time before a patch
     - at least IDLE_LIMIT cycles with ``smp_valid`` low (4,096 after the ring reset), and more than the longest
       idle time inside a patch
   * - IDLE_LIMIT
     - greater than the longest idle time inside a patch, at most the idle time before every patch, and at least
       800 (three multipliers) or 1,200 (two), which the register enforces
   * - gap from a patch's last sample to the next patch's first sample
     - at least 16,200 cycles (three multipliers) or 22,100 (two), plus one cycle for each cycle with
       ``img_valid`` high and ``img_ready`` low before the last beat of row 0 of the previous image
   * - reference word wait (pending set)
     - at most 1,000 ``clk_ring`` cycles, 32 with the engine idle

The gap before a patch is the range compression of the last pulse, the azimuth pass, and the readout of row 0 of
the image, which the next patch's row 0 overwrites. Readout starts as soon as the azimuth pass ends, and row 0
takes 128 beats, so a sink that holds ``img_ready`` low delays it by the cycles it holds it. The testbench's ``test=limit`` run measured 16,194 cycles
from the last sample to the first cycle at which the next patch is accepted. At a patch spacing of 80,000 cycles
this allows pulse spacings up to (80,000 - 16,200 - 600) / 31 = 2,038 cycles with three multipliers and
(80,000 - 22,100 - 600) / 31 = 1,848 with two. A patch inside the limit is dropped whole and sets ``evt_error``,
and the image being read is never overwritten. The sink must read the image at the rate of the next patch's rows,
or the next patch is dropped as well.
