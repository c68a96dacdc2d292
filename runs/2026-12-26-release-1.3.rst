Release run 1.3, 2026-12-26
===========================

Release 1.3 mends three RTL defects, so the netlist changed and every revision was laid out and signed off again.
An abort now clears the sequencer's exponent maxima, so a dropped patch no longer sets the alignment of the next
complete one. The candidate's pass and azimuth flag return with the read position, so a drop during a row's F4
pass no longer holds the reference queue. The held status is loaded only outside a core reset, so STATUS keeps its
last value while the core is in reset (commits 7606bfc and 930edf1). The ``drops`` run of the testbench fails on
each defect with the RTL of release 1.2 and passes with the mended RTL (de353c5, doc/verification.rst).

``make signoff SIGNOFF_ARGS="--record --release" FLOW_CORES=8`` started on commit 18276fb in a fresh clone with an
empty build folder at 07:35. It built the base from synthesis to GDS and ran the base's own checks, and the base's
``signoff`` run then stopped at once, because ``signoff`` takes ``--record`` and ``--release`` only in runs of their
own:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That invocation was stopped in the 119 MHz round at 08:45, and ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8``
ran in the same clone from 08:46. Its stages up to the base's GDS were stamped with the checksums of their inputs, so
it built none of them again, and it ran the base's checks, the two ECO revisions and the three ``signoff`` runs.

.. image:: 2026-12-26-release-1.3.png

The picture is the base's routed database (``scripts/layout_picture.py`` on its ``6_final.def``). The floorplan,
macros, pins and grid are release 1.1's.

.. code-block:: text

   route repair: before repair, corner slow: worst setup -0.065 ns, worst hold -0.067 ns
   route repair: 668 SRAM input buffers free
   route repair: 668 SRAM input buffers held
   route repair: 162 cells added, 2 resized, 159 moved, 0 removed; 629 nets to route again
   route repair: after repair, corner slow: worst setup -0.008 ns, worst hold 0.117 ns
   route repair: after repair, corner fast: worst setup 2.242 ns, worst hold 0.098 ns
   SCAN SHIFT PASS                                  (base, 119 MHz and 133 MHz)
   XCHECK PASS
   clock report slow: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most on
     every clock net)                               (all three, both corners)
   VDD: 34 straps, 374 feed points                  (all three)
   VIEWS CHECK PASS                                 (all three)
   PINS CHECK PASS                                  (all three)
   ECO COUNT PASS: 0.006% of 50364 instances changed, within the 4% limit      (119 MHz)
   ECO COUNT PASS: 0.147% of 50364 instances changed, within the 4% limit      (133 MHz)
   SIGNOFF PASS sarp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco133: 30 passed; not applicable: rebuilt, levels, faults, record

The second invocation ended at 10:32 with no failed step. ``signoff run signoff/X.toml -j 4 -D work=build/flow/work
--out build/signoff/release-X --release`` on the same build, each after that revision's ``--record`` run:

.. code-block:: text

   SIGNOFF PASS sarp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco133: 31 passed; not applicable: rebuilt, levels, faults

The grade's ``--release`` run followed a ``--record`` run of the grade started by hand on the same database at 09:40,
so that it could start before the Makefile's own grade run, which began once the other two had ended. The two grade
runs gave the same figures (all 127 but the simulation time) and the same verdict. The Makefile's run is the grade's
record, and ``runs/signoff.csv`` is the file that it wrote.

Route repair's setup and hold figures are the flow's, with its margins (0.7 ns more on the clock gate enables).

