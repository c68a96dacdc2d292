Release run 1.3, 2026-12-26
===========================

Release 1.3 mends three RTL defects, so the netlist changed and every revision was laid out and signed off again.
An abort now clears the sequencer's exponent maxima, so a dropped patch no longer sets the alignment of the next
complete one. The candidate's pass and azimuth flag return with the read position, so a drop during a row's F4
pass no longer holds the reference queue. The held status is loaded only outside a core reset, so STATUS keeps its
last value while the core is in reset (commits 7606bfc and 930edf1). The ``drops`` run of the testbench fails on
each defect with the RTL of release 1.2 and passes with the mended RTL (de353c5, doc/verification.rst).

``make signoff SIGNOFF_ARGS="--record --release" FLOW_CORES=8`` started on commit 18276fb in a fresh clone with an
empty build folder at 07:35. It had not finished when this record was first committed, and its results are added
below once it has.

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

The clean run of 0f0c060 also gave the figures below, from its ``--record`` runs. Its base is the release run's
base, since no base input changed after 0f0c060 and both ran at 8 threads, but the release run's own figures are
the ones that count.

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

``make antenna-decks`` on that run's base GDS found 0 markers in the kit's form and 0 in the stricter form. The base
has 155 delay cells on the 201 input port nets (release 1.2: 181), and none is over a ratio.

Release run
-----------

Not finished when this record was first committed.
