Scan enable budget in the flow, 2026-12-23
==========================================

The first placement of the whole design (three multipliers, 40,301 scan
netlist cells) missed setup by 1.56 ns at the slow corner, with ideal clocks
and placement parasitics. Every one of the worst paths ran from ``scan_en``
to the ``SCE`` pin of a scan flop:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_fabric)
   Endpoint: u_passthrough.pt_out[10]$_DFF_PN0_
                             2.67    2.67 ^ input external delay
        5    0.27    1.73    1.29    4.33 ^ fanout24556/X (sg13g2_buf_1)
        ...
                                     7.59   data arrival time
                                     6.03   data required time
                                    -1.56   slack (VIOLATED)

The flow's constraints timed ``scan_en`` from each clock with 40% of the
functional period spent outside the block, which left 3.4 ns on the fabric
clock to cross the die to both pass-through stages. That budget belongs to
no mode: the tester moves ``scan_en`` at 40% of the 20 ns shift period, so
12 ns remain to the flops, and sign-off holds the port constant in both
modes. The delay became the period less 12 ns, first held at zero or above,
which still gave the fabric flops only 6.67 ns. After the derates were added
that bound missed by 0.51 ns on the same tree, so the delay is now allowed to
go negative (-3.3 ns on the core clock, -5.3 ns on the fabric clock), which
times every flop with the 12 ns it has. The launch from the other two clocks
stays cut.

.. list-table:: Same placement flow, slow corner, ideal clocks
   :header-rows: 1

   * - constraint
     - WNS
     - TNS
     - worst path
   * - 40% of the functional period
     - -1.56 ns
     - -1,258 ns
     - ``scan_en`` to ``pt_out[10]``
   * - period less 12 ns, at least zero
     - +0.53 ns
     - 0
     - ``img_ready`` to the image reader's output queue
   * - the same, with 5% derates and capture registers at the SRAM pins
     - -0.51 ns
     - -28.5 ns
     - ``scan_en`` to ``pt_out[82]``
   * - period less 12 ns, same database
     - +0.18 ns
     - 0
     - ``u_writer.head_entry[67]`` to bank 5 ``A_ADDR[4]``

The first two rows had no on-chip variation derates, and the second was timed
on the first row's placement. The ``scan_en`` tree is still built by the
resizer from ``sg13g2_buf_1`` cells with slews up to 1.8 ns, which the clock
tree stage's repair will have to improve.