.. list-table:: Sign-off figures, release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - base 1.2
     - base 1.3
     - 119 MHz 1.3
     - 133 MHz 1.3
   * - setup slack, slow
     - +0.540 ns
     - +0.590 ns
     - +0.298 ns
     - +0.081 ns
   * - hold slack, fast
     - +0.049 ns
     - +0.033 ns
     - +0.049 ns
     - +0.049 ns
   * - power at the workload
     - 38.46 mW
     - 38.46 mW
     - 39.24 mW
     - 41.94 mW
   * - clock network
     - 8.50 mW
     - 8.51 mW
     - 8.75 mW
     - 9.59 mW
   * - standard-cell area
     - 762,805 um2
     - 763,376 um2
     - 763,409 um2
     - 763,657 um2
   * - placed cells
     - 50,635
     - 50,636
     - 50,638
     - 50,645
   * - static IR drop, VDD and VSS
     - 0.144%, 0.112%
     - 0.118%, 0.125%
     - 0.118%, 0.129%
     - 0.131%, 0.143%
   * - ``clk_core`` latency, skew, port skew in shift mode (slow)
     - 3.115, 0.805, 0.418 ns
     - 3.116, 1.103, 0.585 ns
     - 3.116, 1.103, 0.585 ns
     - 3.116, 1.103, 0.585 ns
   * - worst clock pin slew, typical
     - 100 ps
     - 125 ps
     - 125 ps
     - 125 ps
   * - changed instances, ``nets_rerouted``
     -
     -
     - 3, 5
     - 74, 172 (0.143% changed by sign-off's formula)

The synthesized netlist has 46,138 cells (release 1.2: 46,370), the scan chains 768, 768, 768, 768, 768, 763, 290
and 402 flops (5,295), and the mutation check caught 30 of 30 and 17 of 20 (survivors 92, 94 and 98). Coverage is
99.6% of lines and 99.1% of branches. The base holds 5,304 registers, which ``equiv`` proved equal to the
synthesized netlist's.

The ECO rounds
--------------

The 119 MHz round found no setup violation at 8.403 ns. Its own timer, with the flow's SDC and ``scan_en`` free,
found two scan inputs of the reference store's queue short of hold (-0.019 ns), so it added two hold buffers, and
the legalizer moved one cell. 5 nets were routed again and kept their new wires.

The 133 MHz round ran as in the second trial above:

.. code-block:: text

   route repair: eco_round1_before, func mode, slow corner: setup -0.587 hold 0.067 setup_tns -2.537 ... setup_failing 12
   route repair: bank 6 gate enable at -0.079 ns, buffered beside _71071_
   route repair: bank 7 gate enable at 0.034 ns, buffered beside _71078_
   route repair: 4 cells added, 28 resized, 35 moved, 0 removed; 156 nets to route again
   route repair: wire check 1: 31 nets marked, 16 of them given the router's wire
   route repair: 173 nets with new wires: 155 of the 156 routed again, 18 others: ...
   route repair: eco_round1_after, func mode, slow corner: setup 0.081 hold 0.067 setup_tns 0.000 ...
   route repair: eco_round1_after, func mode, fast corner: setup 2.204 hold 0.049 ...

The 18 others are 16 neighbours that kept the router's wire after the wire check and 2 nets that global route's
incremental step had left without a wire. ``make eco133-count`` counts 28 resized, 4 buffers added (the two enable
buffers and two hold buffers), 9 pin swaps and 33 moved cells, 74 of 50,364 instances (0.147%).


Runs before the release run
---------------------------

The first clean run, of commit de353c5, stopped in route repair after detailed routing:

.. code-block:: text

   route repair: before repair, corner slow: worst setup -0.065 ns, worst hold -0.067 ns
   route repair: before repair, corner fast: worst setup 2.242 ns, worst hold 0.020 ns
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_48658_/Y'.

Hold repair keeps 0.1 ns there, and the reference SRAM's data pins came out at 0.083 to 0.099 ns at the fast corner
(``A_DIN[22]`` from ``queue_entry[0].entry_data[22]``, with the SRAM's library hold time of 1.07 ns). Each such pin
is driven by its ``sram_in_*`` buffer, which is dont_touch, and the only load of the net that feeds that buffer is
the buffer itself, so insert_buffer had no load to move. Commit 0f0c060 frees the SRAM input buffers for the hold
pass alone. With it the route stage ran through on the same global route: 72 hold buffers, and after rerouting
-0.008 ns setup and +0.098 ns hold at the flow's own margins.

The clean run of 0f0c060 signed off the base (28 checks; its clone lay outside the project's parent folder, so
``lock`` was not applicable) and ran the 119 MHz round, but the 133 MHz round stopped:

.. code-block:: text

   route repair: eco_round1_before, func mode, slow corner: setup -0.587 hold 0.067 setup_tns -2.538 ... setup_failing 12
   [WARNING RSZ-0075] makeBufferedNet failed for driver _39806_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39495_/Y' and net '_37368_' at grid (954000,
     630000): found route to 1 pins, expected 2

Every buffer move of the round failed with RSZ-0075 before the error, and in release 1.2 the round had inserted no
buffer either. Two trials of the round on a copy of that build, at 4 threads, found the rest:

.. list-table:: 133 MHz round trials on the base of 0f0c060
   :header-rows: 1

   * - round
     - changes
     - setup after, slow
     - hold after, fast
   * - sizing, pin swaps (and load splits, which changed nothing)
     - 28 resized, 10 pin swaps, 2 hold buffers
     - -0.029 ns (bank 6 gate enable)
     - +0.049 ns
   * - the same, then a ``sg13g2_buf_8`` beside the driver of each bank gate enable under 0.1 ns
     - 28 resized, 10 pin swaps, buffers on the bank 6 and bank 7 enables, 2 hold buffers
     - +0.081 ns
     - +0.049 ns

The bank 6 gate's enable leaves an ``sg13g2_or2_2``, the largest or2, which drove 0.213 pF across the die with a
0.57 ns slew and 0.64 ns of delay. The gate's clock arrives 1.49 ns after the clock port, and the register that
launches the enable 3.39 ns after it. Commit 18276fb makes the second form the round.

The clean run of 0f0c060 also gave the figures below, from its ``--record`` runs. Its base has the same inputs as
the release run's, both at 8 threads, but the two routed databases differ in some wires (961 lines of the 6_final
DEF, ``scripts/gds_equal.py`` reports the GDS as different), so only the release run's figures count.

