Trial of held input port nets in the tree and global route steps, 2026-12-25
============================================================================

The kit's antenna deck flags two delay cells on ``pt_in[63]`` and ``pt_in[79]`` in release 1.2's base
(runs/2026-12-25-release-1.2-clean.rst). The hold repair after the clock tree puts them on the port's own net, where
a small delay-cell gate takes the port's wire with no diode. This trial holds every input port net dont_touch during
the timing repair of the clock tree step and of global route's repair, as route repair and the ECO rounds already
do, so that a port's net keeps its input buffer as its only load and the hold delay goes behind the buffer.

The trial ran on commit 8b14680 with this change (trial commits 1781416 and d69a3a5, which are not on main):

.. code-block:: text

   flow/cts.tcl          source repair_procs.tcl; set ports [::sarp::hold_port_nets] before
                         repair_timing_helper, and setDoNotTouch 0 on each of them after it
   flow/grt_release.tcl  the same hold before global route's repair; MAX_REPAIR_ANTENNAS_ITER_GRT is
                         saved and cleared, because the flow's diode repair in that step cannot connect a
                         diode to a dont_touch net (ODB-0373 on scan_en, the first attempt)
   flow/antennas.tcl     the port nets released, then repair_antennas with the saved iteration count,
                         check_placement and check_antennas as the flow's step does
   flow/flow.mk          repair_procs.tcl added to the clock tree step's inputs
   eco133/round1.tcl     (trial commit ef670f3, after the first round below) setup repair in a catch, and on
                         an error the same repair_timing with -sequence "sizeup,swap"

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=4`` ran in a fresh clone with an empty build folder. The first
attempt (1781416) stopped in global route with ODB-0373. The second (d69a3a5) ran from global route on the first
attempt's synthesis, placement and clock tree, whose inputs are equal by checksum. Its Makefile pipeline was stopped
after the 133 MHz round failed, so the ECO revisions were not signed off.

Results
-------

.. list-table:: Base, release run against trial
   :header-rows: 1

   * - figure
     - release run (8b14680, 8 threads)
     - trial (d69a3a5, 4 threads)
   * - delay cells on input port nets after the tree step
     - 153 of 262 hold cells
     - 0 of 262
   * - kit's antenna deck, base GDS
     - 12 markers (2 gates, 201.0 and 203.3 against 200)
     - 0 markers
   * - stricter form of the deck
     - 48 markers
     - 12 markers, one gate pair of the bank 7 capture flop ``read_data[11]`` at 200.3
   * - route repair, slow setup and hold after repair
     - 0.178, 0.156 ns
     - 0.139, 0.129 ns
   * - base sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup slack, slow, and hold slack, fast
     - +0.540, +0.049 ns
     - +0.611, +0.021 ns (``scan_in[4]`` to a scan input in the reference store)
   * - power, clock network
     - 38.46, 8.50 mW
     - 38.50, 8.51 mW
   * - standard-cell area, placed cells
     - 762,805 um2, 50,635
     - 762,219 um2, 50,584
   * - ``clk_core`` skew, port skew (slow)
     - 0.805, 0.418 ns
     - 0.821, 0.441 ns
   * - 119 MHz round
     - 0 changes, setup +0.248 ns
     - 0 changes, setup +0.319 ns
   * - 133 MHz round, slow setup before
     - -0.637 ns, 42 endpoints
     - -0.566 ns, 39 endpoints

In the trial's tree step the 201 input port nets end on 202 input buffers and 5 logic gates and on no delay cell.
The bank 7 flop's marker in the stricter form also stood in the release run's stricter form, and the installed deck
passes it.

The 133 MHz round
-----------------

On the trial's base the grade's round stopped in setup repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _40090_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer26825/X' and net 'net26824'
     at grid (896400, 630000): found route to 1 pins, expected 5
   Error: round1.tcl, 18 RSZ-0074

A buffer move builds its tree from the net's global route, and that route reached only one of the net's five pins.
The same round run again with ``-sequence "sizeup,swap"`` sized 44 cells and swapped pins on 11, and left one
endpoint failing, the bank 5 clock gate's enable, at -0.214 ns after routing (152 nets with new wires):

.. code-block:: text

   route repair: 0 cells added, 44 resized, 0 moved, 0 removed; 134 nets to route again
   route repair: eco_round1_after, func mode, slow corner: setup -0.214 hold 0.063 setup_tns -0.214
   route repair: eco_round1_after, func mode, fast corner: setup 2.276 hold 0.021

The database of the round holds global route guides for 50,691 of its 50,709 nets, and the global router reports
routes after reading it. The five pins of ``net26824`` have not moved since global route, and its 11 guides cover
them, so the tree was cut short in the round's own conversion of those guides. The cause was not found. In release
1.2's grade round buffer moves failed in the milder way, 8 times with RSZ-0075 (no tree made for the driver), and
that round added no buffer. Trial commit ef670f3 lets the round go on when a buffer move stops it. Run on the trial's
base from a working copy of it with ``-sequence "sizeup,swap,split"`` after the stop, the round sized 42 cells in all and split no load, and
the bank 5 gate's enable stayed at -0.198 ns after routing (149 nets with new wires). That enable starts 0.34 ns
short at 7.518 ns on the trial's base, and sizing its drivers does not reach it.

A clean clone of ef670f3 built with ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` from an empty build folder
gave the same base as the 4-thread trial, with an identical ``6_final.def``, and its base sign-off passed with the
same figures. That run was stopped before its grade's round, since the round would meet the same enable.

The held port nets fix the antenna deck's finding, and the base signs off with them, but the grade does not close on
that base with the round as it stands. The change is not in release 1.2. The bank 5 gate's enable needs slack in the
base at 7.518 ns, or a round that can buffer on a routed database, before the change can be released.
