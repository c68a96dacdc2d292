Release run 1.2, power recovery of the base, 2026-12-25
=======================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` built commit d3b2012 in the checkout of the previous run, a
clean clone of commit d5edf5e brought to d3b2012 by ``git pull``. Its build folder held the synthesis, floorplan,
placement and clock tree of that run, which had started from an empty folder (runs/2026-12-25-power-run2.rst) and
whose inputs are equal by checksum, so the flow ran again from global route: the route stage's inputs changed
(route repair's hold margin and slew step). The checkout's ``runs/signoff.csv`` held the base row that the previous
run had recorded, and this run's ``--record`` runs replaced it. Global route,
detailed routing, route repair, the final report and GDS, the project's own checks, both ECO rounds, the views of
all three revisions and the three ``signoff`` runs followed one another as the Makefile orders them, from 10:21.

.. image:: 2026-12-25-release-1.2.png

The picture is the base's routed database (``scripts/layout_picture.py`` on its ``6_final.def``). The floorplan,
macros, pins and grid are release 1.1's.

.. code-block:: text

   route repair: slew: net u_engine.bank[6].u_bank_port.u_sram.wdata[51] of _47461_ (sg13g2_a22oi_1) buffered
     beside its driver
   route repair: 116 cells added, 0 resized, 0 moved, 0 removed; 232 nets to route again
   route repair: after repair, corner slow: worst setup 0.178 ns, worst hold 0.157 ns
   route repair: after repair, corner fast: worst setup 2.252 ns, worst hold 0.099 ns
   SCAN SHIFT PASS                                  (base, 119 MHz and 133 MHz)
   XCHECK PASS
   clock report slow: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most on
     every clock net)                               (all three, both corners)
   VIEWS CHECK PASS                                 (all three)
   PINS CHECK PASS                                  (all three)
   ECO COUNT PASS: 0.000% of 50339 instances changed, within the 4% limit      (119 MHz)
   ECO COUNT PASS: 0.075% of 50339 instances changed, within the 4% limit      (133 MHz)
   SIGNOFF PASS sarp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco133: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's line is that of ``signoff run signoff/sarp_slice_eco133.toml -j 4 -D work=build/flow/work --out
build/signoff/record-eco133 --record``, started by hand on the same build as soon as the grade's database was
written, so that its ``--release`` run could start before the Makefile's own grade run, which waits for the other
two revisions, had ended. The Makefile's own grade run then gave the same line, with the same figures, and ``make signoff`` ended with no
failed step.

``signoff run signoff/X.toml -j 4 -D work=build/flow/work --out build/signoff/release-X --release`` on the same
build:

.. code-block:: text

   SIGNOFF PASS sarp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco133: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Sign-off figures, release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.2
     - 119 MHz 1.2
     - 133 MHz 1.2
   * - setup slack, slow
     - +0.777 ns
     - +0.543 ns
     - +0.251 ns
     - +0.062 ns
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
     -
     -
   * - standard-cell area
     - 826,652 um2
     - 762,799 um2
     - 762,799 um2
     - 762,933 um2
   * - placed cells
     - 53,082
     - 50,634
     - 50,634
     - 50,634
   * - static IR drop, worst rail
     - 0.156%
     - 0.144%
     - 0.144%
     - 0.144%
   * - ``clk_core`` latency, skew, port skew (slow)
     - 2.377, 0.295, 0.194 ns
     - 3.117, 0.807, 0.420 ns
     - same
     - same
   * - worst clock pin slew, typical
     - 66 ps
     - 100 ps
     - 100 ps
     - 100 ps
   * - changed instances, ``nets_rerouted``
     -
     -
     - 0, 0
     - 38 (0.101% by sign-off's formula), 115

The ECO rounds
--------------

The 119 MHz round found no violation at 8.403 ns (setup +0.251 ns, hold +0.049 ns), changed nothing and started no
router. The 133 MHz round found 42 endpoints failing at 7.518 ns (-0.634 ns, -7.025 ns of TNS), sized up 33 cells
and swapped like pins on 5:

.. code-block:: text

   route repair: eco_round1_before, func mode, slow corner: setup -0.634 hold 0.107 setup_tns -7.025
   route repair: 0 cells added, 33 resized, 0 moved, 0 removed; 100 nets to route again
   route repair: wire check 1: 24 nets marked, 12 of them given the router's wire
   route repair: 112 nets with new wires: 100 routed again and 12 moved beside them
   route repair: eco_round1_after, func mode, slow corner: setup 0.062 hold 0.108 setup_tns 0.000
   route repair: eco_round1_after, func mode, fast corner: setup 2.213 hold 0.049

Sign-off's ``frozen`` check counts 33 resized and 18 moved cells, none added or removed, and 115 nets rerouted,
three more than the round's own count. A comparison of the start and final DEF files that sign-off wrote finds 99
changed nets on the changed cells or pins and 16 other nets with new wires, where the round gave all but 12 of the
held nets their own wires back. The cause was not found in this session. The frozen items (ports, logic, clock
tree, pins, pin order, outline) show no change.

Power and area
--------------

The base draws 38.46 mW at the workload, 31% below release 1.1, and its clock network 8.50 mW, 59% below. Clock
buffers and dummy loads take 33,500 um2 where they took 67,000, the removed enable multiplexers 18,400 um2, and the
flow inserted 664 fewer cells (11,500 um2 less, physical design manual, Repair margins). The 119 MHz revision
(39.24 mW) and the grade (41.93 mW) draw more than the base only because the workload runs at their periods.
The power goals of ``signoff/sarp_slice.toml`` pass:

.. code-block:: text

   clock_power_mw 8.5026 (at most 12.5)
   power_mw 38.461 (at most 47.5)
   cell_area_um2 7.628e+05 (at most 8.2665e+05)

Not run
-------

The whole DRC deck with the kit's extra rules (about 5 hours 45 minutes) did not run on release 1.2's GDS.
``make antenna-decks`` ran on the base GDS after the release run and found what sign-off's antenna check does not:

.. code-block:: text

   kit: 31 rules, 12 markers
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4
   strict: 31 rules, 48 markers
   DECK MARKERS FAIL

The kit's four markers are two gates counted on three layers: the inputs of ``hold27016`` and ``hold27027``
(``sg13g2_dlygate4sd3_1``), which route repair added with its 0.1 ns hold margin on ``pt_in[79]`` and
``pt_in[63]`` beside the west edge. The net from the port to each is the port's own, with no diode. Release 1.1's
GDS gave 0 markers in both forms. The grade's GDS holds the same nets and was not run.
``make views-check-bad``, ``make eco-count-bad`` and ``make gds-equal-bad`` were not run on this build;
``make pins-check-bad`` was, on the base's LEF view, and failed as it must on ``img_data[0]`` moved by one track.
