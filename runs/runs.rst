Runs
====

Each row is one run of the flow on the whole design. Timing is at the slow corner with 5% derates. Hold is the
worst hold slack of the run's own report. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - first placement, 40% scan enable budget
     - before 5319583
     - placement
     - -1.56
     - -1,258
     - not read
     - not run
     - not run
     - 640,360 (scan netlist)
     - 2026-12-23-scan-enable-budget.rst
   * - placement, capture registers at the pins
     - 5319583
     - placement
     - +0.18
     - 0
     - -0.32
     - not run
     - not run
     - 640,360 (scan netlist)
     - 2026-12-23-placement.rst
   * - first clock tree and route
     - 5319583 flow, RTL before f12eaea
     - detailed route
     - 0.00 at global route
     - 0
     - not read
     - 0
     - 0 (router)
     - not read
     - 2026-12-23-first-route.rst
   * - placement, capture registers and pass-through stages moved through buffers
     - e98cdee
     - placement
     - +0.52
     - 0
     - -0.32
     - not run
     - not run
     - 640,050 (scan netlist)
     - 2026-12-23-placement.rst
   * - first full pass to GDS, RTL before the freeze
     - 153622a RTL, fb08741 flow
     - sign-off
     - -0.40
     - -0.40
     - -0.010
     - 0
     - 0 (main rules)
     - not read
     - 2026-12-23-first-full-pass.rst
   * - frozen RTL on the first outline
     - 2a32a5f RTL, fb08741 flow
     - sign-off (DRC stopped)
     - met
     - 0
     - -0.030
     - 0
     - not finished
     - not read
     - 2026-12-24-frozen-rtl-trial.rst
   * - repair on that routed database (dropped)
     - script not kept
     - sign-off, partial
     - -0.46
     - -0.74
     - -0.029
     - 0
     - not run
     - not read
     - 2026-12-24-frozen-rtl-trial.rst
   * - rebuilt outline, first whole sign-off
     - 3668d91
     - sign-off
     - +0.102
     - 0
     - -0.019
     - 0
     - 0
     - 830,200
     - 2026-12-24-rebuilt-outline.rst
   * - crossing and hold fixes, ``make signoff``
     - 214570a
     - sign-off
     - -0.327
     - -0.327
     - +0.004
     - 0
     - 0
     - 816,290
     - 2026-12-24-fixes-sign-off.rst
   * - clock gate margin, ``make signoff``
     - d6db4de
     - sign-off
     - +0.513
     - 0
     - +0.001
     - 0
     - 0
     - 822,400
     - 2026-12-24-gate-margin.rst
   * - corner repair, SRAM buffers, clock fanout, ``make signoff`` (antenna failed on one net)
     - 7716208
     - sign-off, both revisions
     - +0.777
     - 0
     - +0.029
     - 0
     - 0
     - 826,640
     - 2026-12-24-release.rst (antenna class)
   * - release run, both revisions, ``make signoff``
     - 737b0fd
     - sign-off and ``--release``, both revisions
     - +0.777 (base), +0.631 (ECO at 8.403 ns)
     - 0
     - +0.029 (base), +0.030 (ECO)
     - 0
     - 0
     - 826,652
     - 2026-12-24-release.rst, 2026-12-24-eco-round1.rst
   * - base at 7.518 ns, sign-off timing only
     - 737b0fd flow
     - timing report
     - -0.208 (12 endpoints)
     - -1.508
     - +0.029
     - 0
     - not run
     - 826,652
     - 2026-12-24-eco133-round1.rst
   * - 133 MHz grade, round 1 (development build)
     - e88152f
     - ECO round and sign-off timing
     - +0.063
     - 0
     - +0.029
     - 0
     - 0 (router); its restored wires were not checked, see the release 1.1 row
     - 826,708
     - 2026-12-24-eco133-round1.rst
   * - whole DRC deck and antenna decks, base and 133 MHz GDS
     - 737b0fd flow, e88152f round
     - DRC only
     - 
     - 
     - 
     - 
     - 0 markers in every finished group; LU.c and LU.c1 unfinished
     - 
     - 2026-12-24-full-deck.rst
   * - release 1.1, three revisions, ``make signoff``
     - e88152f
     - sign-off of three revisions, ``--release`` of two
     - +0.777 (base), +0.631 (119 MHz), +0.063 (133 MHz)
     - 0
     - +0.029 (all three)
     - 0
     - 0 (base, 119 MHz); 15 faults, 2 M2.b markers, 6 LVS shorts (133 MHz, not signed off)
     - 826,652 (base, 119 MHz), 826,708 (133 MHz)
     - 2026-12-24-release-1.1.rst
   * - release 1.1, three revisions, ``make signoff``
     - d30179c
     - sign-off and ``--release`` of three revisions
     - +0.777 (base), +0.631 (119 MHz), +0.063 (133 MHz)
     - 0
     - +0.029 (all three)
     - 0
     - 0 (all three; 45 nets with new wires in the 133 MHz round)
     - 826,652 (base, 119 MHz), 826,708 (133 MHz)
     - 2026-12-25-release-1.1.rst
   * - whole DRC deck, second runs, base and signed-off 133 MHz GDS
     - d30179c (equal GDS)
     - DRC only
     - 
     - 
     - 
     - 
     - 0 markers in every rule of the deck, LU.c and LU.c1 included (5 h 45 min and 5 h 30 min)
     - 
     - 2026-12-24-full-deck.rst
   * - power recovery, first run
     - 410b909
     - global route repair (stopped, RSZ-3006)
     - +0.060 after the tree (flow estimate)
     - 0
     - not read
     - 0
     - not run
     - 756,079 after the tree
     - 2026-12-25-power-trial.rst
   * - power recovery, second run and grade trial
     - d5edf5e
     - base sign-off (failed on one slew and one hold path); 133 MHz round
     - +0.544 (base), +0.061 (133 MHz round's timer)
     - 0
     - -0.003
     - 0
     - 0 (base)
     - 761,065
     - 2026-12-25-power-run2.rst
   * - release 1.2, three revisions, ``make signoff``
     - d3b2012 (flow from global route on the run of d5edf5e)
     - sign-off and ``--release`` of three revisions
     - +0.543 (base), +0.251 (119 MHz), +0.062 (133 MHz)
     - 0
     - +0.049 (all three)
     - 0
     - 0 (all three; 112 nets with new wires in the 133 MHz round, 115 by sign-off); kit's antenna deck 12 markers on the base GDS
     - 762,799 (base, 119 MHz), 762,933 (133 MHz)
     - 2026-12-25-release-1.2.rst
   * - release 1.2 from a clean checkout, three revisions, ``make signoff``
     - 8b14680 (whole flow from an empty build folder)
     - sign-off and ``--release`` of three revisions
     - +0.540 (base), +0.248 (119 MHz), +0.057 (133 MHz)
     - 0
     - +0.049 (all three)
     - 0
     - 0 (all three; 120 nets with new wires in the 133 MHz round, 120 by sign-off); kit's antenna deck 12 markers on the base GDS
     - 762,805 (base, 119 MHz), 762,944 (133 MHz)
     - 2026-12-25-release-1.2-clean.rst
   * - input port nets held in the tree and global route steps, trial
     - 8b14680 with trial commits 1781416 and d69a3a5, 4 threads
     - base sign-off; 133 MHz round stopped
     - +0.611 (base), -0.198 (133 MHz round with sizing, swaps and splits only)
     - 0 (base)
     - +0.021 (base)
     - 0
     - 0 (base); kit's antenna deck 0 markers, stricter form 12
     - 762,219 (base)
     - 2026-12-25-port-hold-trial.rst
   * - release 1.3, first clean run, ``make signoff``
     - de353c5 (whole flow from an empty build folder)
     - route repair stopped (RSZ-3009 in hold repair)
     - -0.065 (base, before route repair, flow's margins)
     -
     - -0.067 (base, before route repair)
     - 0
     - not run
     -
     - 2026-12-26-release-1.3.rst
   * - release 1.3, second clean run, ``make signoff``
     - 0f0c060 (whole flow from an empty build folder)
     - sign-off of the base and the 119 MHz revision; 133 MHz round stopped (RSZ-0074)
     - +0.590 (base), -0.587 (133 MHz, before the round)
     - 0 (base)
     - +0.032 (base)
     - 0
     - 0 (base); kit's antenna deck 0 markers, stricter form 0
     - 763,376 (base)
     - 2026-12-26-release-1.3.rst
   * - 133 MHz round trials on the base of 0f0c060, 4 threads
     - 0f0c060 with the round of 18276fb
     - 133 MHz round
     - -0.029 (sizing and swaps), +0.081 (with the bank gate enable buffers)
     - 0 (with the buffers)
     - +0.049
     - 0
     - not run
     -
     - 2026-12-26-release-1.3.rst
   * - release 1.3 from a clean checkout, three revisions, ``make signoff``
     - 18276fb (whole flow from an empty build folder; sign-off in a second ``make signoff`` on that build)
     - sign-off and ``--release`` of three revisions
     - +0.590 (base), +0.298 (119 MHz), +0.081 (133 MHz)
     - 0
     - +0.033 (base), +0.049 (119 MHz, 133 MHz)
     - 0
     - 0 (all three; 173 nets with new wires in the 133 MHz round, 172 by sign-off); kit's antenna deck 0 markers on the base and grade GDS, stricter form 0
     - 763,376 (base), 763,409 (119 MHz), 763,657 (133 MHz)
     - 2026-12-26-release-1.3.rst