.. list-table:: Sign-off of the run of 0f0c060
   :header-rows: 1

   * - figure
     - base
     - 119 MHz
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack, slow
     - +0.590 ns
     - +0.298 ns (round's timer)
   * - hold slack, fast
     - +0.032 ns
     - +0.049 ns (round's timer)
   * - power at the workload, clock network
     - 38.455 mW, 8.510 mW
     -
   * - standard-cell area, placed cells
     - 763,376 um2, 50,636
     -
   * - ``clk_core`` latency, skew (slow)
     - 3.116 ns, 1.103 ns
     -
   * - port skew, ``clk_core`` (slow, func and shift)
     - 0.278 ns (at most 0.5), 0.585 ns (at most 0.6)
     -
   * - changed instances
     -
     - 3 of 50,364 (0.006%): 2 hold buffers, 1 moved cell, 5 nets routed again

``make antenna-decks`` on that run's base GDS found 0 markers in the kit's form and 0 in the stricter form. That base
has 155 delay cells on the 201 input port nets (release 1.2: 181), and none is over a ratio.

Antenna decks
-------------

``make antenna-decks`` on the release run's base GDS:

.. code-block:: text

   kit: 31 rules, 0 markers
   strict: 31 rules, 0 markers
   DECK MARKERS PASS

On the grade's GDS the deck also gave 0 markers in both forms (``kit: 31 rules, 0 markers``, ``strict: 31 rules, 0
markers``). Release 1.2's base GDS had 12 and 48, on two delay cells at ``pt_in[63]`` and ``pt_in[79]``. The
release 1.3 base has 155 delay cells on the 201 input port nets, and none is over a ratio. The decks were not run on
the 119 MHz revision's GDS.

Not run or open
---------------

The grade's round counts 173 nets with new wires, and sign-off's ``nets_rerouted`` is 172. The net between the two
counts was not traced. The whole DRC deck with the kit's extra rules (about 5 hours 45 minutes) did not run on this
run's GDS, and the antenna decks did not run on the 119 MHz revision's GDS. ``make views-check-bad``, ``make
eco-count-bad``, ``make gds-equal-bad``, ``make antenna-decks-bad`` and ``make pins-check-bad`` were not run on this
build. The first invocation's ``--record --release`` arguments are the one step of the run that failed, and the
second invocation repeated the base's checks that the first had passed.
