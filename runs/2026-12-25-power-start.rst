Power of the release 1.1 base by kind of cell, 2026-12-25
=========================================================

The base revision of release 1.1 (commit d30179c, ``clk_core`` at 8.695 ns) draws 55.95 mW at the workload's
activity at the typical corner. That figure is sign-off's ``power`` check in the release run of the commit
(*Release run 1.1, three revisions signed off*), which reads the routed database with its typical-corner SPEF and
annotates every pin of the final netlist with its activity in the RTL run of ``+test=workload``. This record
splits sign-off's power table of that run, one row per instance, by kind of cell. It is the starting point of the
power recovery. The routed database and the table are those of the release build. Neither the flow nor
``signoff`` was run again.

On a build of ``make signoff`` the figures are regenerated with:

.. code-block:: sh

   make enable-duty POWER_SOURCE=<checkout of d30179c>
   make power-breakdown

``make power-breakdown`` reads ``build/flow/work/results/ihp-sg13g2/sarp_slice/base/6_final.odb`` and
``build/signoff/sarp_slice/power/instances.tsv`` unless ``POWER_ODB`` and ``POWER_INSTANCES`` name others, and
it writes its tables to ``build/power/breakdown.txt``.

Classification
--------------

``scripts/power_breakdown.tcl`` gives every instance of the routed database one kind. It follows each clock from
its port through buffers and ``sg13g2_slgcp_1`` clock gates. A buffer's level is the number of clock buffers
between it and the port or clock gate output that starts its branch. A buffer whose output drives nothing is a
dummy load. A flop is counted behind a clock gate when its clock comes through one. Otherwise it has a
recirculating enable when synthesis named it as an enabled register (``u_engine.issued_address[3]$_DFFE_PN0P_``),
and the rest are other flops. The enable multiplexer of such a flop is the cell on its ``D`` pin that reads its
``Q``, or that cell and the one before it, because synthesis builds most of these multiplexers from an
``o21ai`` and a ``nand2``. Cells inserted by the flow keep the names of their steps (``place``, ``wire``,
``hold``, ``input``, ``output``, ``sram_in``, ``fanout``, ``rebuffer`` and others) and are kept apart. Synthesis
flattens the design and numbers its cells, so every other combinational cell takes the unit (first two levels of
the hierarchy) of the nearest register, SRAM or clock gate that it feeds. ``scripts/power_breakdown.py`` then sums
sign-off's table by kind.

Totals
------

Every one of the 597,018 instances in sign-off's table is in the database, and the sums agree with sign-off's
figures in every digit given.

.. list-table::
   :header-rows: 1

   * - sign-off group
     - kinds of cell
     - sum of instances (mW)
     - sign-off (mW)
   * - clock network (``clock_power_mw``)
     - clock buffers, dummy loads, clock gates
     - 20.932
     - 20.932
   * - registers (``sequential_power_mw``)
     - flops
     - 17.637
     - 17.637
   * - combinational (``combinational_power_mw``)
     - logic, enable multiplexers, cells inserted by the flow, tie, antenna and fill cells
     - 13.433
     - 13.433
   * - SRAMs (``macro_power_mw``)
     - nine ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 3.952
     - 3.952
   * - total (``power_mw``)
     -
     - 55.954
     - 55.954

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - instances
     - mW
     - share
     - uW each
   * - clock buffers
     - 1,352
     - 19.851
     - 35.5%
     - 14.68
   * - dummy loads (``clkload``)
     - 428
     - 1.026
     - 1.8%
     - 2.40
   * - clock gates
     - 16
     - 0.055
     - 0.1%
     - 3.42
   * - flops with a recirculating enable
     - 2,100
     - 8.428
     - 15.1%
     - 4.01
   * - other flops
     - 841
     - 6.138
     - 11.0%
     - 7.30
   * - flops behind a clock gate
     - 2,350
     - 3.071
     - 5.5%
     - 1.31
   * - cells inserted by the flow
     - 10,241
     - 10.368
     - 18.5%
     - 1.01
   * - other combinational cells
     - 29,172
     - 2.972
     - 5.3%
     - 0.10
   * - enable multiplexers
     - 3,940
     - 0.093
     - 0.2%
     - 0.02
   * - SRAMs
     - 9
     - 3.952
     - 7.1%
     - 439
   * - tie cells, antenna diodes, fill cells
     - 2,324, 318, 543,927
     - 0.000
     - 0.0%
     - below 0.001

