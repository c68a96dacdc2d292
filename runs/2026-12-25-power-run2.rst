Power recovery, second run and the grade's trial round, 2026-12-25
==================================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` built commit d5edf5e from an empty build folder in a clean
checkout. Global route repair now releases the SRAM input buffers, and the flow gives the clock gate enables
0.7 ns of extra setup uncertainty. The base flow ran to GDS (detailed routing 26 minutes, 0 violations), its own
checks passed (scan shift, four-state reset, clock tree report at both corners, feed points, views read-back, pins
against release 1.1), and its sign-off met every power and area goal but failed on one net's slew and one hold
path. The 119 MHz round crashed, and the 133 MHz round ran to the end, so the run served as the grade's trial of
the new base (design review finding P1). The run was stopped once the base's sign-off had ended.

.. code-block:: text

   PASS  goals        11 of 11 items passed
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst place19675/A 1.569 ns (at most 1.5),
                      _47461_/Y 1.567 ns (at most 1.5)
   FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.00332 ns (at least 0), scan_in[3] to
                      u_engine.u_ref_store.queue_entry[3].entry_data[37]$_DFF_PN0_/SCD
   SIGNOFF FAIL sarp_slice (not signed off): 27 passed; failed: slack, electrical

.. list-table:: The base's sign-off figures, release 1.1 against this run
   :header-rows: 1

   * - figure
     - release 1.1 (d30179c)
     - d5edf5e
   * - power at the workload, typical
     - 55.95 mW
     - 38.45 mW
   * - clock network
     - 20.93 mW
     - 8.50 mW
   * - registers
     - 17.64 mW
     - 14.69 mW
   * - combinational
     - 13.43 mW
     - 11.31 mW
   * - SRAMs
     - 3.95 mW
     - 3.95 mW
   * - standard-cell area
     - 826,652 um2
     - 761,065 um2
   * - placed cells
     - 53,082
     - 50,527
   * - setup slack, slow
     - +0.777 ns
     - +0.544 ns
   * - hold slack, fast
     - +0.029 ns
     - -0.003 ns
   * - clock latency ``clk_core``, slow
     - 2.377 ns
     - 3.118 ns
   * - clock skew, port skew
     - 0.295, 0.194 ns
     - 0.806, 0.417 ns
   * - worst clock pin slew, typical
     - 66 ps
     - 100 ps
   * - static IR drop
     - 0.156%
     - 0.144%

Slew and hold
-------------

The net from ``_47461_`` (an ``sg13g2_a22oi_1``, bank 6 write data bit 51) to a placement buffer 460 um away came to
1.57 ns at the slow corner after routing. Global route's estimate had kept it under the 1.2 ns that the 20% slew
margin allows, and route repair runs only hold and setup repair. The library has no larger ``a22oi``. The scan
input ``scan_in[3]`` reaches the first flop of its chain 0.18 ns after the mean clock arrival from which the port's
input delay counts, and sign-off's extraction read its hold at -0.003 ns where the flow's had +0.051 ns after
repair at its 0.05 ns margin. The fix that followed (commit d3b2012) keeps 0.1 ns of hold in route repair and then
sizes up the driver of every net over its slew limit, or buffers it beside a driver that has no larger size. On this
run's database the new step found the one net and buffered it.

The 133 MHz trial
-----------------

The grade's round script ran unchanged on this base. Its timer (sign-off's method, one mode and corner a session)
found 42 endpoints failing at 7.518 ns, 0.43 ns worse than release 1.1's start (-0.208 ns), and the round closed them
with 34 cells sized up, 5 pin swaps and 3 hold buffers, 42 of 50,527 instances (0.08%):

.. code-block:: text

   route repair: eco_round1_before, func mode, slow corner: setup -0.633 hold 0.060 setup_tns -7.040
     setup_failing 42 slew 2
   route repair: 3 cells added, 34 resized, 0 moved, 0 removed; 108 nets to route again
   route repair: 119 nets with new wires: 108 routed again and 11 moved beside them
   route repair: eco_round1_after, func mode, slow corner: setup 0.061 hold 0.060 setup_tns 0.000
     setup_failing 0 slew 2

The worst endpoints before the round were the block exponent's ``block_bits`` (-0.63 ns), the crossbar's read
addresses (-0.36 ns), the bank 5 gate's enable (-0.30 ns) and the read candidate's row shift (-0.23 ns), all at
7.518 ns. The base thus leaves the grade reachable well within 4%, and no further change of the base was made for
it. The two slew pins are the base's net above, which the round does not repair.

The 119 MHz round
-----------------

OpenROAD stopped with a segmentation fault on the round's first timing after reading the database, in the timer's
arrival search (``sta::ArrivalVisitor::enqueueRefPinInputDelays``). The same crash was seen once before in a
development run of this round, and a second start ran clean then. It is a fault of the tool, and ``make signoff``
fails when it happens.

Not run
-------

The sign-off of either ECO revision, their views and counts, and the layout picture of this run. The base's
database was replaced by the next run.
