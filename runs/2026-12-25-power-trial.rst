Power recovery, first run to global route, 2026-12-25
=====================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` built commit 410b909 from an empty build folder in a clean
checkout: the 31 new clock gates, the clock buffer list (``sg13g2_buf_4`` sink and tree buffers, ``sg13g2_buf_8``
root and H-tree ends, 200 um apart), 20% slew and 10% capacitance margins in placement repair, and every pin from
release 1.1's table. It stopped in the global route stage's repair. Before that run, the tree settings were tried
on a copy of release 1.1's placed database, one clock tree step at a time.

Clock tree trials on release 1.1's placement
--------------------------------------------

Each trial ran the flow's ``do-cts`` on a copy of release 1.1's ``3_place.odb`` with 3 threads, and OpenSTA then
read the result at the typical corner with placement parasitics and its default activity (no workload, no gating),
so the power figures compare the trees and are not sign-off's.

.. list-table::
   :header-rows: 1

   * - settings
     - clock buffers
     - clock power
     - total power
   * - release 1.1 (tree builder's choice)
     - 1,329 ``sg13g2_buf_16``
     - 25.8 mW
     - 360 mW
   * - list ``buf_2 buf_4 buf_8``, root ``buf_16``, sinks ``buf_4``
     - 639 ``buf_4``, 250 ``buf_8``, 366 ``buf_16``
     - 15.4 mW
     - 349 mW
   * - as above, tree buffers ``buf_4``
     - 889 ``buf_4``, 366 ``buf_16``
     - 14.6 mW
     - 348 mW
   * - as above, root ``buf_8`` (kept)
     - 889 ``buf_4``, 366 ``buf_8``
     - 11.9 mW
     - 346 mW

The 366 ``sg13g2_buf_16`` of the first two trials were the H-tree's ends, which the tree builder builds from the
root buffer. Each drives up to 8 cluster buffers, which a ``sg13g2_buf_8`` does within the slew target.

Placement and clock tree
------------------------

.. list-table:: Flow figures, release 1.1 (commit d30179c) against this run
   :header-rows: 1

   * - figure
     - release 1.1
     - 410b909
   * - synthesis area (with ABC buffers)
     - 2,003,120 um2
     - 1,974,527 um2
   * - placement repair (``repair_design``)
     - 1,906 buffers in 429 nets, 476 resized, 146 capacitance violations
     - 1,373 buffers in 277 nets, 266 resized, none
   * - cells and area after placement
     - 50,733, 753,649 um2
     - 48,029, 721,609 um2
   * - setup after detailed placement (flow estimate)
     - +0.503 ns
     - +0.587 ns
   * - cells and area after the tree
     - 52,572, 823,367 um2
     - 50,000, 756,079 um2
   * - flow slack after the tree's repair (0.25 ns margin, gates 0.5 ns more)
     - +0.226 ns
     - +0.060 ns
   * - launch to gate clock advance, bank 4 gate enable
     - 1.29 ns
     - 1.51 ns

The worst enables after the tree are the bank ports' clock gates, as in release 1.1. The register tree of
``clk_core`` is padded with twelve ``sg13g2_buf_8`` delay buffers, because the tree builder balances it to the
gated trees, which are slower with the smaller buffers. The register launching the bank 4 enable is clocked at
3.49 ns and the gate at 1.98 ns, against 2.69 and 1.40 ns in release 1.1 (placement parasitics, slow corner).
The bank gate enables kept 0.82 to 0.87 ns at 8.695 ns against 1.01 to 1.41 ns, while the worst endpoint of the
design improved from 0.535 to 0.697 ns. The fix that followed gives the gate enables 0.2 ns more setup uncertainty
in the flow (0.7 ns over the specification's), so that repair keeps their slack for the 133 MHz grade.

Global route stop
-----------------

Global routing had no overflow (26.5% of the resources). The repair that follows it stopped:

.. code-block:: text

   repair_design -verbose -cap_margin 10 -slew_margin 20
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_in_150/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net19275
   Error: global_route.tcl, 121 RSZ-3006

The net runs 460 um from a placement buffer (``place19276``, ``sg13g2_buf_1``) to a bank 6 SRAM input buffer, and
its slew at the global route estimate was 1.44 ns against 1.2 ns (the SDC's 1.5 ns less the 20% margin). Under
the old 50% margin placement repair had made such nets strong enough. The SRAM input buffers are dont_touch, and
the resizer refuses to buffer a net whose load is dont_touch. The fix (``flow/grt_release.tcl``) releases them for
the global route stage, whose timing repair then runs without buffer removal, and ``flow/antennas.tcl`` holds them
again. On a copy of this run's ``4_cts.odb`` the stage then passed: 9 slew violations, 5 buffers and 6 resized
cells in ``repair_design``, 23 buffers, 30 resized cells and 63 hold buffers in ``repair_timing``, 0 antenna
violations, and all 668 SRAM input buffers held again.

Not run
-------

Detailed routing, the ECO rounds and sign-off did not run, so there is no routed layout and no picture. The function checks ran on the RTL of 410b909 on their
own: bench, coverage (99.6% of lines, 99.1% of branches) and mutants (30 of 30, control 18 of 20) passed, and so
did ``make xcheck``. The placement checks of CI and ``signoff run --early`` passed on this run's placed database.