The database holds no tap cells.

Clock network
-------------

Every clock buffer is an ``sg13g2_buf_16``. Two of them carry the names of the flow's wire repair, and they are
counted as clock buffers, as sign-off counts them.

.. list-table:: Clock trees
   :header-rows: 1

   * - clock, branch
     - levels
     - buffers
     - mW
     - uW each
   * - ``clk_core`` from the port
     - 0 to 15
     - 87
     - 2.245
     - 25.8
   * -
     - 16
     - 32
     - 0.830
     - 25.9
   * -
     - 17
     - 64
     - 2.663
     - 41.6
   * -
     - 18 (leaf)
     - 373
     - 8.275
     - 22.2
   * - ``clk_core`` behind the 16 clock gates
     - 0, 1, 2
     - 18, 25, 52
     - 0.089, 0.156, 0.450
     - 4.97, 6.24, 8.65
   * -
     - 3, 4, 5
     - 200, 120, 229
     - 1.249, 0.564, 0.604
     - 6.24, 4.70, 2.64
   * - ``clk_fabric``
     - 0 to 8, 9, 10
     - 24, 8, 37
     - 0.771, 0.428, 1.078
     - 32.1, 53.5, 29.1
   * - ``clk_ring``
     - 0 to 2, 3, 4
     - 7, 16, 60
     - 0.045, 0.111, 0.293
     - 6.5, 6.9, 4.9

The ``clk_core`` tree from the port (556 buffers, 14.013 mW) and its 262 dummy loads (0.943 mW) clock the 16 clock
gates and 2,249 ungated ``clk_core`` flops. The branches behind the gates hold 644 buffers (3.112 mW) and 134
dummy loads (0.062 mW). ``clk_fabric`` and ``clk_ring`` have 2 and 30 dummy loads.

.. list-table:: Dummy loads by cell
   :header-rows: 1

   * - cell
     - ``buf_8``
     - ``buf_16``
     - ``inv_4``
     - ``inv_2``
     - ``inv_1``
     - ``inv_8``
     - ``buf_1``
   * - instances
     - 59
     - 38
     - 101
     - 71
     - 129
     - 6
     - 24
   * - mW
     - 0.434
     - 0.421
     - 0.093
     - 0.033
     - 0.026
     - 0.012
     - 0.006

Registers
---------

.. list-table::
   :header-rows: 1

   * - kind
     - clock
     - flops
     - mW
     - uW each
   * - recirculating enable
     - ``clk_core``
     - 1,721
     - 8.034
     - 4.67
   * -
     - ``clk_ring``
     - 379
     - 0.395
     - 1.04
   * - behind a clock gate
     - ``clk_core``
     - 2,350
     - 3.071
     - 1.31
   * - other
     - ``clk_core``
     - 528
     - 2.794
     - 5.29
   * -
     - ``clk_fabric``
     - 290
     - 3.318
     - 11.44
   * -
     - ``clk_ring``
     - 23
     - 0.027
     - 1.16

360 of the flops behind a clock gate also have a load enable (``second_i`` and ``second_q`` and the eight write
buffers of the block floating-point unit). The 768 flops behind the sequencer's chain clock gate draw 0.04 uW
each, because that gate is open in 0.73% of the cycles.

Combinational cells
-------------------

.. list-table:: Cells inserted by the flow
   :header-rows: 1

   * - name
     - cells
     - mW
     - largest share
   * - ``wire``
     - 1,077
     - 5.754
     - 576 cells, 4.947 mW on the pass-through bus
   * - ``place``
     - 6,999
     - 3.876
     - 1,979 cells, 1.970 mW into the patch banks
   * - ``hold``
     - 198
     - 0.330
     - 144 cells, 0.302 mW on the pass-through bus
   * - ``sram_in``
     - 668
     - 0.221
     - 608 cells into the patch banks
   * - ``input``
     - 192
     - 0.165
     - 144 cells on the pass-through bus
   * - ``fanout``, ``load``, ``output``, ``rebuffer``, ``max_cap``
     - 1,107
     - 0.022
     -

