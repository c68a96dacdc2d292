Release run 1.2 from a clean checkout, 2026-12-25
=================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` built commit 8b14680 in a fresh clone with an empty build
folder, from 16:43. Synthesis, floorplan, placement, clock tree, global and detailed routing, route repair, the final
report and GDS, the project's own checks on all three databases, both ECO rounds, the views of all three revisions
and the three ``signoff`` runs followed one another as the Makefile orders them, and the target ended with exit
status 0 at 18:54. The flow of 8b14680 differs from that of the earlier release 1.2 run (commit d3b2012,
runs/2026-12-25-release-1.2.rst) in route repair and the ECO rounds only: input port nets are held while timing is
repaired, and nets with new wires are counted by comparing each net's wire before and after. This run replaces
that record as release 1.2's.

.. image:: 2026-12-25-release-1.2-clean.png

The picture is the base's routed database (``scripts/layout_picture.py`` on its ``6_final.def``). The floorplan,
macros, pins and grid are release 1.1's.

.. code-block:: text

   route repair: before repair, corner slow: worst setup 0.178 ns, worst hold 0.085 ns
   route repair: before repair, corner fast: worst setup 2.252 ns, worst hold 0.003 ns
   route repair: 201 input port nets held for the repair
   route repair: 116 cells added, 0 resized, 171 moved, 0 removed; 532 nets to route again
   route repair: 931 nets with new wires: 532 of the 532 routed again, 399 others: ...
   route repair: after repair, corner slow: worst setup 0.178 ns, worst hold 0.156 ns
   route repair: after repair, corner fast: worst setup 2.252 ns, worst hold 0.098 ns
   SCAN SHIFT PASS                                  (base, 119 MHz and 133 MHz)
   XCHECK PASS
   clock report slow: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most on
     every clock net)                               (all three, both corners)
   VDD: 34 straps, 374 feed points                  (all three)
   VIEWS CHECK PASS                                 (all three)
   PINS CHECK PASS                                  (all three)
   ECO COUNT PASS: 0.000% of 50339 instances changed, within the 4% limit      (119 MHz)
   ECO COUNT PASS: 0.081% of 50339 instances changed, within the 4% limit      (133 MHz)
   SIGNOFF PASS sarp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco133: 30 passed; not applicable: rebuilt, levels, faults, record

Route repair found 433 nets that it had not changed without a wire after global route's incremental step, named
them and routed them with its own 532. Of the 399 other nets with new wires, about 350 are among those 433 and the
rest are nets that the detailed router moved beside them.

``signoff run signoff/X.toml -j 4 -D work=build/flow/work --out build/signoff/release-X --release`` on the same
build, each after that revision's ``--record`` run:

.. code-block:: text

   SIGNOFF PASS sarp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco133: 31 passed; not applicable: rebuilt, levels, faults

A ``--record`` run of the grade started by hand beside the Makefile's runs, so that the grade's ``--release`` run
could start earlier, was stopped by the kernel's out-of-memory killer (exit status 137, after its grid check) while
four ``signoff`` runs and four KLayout deck runs shared the machine's 48 GiB. It gave no verdict and is not counted.
The Makefile's own grade run is the grade's record.

.. list-table:: Sign-off figures, release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.2
     - 119 MHz 1.2
     - 133 MHz 1.2
   * - setup slack, slow
     - +0.777 ns
     - +0.540 ns
     - +0.248 ns
     - +0.057 ns
   * - hold slack, fast
     - +0.029 ns
     - +0.049 ns
     - +0.049 ns
     - +0.049 ns
   * - power at the workload
     - 55.95 mW
     - 38.46 mW
     - 39.24 mW
     - 41.93 mW
   * - clock network
     - 20.93 mW
     - 8.50 mW
     - 8.74 mW
     - 9.58 mW
   * - registers, combinational, SRAMs
     - 17.64, 13.43, 3.95 mW
     - 14.69, 11.32, 3.95 mW
     - 15.01, 11.47, 4.02 mW
     - 16.14, 11.97, 4.24 mW
   * - standard-cell area
     - 826,652 um2
     - 762,805 um2
     - 762,805 um2
     - 762,944 um2
   * - placed cells
     - 53,082
     - 50,635
     - 50,635
     - 50,635
   * - static IR drop, VDD and VSS
     - 0.156%
     - 0.144%, 0.112%
     - 0.144%, 0.112%
     - 0.144%, 0.112%
   * - ``clk_core`` latency, skew, port skew (slow)
     - 2.377, 0.295, 0.194 ns
     - 3.115, 0.805, 0.418 ns
     - same
     - 3.116, 0.805, 0.418 ns
   * - worst clock pin slew, typical
     - 66 ps
     - 100 ps
     - 100 ps
     - 100 ps
   * - changed instances, ``nets_rerouted``
     -
     -
     - 0, 0
     - 54 (0.107% by sign-off's formula), 120

Against the d3b2012 run the base's figures moved by at most 3 ps of slack, 6 um2 of area and one placed cell. The
clock report of the base gives ``clk_core`` flops at 2.592 / 3.006 / 3.360 ns (min, mean, max) at the slow corner,
a flop skew of 0.767 ns, the SRAM clock 0.833 ns ahead and the same tree cells by level and cell as in that run
(1,347 buffers and 354 dummy loads on ``clk_core``).

The ECO rounds
--------------

The 119 MHz round found no violation at 8.403 ns (setup +0.248 ns, hold +0.049 ns), changed nothing and started no
router. The 133 MHz round found 42 endpoints failing at 7.518 ns, sized up 35 cells and swapped like pins on 6:

.. code-block:: text

   route repair: eco_round1_before, func mode, slow corner: setup -0.637 hold 0.106 setup_tns -7.018
   route repair: 201 input port nets held for the repair
   route repair: 0 cells added, 35 resized, 0 moved, 0 removed; 106 nets to route again
   route repair: 2 nets not changed here lost their wire in global route: _09851_,
     u_engine.multiplier\[1\].u_twiddle_mult.product_i\[4\]
   route repair: wire check 1: 25 nets marked, 13 of them given the router's wire
   route repair: 120 nets with new wires: 105 of the 106 routed again, 15 others: ...
   route repair: eco_round1_after, func mode, slow corner: setup 0.057 hold 0.107 setup_tns 0.000
   route repair: eco_round1_after, func mode, fast corner: setup 2.239 hold 0.049

Sign-off's ``frozen`` check counts 35 resized and 19 moved cells, none added or removed, and 120 nets rerouted,
which is the round's own count. The 15 others are the 2 nets that lost their wire, which the round routed, and the
13 neighbours that took the router's wire after the wire check. One of the 106 nets routed again came out with its
old wire. The frozen items (ports, logic, clock tree, pins, pin order, outline) show no change, and ``make
eco133-count`` counts 41 changes (35 resized, 6 pin swaps) of 50,339 instances.

Power and area
--------------

The power goals of ``signoff/sarp_slice.toml`` pass on the base:

.. code-block:: text

   clock_power_mw 8.5042 (at most 12.5)
   power_mw 38.461 (at most 47.5)
   cell_area_um2 7.628e+05 (at most 8.2665e+05)

Not run or open
---------------

``make antenna-decks`` ran on the base GDS after the release runs, and on the grade's GDS after that, and found what sign-off's antenna check does not:

.. code-block:: text

   kit: 31 rules, 12 markers
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4
   strict: 31 rules, 48 markers
   DECK MARKERS FAIL

The kit's markers are two gates, each counted twice on three layers: the inputs of ``hold27016`` on ``pt_in[79]``
(ratio 201.0 against 200) and ``hold27027`` on ``pt_in[63]`` (203.3), both ``sg13g2_dlygate4sd3_1`` beside the west
edge. The hold repair after the clock tree put them on the port's own net, which has no diode. Route repair, which
now holds the port nets, put none there. The result equals that of the earlier release 1.2 run, where the two cells
had been taken for route repair's. Release 1.1's GDS gave 0 markers in both forms. On the grade's GDS the deck
gave the same counts (12 markers in the installed form, 48 in the stricter form).

The whole DRC deck with the kit's extra rules (about 5 hours 45 minutes) did not run on this run's GDS.
``make views-check-bad``, ``make eco-count-bad``, ``make gds-equal-bad`` and ``make pins-check-bad`` were not run on
this build.
