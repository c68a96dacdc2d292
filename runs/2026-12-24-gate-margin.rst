Clock gate margin, whole sign-off, 2026-12-24
=============================================

``make signoff FLOW_BUILD=build/flow-e SIGNOFF_ARGS=--record`` built the flow of commit d6db4de from an empty folder
(frozen RTL, outline of 45.9%) and ran the project's own checks and the whole ``signoff`` run, which rewrote
``runs/signoff.csv``. The flow now times every clock gate's enable with 0.5 ns more setup uncertainty than the
specification's (the SDC does this only outside sign-off), repairs setup to a 0.25 ns margin and slew to a 50%
margin.

.. image:: 2026-12-24-gate-margin.png

.. code-block:: text

   SCAN SHIFT PASS
   XCHECK PASS
   FAIL clk_core reaches 1 pins that are neither tree cells nor sinks: ANTENNA_280/A
   clock report slow: FAIL (1 failures)
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst
                      u_engine.bank[1].u_bank_port.u_sram.u_macro/A_DIN[54] 0.6112 ns (at most 0.5952)
   FAIL  slack        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  drc, lvs, ir, power, crossings, gatesim, equiv, rtl, mutants, coverage, bench and 16 more (27 in all)
   figures: setup_slack_ns=0.51309 hold_slack_ns=0.000993 power_mw=55.327 ir_drop_pct=0.153
            clock_skew_ns=0.295 port_skew_ns=0.203 utilisation_pct=49.85 cell_area_um2=8.224e+05

.. list-table:: Before and after the margin (whole sign-off, slow corner, maximum RC)
   :header-rows: 1

   * - figure
     - commit 214570a
     - commit d6db4de
   * - setup slack
     - -0.327 ns
     - +0.513 ns
   * - hold slack (all modes and corners)
     - +0.004 ns
     - +0.001 ns
   * - SRAM pins over their slew limit
     - 1 (0.609 ns)
     - 1 (0.611 ns)
   * - cell area
     - 816,290 um\ :sup:`2`
     - 822,400 um\ :sup:`2`

Setup now holds in every mode at every corner. The slack row of ``signoff/pending`` was removed after this run, and
``signoff run --only slack,electrical`` on the same database then gave slack PASS and electrical OPEN.

The slew miss stays open. A ``sg13g2_buf_2`` drives 125 fF from the crossbar to a data pin of bank 1 in the west
column: 0.549 ns with the flow's own extraction, 0.611 ns at sign-off's maximum RC. Slew margins of 20%, 40% and
50% left 19, 1 and 1 pins over. The flow repairs at nominal RC, 12% under sign-off's maximum, and raising the
margin stopped helping. Next: repair at the maximum RC itself, or a buffer beside each SRAM's data pins.

The clock tree report failed on an antenna diode that the router's repair put on a clock net, because the report
took every load that is neither a tree cell nor a sink as an error. Antenna diodes are now left out of the loads and
of the fanout, as sign-off counts them. Run again by hand on this database, the report passed at both corners
(slow and fast): clk_core flops at 2.35 and 1.07 ns mean, 0.29 and 0.15 ns of skew, SRAM clock pins 0.84 and
0.37 ns ahead, clk_fabric skew 0.07 and 0.05 ns across the west and east stages, fanout 8 at most. The feed point
check and the hand-off views ran after the clock report within ``make signoff`` and passed.