.. list-table:: Other combinational cells by unit
   :header-rows: 1

   * - unit
     - cells
     - mW
   * - ``u_engine.multiplier[*]``
     - 10,269
     - 1.286
   * - ``u_engine.u_bfp``
     - 5,561
     - 0.688
   * - ``u_engine.bank[*]``
     - 4,125
     - 0.511
   * - ``u_engine.u_butterfly``
     - 1,398
     - 0.221
   * - ``u_engine.u_bank_xbar``
     - 1,021
     - 0.080
   * - ``u_engine``
     - 1,236
     - 0.065
   * - ``u_writer``
     - 520
     - 0.055
   * - ``u_engine.u_sequencer``
     - 2,361
     - 0.032
   * - ``u_reader``
     - 1,343
     - 0.022
   * - ``u_ring_bridge``, ``u_ring_node``, ``u_engine.u_ref_store``, outputs and the rest
     - 1,338
     - 0.012

The eight patch banks draw 0.488 mW each and the reference SRAM 0.051 mW.

The pass-through bus toggles at half the ``clk_fabric`` rate on every bit in the workload run. Its 288 flops
(3.301 mW), the ``wire``, ``hold`` and ``input`` buffers before them (5.398 mW) and the ``clk_fabric`` tree
(2.279 mW) make up 10.98 mW, and part of the 1.308 mW in ``place`` and ``wire`` buffers before the output ports
also drives ``pt_out``.

Gating figures
--------------

