ECO round 1 at 119 MHz, 2026-12-24
==================================

``eco/round1.tcl`` ran as the flow variant ``eco`` on a copy of the routed base database of the release run (commit
737b0fd, runs/2026-12-24-release.rst), within that run's ``make signoff``. The variant's final report and GDS
steps followed, and then the ECO revision's own sign-off.

Starting point
--------------

Sign-off's timing of the base database at 8.403 ns, with the ECO configuration's constraints (``signoff run
signoff/sarp_slice_eco.toml --only slack,electrical``, the ECO database path set to the base's), found nothing to
fix in any class.

.. list-table:: Base database at 8.403 ns, by class
   :header-rows: 1

   * - class
     - result
   * - setup, by path group
     - no failure; worst +0.631 ns (``img_ready`` to ``u_reader.img_data[24]``), worst register to register
       +0.676 ns (clock gate of bank 5), output setup +2.263 ns, recovery passes
   * - hold
     - no failure; worst +0.029 ns at the fast corner (``scan_in[5]`` to the ``SCD`` of
       ``u_engine.multiplier[0].u_twiddle_mult.carry_i_reg[4]``)
   * - slew, capacitance, fanout
     - no pin over a limit; worst slew 0.292 ns at an SRAM clock pin (limit 0.595 ns)

The round itself times the database on its own extraction of the routed wires, scaled to maximum and minimum RC,
with the flow's SDC at 8.403 ns and without the flow's extra margin on the clock gates. Its worst ``clk_core``
setup slack was +0.082 ns at the slow corner and its worst hold slack +0.024 ns at the fast corner, both above the
round's margins (0.03 ns for setup, 0.02 ns for hold). These figures are lower than sign-off's. The flow's SDC
leaves ``scan_en`` free and the extraction is the round's own, and which of the two makes the difference was not
examined.

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   route repair: 0 cells added, 0 resized, 0 moved, 0 removed; 0 nets to route again

Changes
-------

None, because no class fails. The round resized, added, swapped and moved nothing.

.. code-block:: text

   resized                       0   0.000%
   buffers added                 0   0.000%
   other cells added             0   0.000%
   pins swapped                  0   0.000%
   moved                         0   0.000%
   removed                       0   0.000%
   changed                       0   0.000%
   base instances            52773
   ECO instances             52773
   ECO COUNT PASS: 0.000% of 52773 instances changed, within the 4% limit

Sign-off's frozen check agrees (0 cells added, removed, resized or moved, ``eco_changed_pct`` 0), and equivalence
with the base's final netlist passes (235 of 235 outputs, 5,300 of 5,300 register next states). The round's
detailed route ran with no net destroyed, and it still rewired 103 nets (``nets_rerouted`` of the frozen check).
That moved hold by less than 5 ps, for the better.

Before and after
----------------

Sign-off at 8.403 ns, base database (before) and ECO database (after). TNS is 0 everywhere.

.. list-table:: WNS and hold by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - slow
     - +0.6313
     - +0.6314
     - +0.0822
     - +0.0870
   * - func
     - typical
     - +1.9094
     - +1.9094
     - +0.0604
     - +0.0635
   * - func
     - fast
     - +2.2483
     - +2.2488
     - +0.0293
     - +0.0295
   * - shift
     - slow
     - +6.0641
     - +6.0641
     - +0.0822
     - +0.0870
   * - shift
     - typical
     - +8.1964
     - +8.1964
     - +0.0603
     - +0.0635
   * - shift
     - fast
     - +9.3735
     - +9.3735
     - +0.0293
     - +0.0295

The ECO revision signs off with 30 checks passed: setup +0.631 ns and hold +0.030 ns at 8.403 ns, power 57.20 mW
at the workload run at 8.403 ns, IR drop 0.162%. The base already met 119 MHz because the flow closes it with
0.25 ns of setup margin and 0.5 ns more uncertainty on the clock gate enables, and because the port budgets that
bind the worst path scale with the period.
