First clock tree and route, 2026-12-23
======================================

The placed database of the run in ``2026-12-23-placement.rst`` (placement finished 19:34, before the sample writer
and ring bridge corrections of commits f12eaea and d555bea) was taken on through the flow's clock tree, global
route and detailed route stages (``do-cts``, ``do-route``) on 6 threads, in a build folder of its own. Its RTL is
therefore two small fixes behind the committed RTL, so its database is a trial of the physical flow and is not
the one to sign off.

.. list-table:: Slow corner, 5% derates, propagated clocks
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - clk_core minimum period
     - note
   * - after the tree and its repair
     - -0.82 ns
     - -2.51 ns
     - 9.51 ns
     - placement parasitics
   * - after global route and its repair
     - 0.00 ns (worst +0.02 ns)
     - 0
     - 8.67 ns
     - no overflow on any layer
   * - first detailed route
     - not timed
     -
     -
     - 15,006 violations in the first iteration, 0 after the last

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          271991        107758           39.62%             0 /  0 /  0
   Metal3          475257        185817           39.10%             0 /  0 /  0
   Metal4          673349        111814           16.61%             0 /  0 /  0
   Metal5          807276        176078           21.81%             0 /  0 /  0
   Total          2227873        581467           26.10%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Took 1850 seconds: detailed_route ...

After the tree the worst setup paths ended at the enables of the bank ports' clock gates. The gates sit beside
their banks, so their clock arrives early while the enable comes from the crossbar in the centre column. The
repair after global route recovered them (-0.39 ns to -0.19 ns in the first iterations, 0 at the end).

Not yet done on this database when this record was written: the finishing stage (fill, final report, GDS), the
full ``signoff`` run, hold at the fast corner, power and IR drop, DRC and LVS.

The finishing stage then ran (fill at 21:10, final report). Its own static IR analysis of ``VDD`` at the slow
corner, with the flow's default activity and feed, gave this, against the specification's 3% per rail:

.. code-block:: text

   Total power      : 2.99e-01 W
   Worstcase IR drop: 1.58e-01 V
   Average IR drop  : 7.21e-04 V
   Percentage drop  : 13.14 %

The average drop is under 0.1%, so the worst case is a local point of the grid, not the grid as a whole. Where it
lies (an SRAM's macro grid or a row end) has not been read yet. This is an open item for the power grid.