A clock gate draws 3.42 uW on average in this table (1.81 uW for the sequencer's chain gate to 4.18 uW for bank
5's), with its clock toggling every cycle and without the buffers of its branch. The enable multiplexers of 2,452
of the 2,460 enabled flops were found. Together they draw 0.093 mW, which is 0.038 uW per enabled flop
(0.024 uW per cell over 3,940 cells). The 255 flops whose multiplexer is one ``sg13g2_mux2_1`` draw 0.14 uW in
it. For comparison, an ungated ``clk_core`` flop with a recirculating enable draws 4.67 uW itself and a flop behind
a gate 1.31 uW.

Load enables
------------

``scripts/enable_duty.py`` reads the RTL into Yosys (``proc``, ``opt -nodffe -nosdff``, ``opt_dff -nosdff``,
``flatten``) and groups the registers by the enable of their ``$adffe`` and ``$dffe`` cells, and registers
behind a clock gate by their gate. It writes a counting module that reads each enable by hierarchical reference
at the edges of the group's own clock and binds it into the locked testbench, which Verilator 5 builds unchanged
(``--binary --timing``, top ``sarp_tb``). The duty is the share of cycles of the group's clock port, from the
release of its reset to the end of ``+test=workload +verilator+seed+1``, in which the group was loaded. For a
group behind a gate that is the share of cycles in which the gate was open and the enable asserted. The run
passed with the sign-off figures (``range_cycles`` 653, ``azimuth_cycles`` 19,506) over 211,135 ``clk_core``,
275,488 ``clk_fabric`` and 45,904 ``clk_ring`` cycles. Sign-off counts 73 more ``clk_core`` cycles, because it
counts from time 0 and the reset lasts 640 ns.

.. list-table:: Groups of 8 flops or more
   :header-rows: 1

   * - clock
     - registers
     - flops
     - enable as written
     - duty
   * - ``clk_core``
     - ``u_sequencer.column_offset``, ``column_shift`` (chain clock gate)
     - 768
     - ``.enable (rotate)``, sarp_sequencer.sv:423
     - 0.73%
   * - ``clk_core``
     - ``u_ref_store.queue_address``, ``queue_data``, ``tail``
     - 230
     - ``if (accept)``, sarp_ref_store.sv:46, with ``accept = ref_push & ~ref_full`` at line 35
     - 0.18%
   * - ``clk_core``
     - ``u_sequencer.row_exponent``
     - 160
     - ``if (events && block_done && !block_azimuth && block_pass == 3'd7)``, sarp_sequencer.sv:364
     - 0.030%
   * - ``clk_core``
     - ``multiplier[0]`` and ``[1]`` product and carry-save registers (clock gates)
     - 2 × 152
     - ``.enable (valid | stage_valid)``, sarp_twiddle_mult.sv:110
     - 32.77%
   * - ``clk_core``
     - ``multiplier[2]``, as above
     - 152
     - as above
     - 24.86%
   * - ``clk_core``
     - ``u_butterfly.out_i``, ``out_q`` (clock gate)
     - 128
     - ``.enable (load)``, sarp_butterfly.sv:65
     - 29.10%
   * - ``clk_core``
     - ``u_bfp.butterfly_i``, ``butterfly_q`` (input clock gate)
     - 104
     - ``.enable (load | advance)``, sarp_bfp.sv:163
     - 29.10%
   * - ``clk_core``
     - ``u_bfp.second_i``, ``second_q`` (input clock gate)
     - 104
     - ``else if (load)``, sarp_bfp.sv:175
     - 29.10%
   * - ``clk_core``
     - ``issued_address``, ``token_coefficient``, ``token_shift``, ``u_sequencer.read_buffer_toggle``
     - 98
     - ``if (read_go)``, sarp_engine.sv:367 and 696, sarp_sequencer.sv:267
     - 15.52%
   * - ``clk_core``
     - ``u_ring_bridge.message_*``, ``ref_addr``, ``ref_data``
     - 85
     - ``if (message_take)``, sarp_ring_bridge.sv:267
     - 0.18%
   * - ``clk_ring``
     - ``u_ring_bridge.message_hold``
     - 85
     - ``if (launch)``, sarp_ring_bridge.sv:185
     - 0.84%
   * - ``clk_core``
     - ``u_writer.head_entry``
     - 76
     - ``if (!head_valid || (pop && !tail_valid))`` and ``else if (pop)``, sarp_sample_writer.sv:193 and 196
     - 100.00%
   * - ``clk_core``
     - ``u_writer.tail_entry``
     - 76
     - ``if (head_valid && !pop && !tail_valid)`` and ``else if (pop && tail_valid)``, sarp_sample_writer.sv:199
       and 202
     - 0
   * - ``clk_core``
     - ``u_reader.img_data``
     - 64
     - ``else if (output_free)`` with ``load_from_queue`` or ``load_from_capture``, sarp_image_reader.sv:147
     - 3.88%
   * - ``clk_core``
     - ``u_sequencer.writer_shift``
     - 64
     - ``if (row_written)``, sarp_sequencer.sv:330
     - 0.030%
   * - ``clk_core``
     - ``bank[0]`` to ``bank[7]`` ``u_bank_port.read_data`` (clock gates)
     - 8 × 64
     - ``.enable (enable | read_pending)``, sarp_bank_port.sv:27
     - 21.59%
   * - ``clk_ring``
     - ``u_ring_bridge.scratch``
     - 64
     - ``if (reg_addr == ADDR_SCRATCH)`` under ``else if (reg_write)``, sarp_ring_bridge.sv:103
     - 0
   * - ``clk_ring``
     - ``u_ring_node.data_shift``
     - 64
     - ``else if (data_byte)``, sarp_ring_node.sv:85
     - 21.49%
   * - ``clk_core``
     - ``candidate``, ``candidate_coefficient``, ``u_sequencer.candidate_*``
     - 62
     - ``else if (read_load)``, sarp_engine.sv:342, sarp_sequencer.sv:212
     - 15.52%
   * - ``clk_core``
     - ``u_ring_bridge.status_hold``
     - 58
     - ``if (status_launch)``, sarp_ring_bridge.sv:358
     - 3.62%
   * - ``clk_ring``
     - ``u_ring_bridge.status_copy``
     - 58
     - ``else if (status_take)``, sarp_ring_bridge.sv:202
     - 16.66%
   * - ``clk_ring``
     - ``u_ring_bridge.wait_ref``
     - 57
     - ``if (write_ref_data && !word_dropped)``, sarp_ring_bridge.sv:150
     - 0.84%
   * - ``clk_core``
     - ``u_ref_store.read_data`` (clock gate)
     - 48
     - ``.enable (enable | read_waiting)``, sarp_ref_store.sv:74
     - 8.06%
   * - ``clk_core``
     - ``u_writer.even_sample``
     - 32
     - ``else if (take_sample && !word_ready)``, sarp_sample_writer.sv:168
     - 3.88%
   * - ``clk_core``
     - ``bypass_1``, ``bypass_2``
     - 2 × 32
     - ``if (execute.placement.valid)`` and ``if (multiply.valid)``, sarp_engine.sv:666 and 672
     - 31.04%
   * - ``clk_core``
     - ``u_bfp`` write buffers of words 0 and 1 (write clock gate)
     - 4 × 32
     - ``else if (take)``, sarp_bfp.sv:255
     - 15.52%
   * - ``clk_core``
     - ``u_bfp`` write buffers of words 2 and 3 (write clock gate)
     - 4 × 32
     - as above
     - 11.64%
   * - ``clk_core``
     - ``coeff_i``, ``coeff_q``, ``coeff_negate_i``, ``coeff_negate_q`` of one multiplier
     - 3 × 26
     - ``else if (plan.execute.placement.valid && plan.execute.used[k])``, sarp_engine.sv:619
     - 31.04% (two), 23.28% (one)
   * - ``clk_core``
     - ``u_writer.idle_count_ahead``
     - 20
     - ``else if (valid_in)`` and ``else if (!idle_count_ahead[20])``, sarp_sample_writer.sv:62 and 64
     - 100.00%
   * - ``clk_core``
     - ``u_ring_bridge.idle_limit``
     - 20
     - ``else if (deliver && message_limit_valid)``, sarp_ring_bridge.sv:300
     - 0
   * - ``clk_ring``
     - ``u_ring_bridge.wait_limit``
     - 20
     - ``if (write_limit)``, sarp_ring_bridge.sv:159
     - 0
   * - ``clk_core``
     - ``u_bfp.block_magnitude`` (write clock gate)
     - 15
     - ``.enable (place)``, sarp_bfp.sv:227
     - 31.04%
   * - ``clk_core``
     - ``u_sequencer.land_*``
     - 12
     - ``else if (write_load)``, sarp_sequencer.sv:302
     - 15.52%
   * - ``clk_core``
     - ``u_bank_xbar.read_address`` of one bank
     - 8 × 9
     - ``else if (read_load)``, sarp_bank_xbar.sv:98
     - 15.52%
   * - ``clk_core``
     - ``u_bank_xbar.write_address`` of one bank
     - 8 × 9
     - ``if (|write_hit)``, sarp_bank_xbar.sv:116
     - 6.79%
   * - ``clk_ring``
     - ``u_ring_bridge.next_ref_addr``
     - 9
     - ``reg_addr == ADDR_REF_ADDR`` or ``ADDR_REF_DATA`` under ``else if (reg_write)``, sarp_ring_bridge.sv:106
       and 108
     - 0.84%
   * - ``clk_core``
     - ``u_writer.sample_count``
     - 8
     - the state conditions of sarp_sample_writer.sv:125 to 135
     - 7.76%

The 69 smaller groups hold 201 flops. Weighted by flops, the ungated ``clk_core`` groups (1,530 flops) are loaded
in 13.4% of the cycles, and 718 of those flops in less than 1%. The ungated ``clk_ring`` groups (379 flops) are
loaded in 7.3% of the ``clk_ring`` cycles.

Where the power goes
--------------------

The recovery must address the clock network (20.93 mW) and the 1,721 ``clk_core`` flops with recirculating
enables (8.03 mW). The leaf and next-level buffers of the ``clk_core`` tree alone draw 10.94 mW, and most of the
flops that they clock are loaded in few cycles. The pass-through bus (about 11 mW) follows from the bus activity
and the width of the die, and the SRAMs, the logic and the enable multiplexers are small by comparison.

Differences and limits
----------------------

- The synthesized netlist holds 2,460 flops named as enabled registers, while the RTL groups above hold 1,909
  ungated enabled flops and 360 gated ones. The flow's synthesis finds 191 more enables than the Yosys run of
  the RTL, and the difference was not traced to its registers.
- Some RTL groups lose flops in synthesis (each twiddle multiplier keeps 141 of 152, the butterfly output 120 of
  128, each bypass register 30 of 32), so per-flop figures of those groups rest on the flops that remain.
- The cells found as enable multiplexers include the increment logic of enabled counters, which also reads ``Q``.
- Units of combinational cells are assigned by the nearest register that they feed, so cells shared between
  units count once, with the first unit reached.
- The duty is measured on the RTL, and the power on the netlist with sign-off's annotation from the same
  workload. No power was computed again.
