Placement with capture registers at the SRAM pins, 2026-12-23
=============================================================

``make ci-place`` ran the whole design with three twiddle multipliers
through synthesis, floorplan and placement on 8 threads. Timing below is
at the slow corner with 5% derates, ideal clocks and placement parasitics,
so it leaves out the tree, the planned SRAM clock advance and routing.

.. image:: 2026-12-23-placement.png
   :alt: placed sarp_slice, SRAMs dark, cells grey, supply straps in colour, pins red

The first placement with derates left the read capture registers where
global placement had pulled them, towards the crossbar in the centre column.
Bank 1's ``A_DOUT[0]`` then drove a 0.2 pF wire through a buffer, and the
SRAM read path was the worst of the design:

.. code-block:: text

   ^ u_engine.bank[1].u_bank_port.u_sram.u_macro/A_CLK
   1    0.04    0.19    6.84    6.84 ^ .../u_macro/A_DOUT[0]
   1    0.20    0.59    0.54    7.38 ^ place20852/X (sg13g2_buf_2)
                0.72    0.22    7.60 ^ u_engine.bank[1].u_bank_port.read_data[0]$_DFF_PN0_/D
                                0.31   slack (MET)

The plan puts the capture registers within 100 um of the pins. After global
placement the flow now moves every flop fed by an ``A_DOUT`` pin into two
rows just outside the SRAM's keep-out, under its pin, and legalization
places them from there. In a later run it moved only 558 of the 560 flops,
because timing-driven global placement had given two of bank 1's bits a
buffer, and their flops stayed in the centre (+0.26 ns on ``read_data[0]``).
The script now follows such buffers and moves them with the flop. The pass-through flops, with their port buffers, are moved the
same way to their pins, stage 1 at the west edge and stage 2 at the east
edge.

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - SRAM read to capture
     - worst path
   * - capture registers from global placement
     - +0.31 ns
     - 0
     - +0.31 ns
     - bank 1 ``A_DOUT[0]`` to its capture register
   * - capture registers at the pins
     - +0.18 ns
     - 0
     - +1.33 ns
     - ``u_writer.head_entry[67]`` to bank 5 ``A_ADDR[4]``
   * - the same through buffers, pass-through stages at their pins
     - +0.52 ns
     - 0
     - +1.20 ns
     - ``u_fabric_reset.stage2_q`` to ``pt_out[71]`` reset (recovery)

In the second run the worst path was the writer's request through the
crossbar's grant and address multiplexer to bank 5 in the east column: 22
cells of logic to 5.4 ns, then an ``sg13g2_a22oi_1`` driving 0.16 pF across
the centre column (1.57 ns). In the third run global placement came out
differently and that path had +1.38 ns. Its worst path is now the release of
the fabric reset, whose synchroniser sits at the west edge beside
``rst_fabric_n``, to the stage 2 flops at the east edge through a 2.5 mm
chain of buffers (5.42 ns). The image link's ``img_ready`` input, which
arrives 4.35 ns into the cycle, follows at +0.61 ns through the reader's
queue enables. The SRAM clock advance that the plan gives the read path is
taken from the address and grant paths, so it cannot exceed their slack
after repair.

Hold is -0.32 ns at the worst, on the reference SRAM's ``A_DIN`` pins, whose
hold requirement is 0.9 ns at the slow corner. Hold repair follows the tree.

The picture and the figures below are of the third run, which shared the
machine with another flow run:

Run times of the stages, on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 1 min 13 s
   * - floorplan, scan replacement, SRAMs, grid
     - 44 s
   * - global placement without pins, pins
     - 56 s
   * - global placement, capture registers, scan stitching
     - 10 min 48 s
   * - repair
     - 7 min 31 s
   * - legalization and detailed placement
     - 2 min 13 s
   * - the whole of ``make place``
     - 23 min 46 s

The placement check passed all seven of its checks on the third run's
database (scan netlist 46.0%, placed 47.7%, chains of 755, 755, 755, 755,
755, 753, 290 and 340 flops), and failed on a copy of it with bank 1 turned
to N (``FAIL macro orientation: bank 1 R0, not MX``). Both modes'
constraints read without a warning, with no unconstrained endpoint. The
early sign-off run on it gave ``SIGNOFF PARTIAL`` (lock, exceptions,
constrained and sdc passed) once the configuration gave the scan ports a
functional budget. Before that its ``sdc`` check failed on them.
