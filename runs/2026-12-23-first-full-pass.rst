First full pass to GDS, 2026-12-23
==================================

The RTL of commit 153622a was taken through the whole flow (synthesis to GDS, 8 threads) in ``build/flow``, and
``signoff`` ran every layout, timing and logic check on it. The RTL changed before the freeze (the reset
synchronizer and the IDLE_LIMIT register of commit 2a32a5f), so this database is a trial of the flow and of the
sign-off configuration, not the one to sign off. Its function checks were therefore left out.

.. image:: 2026-12-23-first-full-pass.png

.. list-table:: Flow, slow corner, 5% derates
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - note
   * - placement
     - +0.52
     - 0
     - ideal clocks
   * - after the tree and its repair
     - -0.51
     - -0.94
     - 683 hold buffers, clk_core insertion 2.67 ns, flop skew 0.38 ns
   * - after global route and its repair
     - +0.018
     - 0
     - no overflow, 39% of Metal2 and Metal3 used
   * - detailed route
     -
     -
     - 0 violations, 8 minutes
   * - sign-off, extracted
     - -0.40
     - -0.40
     - one endpoint

.. code-block:: text

   FAIL  slack        38 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.39961 ns, u_writer.head_entry[67]$_DFFE_PN0P_/Q to
          u_engine.bank[5].u_bank_port.u_clock_gate.u_cell/GATE; 1 of 10991 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.006866 ns, scan_in[4] to u_engine.u_ref_store.queue_data[37]$_DFFE_PN0P_/SCD
     fail removal/shift/fast_1p32V_m40C: -0.009967 ns, rst_core_n to u_core_reset.stage2_q$_DFF_PN0_/RESET_B
   FAIL  electrical   12 of 19 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_engine.bank[5].u_bank_port.u_sram.u_macro/A_DIN[32]
          0.7157 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_engine.bank[1].u_bank_port.read_data[60]$_DFF_PN0_/Q
          359.1 fF (at most 300)
     fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], ...
   PASS  ir           VDD 0.15%, VSS 0.12% at the 375 and 376 feed points
   PASS  lvs, routing, antenna, grid, macros, placement, power, equiv, crossings, structure, size, clocks, sdc,
         constrained, exceptions, corners, parasitics

The setup miss is one net. A ``sg13g2_nand2b_1`` in the centre column drives 176 fF of wire to the clock gate of
bank 5 at the east edge, with a 1.64 ns slew. Global route estimated the net well enough to report +0.018 ns, and the
extracted wire was 0.4 ns slower. The slew and load misses are the same kind of net, from the centre column to an
SRAM or from a capture register to the crossbar. The fix that followed: every net is held to 1 ns of slew in the
SDC, and the flow repairs with a setup margin of 0.15 ns and slew and capacitance margins of 20%.

The scan ports had no buffer, because the flow buffers the ports before the chains are stitched. The stitch now
places a buffer beside each scan port.

The clock tree report of the tree database showed no SRAM clock advance (-0.06 ns): the tree builder lined each
SRAM clock up with its capture register through a chain of delay buffers. The tree step now moves each SRAM clock
pin up that chain to about 0.5 ns ahead of its capture register. Four clock gates had clock pins over 150 ps at the
typical corner, because the tree builder served them four to a buffer across up to 1,569 um, so gate clusters are now
held to 200 um. A cluster size of one stopped the tree builder with a crash (signal 11) and is not used.

The flow's own IR report after the fill, with its default feed over every TopMetal1 strap, read 2.44% on VDD and
3.44% on VSS. The earlier 13.1% of the first route trial did not recur, and its cause was not found. Sign-off, fed
at the assumed TopMetal2 crossings, read 0.15% and 0.12%.

The main DRC rules found nothing (front end, back end and wells, 292 s for the back end). The kit's extra rules
ran for over 100 minutes on one core each without finishing and were stopped, so their result is not known.
