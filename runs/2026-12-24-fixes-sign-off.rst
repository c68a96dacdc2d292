Whole sign-off after the crossing and hold fixes, 2026-12-24
============================================================

``make signoff FLOW_BUILD=build/flow-d SIGNOFF_ARGS=--record`` ran on the database that the flow of commit 214570a
built from an empty folder (frozen RTL, outline of 45.9%). It ran the scan shift simulation, the four-state
simulation, the clock tree report at both corners, the feed point check, the hand-off views and the whole
``signoff`` run, which rewrote ``runs/signoff.csv``.

.. image:: 2026-12-24-fixes-sign-off.png

.. code-block:: text

   SCAN SHIFT PASS
   XCHECK PASS
   clock report slow: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most ...)
   clock report fast: PASS
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst
                      u_engine.bank[1].u_bank_port.u_sram.u_macro/A_DIN[43] 0.6092 ns (at most 0.5952)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.32729 ns, u_writer.head_entry[68]$_DFFE_PN0P_/Q to
                      u_engine.bank[6].u_bank_port.u_clock_gate.u_cell/GATE; 1 of 11259 endpoints miss
   PASS  crossings, drc, lvs, ir, power, gatesim, equiv, rtl, mutants, coverage, bench and 16 more (27 in all)
   figures: setup_slack_ns=-0.32729 hold_slack_ns=0.004277 power_mw=55.19 cell_area_um2=8.1629e+05
            wire_length_um=4.2913e+06

Crossings and hold now pass. The scan chains end on no synchronizer stage, and the worst hold is +4 ps.

The setup miss is again a clock gate enable at a bank, as in the first full pass. Its last two cells are a
``sg13g2_buf_1`` and the ``sg13g2_or2_2`` of the bank port's enable, which drive 145 and 210 fF across half the
die to the gate beside bank 6. Timed with the flow's own SPEF, the same path has +0.04 ns. Sign-off extracts the
slow corner at maximum RC, 12% over nominal, and the flow repairs against nominal, so long nets lose 0.1 to 0.4 ns
between the two. The slew miss is one SRAM data pin 14 ps over its limit, for the same reason.

The fix that followed (commit d6db4de): the flow, and not sign-off, times every clock gate's enable with 0.5 ns
more setup uncertainty, the setup margin of every repair is 0.25 ns, and the slew margin 50%.

Clock tree at the slow and fast corners (flow SPEF): clk_core flops at 2.33 and 1.06 ns mean with 0.29 and 0.13 ns
of skew, SRAM clock pins 0.86 and 0.37 ns ahead of them, clk_fabric skew 0.03 ns across the west and east
stages, fanout 8 at most on every clock net.
