Release run 1.1, three revisions signed off, 2026-12-25
=======================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` built commit d30179c from an empty build folder in a clean
checkout (``git clone`` of the repository, ``build`` linked to an empty folder), from 22:37 to 01:22, in 2 hours
45 minutes, and exited 0. The base flow, the project's own checks, both ECO variants, the views of all three
revisions and the three ``signoff`` runs followed one another as the Makefile orders them. All three revisions give
SIGNOFF PASS, and so do their ``--release`` runs on the same build. This is the run from which release 1.1 takes its
figures; it replaces the first run of release 1.1 (commit e88152f, runs/2026-12-24-release-1.1.rst), in which the
133 MHz grade failed routing, DRC and LVS.

.. image:: 2026-12-25-release-1.1.png

The picture is the 133 MHz grade's routed database (``scripts/layout_picture.py`` on its ``6_final.def``), which
draws as the base does: its round changed 17 instances and 45 nets in the logic column.

.. code-block:: text

   SCAN SHIFT PASS                                  (base, 119 MHz and 133 MHz)
   XCHECK PASS
   clock report slow: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most on
     every clock net)
   clock report fast: PASS (...)                    (all three)
   VIEWS CHECK PASS                                 (all three, 48 of 48 each)
   ECO COUNT PASS: 0.000% of 52773 instances changed, within the 4% limit      (119 MHz)
   ECO COUNT PASS: 0.032% of 52773 instances changed, within the 4% limit      (133 MHz)
   SIGNOFF PASS sarp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco133: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/X.toml -j 4 -D work=build/flow/work --out build/signoff/release-X --release`` on the same
build, base and 119 MHz side by side, then the grade:

.. code-block:: text

   SIGNOFF PASS sarp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sarp_slice_eco133: 31 passed; not applicable: rebuilt, levels, faults

Each ``--release`` run compared its figures with the rows that the ``--record`` runs wrote to ``runs/signoff.csv``
(``record``: 27 of 27 items for the base, 28 of 28 for each ECO revision). The base's and the 119 MHz revision's runs took
35 minutes side by side, and the grade's 30 after them.

The feed point check passed on all three databases. ``scripts/gds_equal.py`` finds that the base GDS of this run
holds the same layout as that of the development build (and so as release 1.0's), and that the 133 MHz GDS holds
the same layout as the development build's GDS of the fixed round, on which the whole DRC deck ran. The antenna
decks ran on this run's 133 MHz GDS (runs/2026-12-24-full-deck.rst).

The 133 MHz round
-----------------

The round's own lines in this run, equal to those of the development build:

.. code-block:: text

   route repair: eco_round1_before, func mode, slow corner: setup -0.208 hold 0.082 setup_tns -1.508 hold_tns 0.000
     setup_failing 12 hold_failing 0 slew 0 capacitance 0 fanout 0
   route repair: eco_round1_before, func mode, fast corner: setup 2.216 hold 0.029 ...
   route repair: 0 cells added, 12 resized, 0 moved, 0 removed; 39 nets to route again
   route repair: 53061 wires held
   route repair: wire check 1: 13 nets marked, 6 of them given the router's wire
   route repair: wire check 2: 0 nets marked, 0 of them given the router's wire
   route repair: 53061 held nets given their own wires back, 6 of them then the router's
   route repair: 45 nets with new wires: 39 routed again and 6 moved beside them
   route repair: eco_round1_after, func mode, slow corner: setup 0.063 hold 0.082 setup_tns 0.000 hold_tns 0.000
     setup_failing 0 hold_failing 0 slew 0 capacitance 0 fanout 0
   route repair: eco_round1_after, func mode, fast corner: setup 2.216 hold 0.029 ...
   route repair: eco_round1_after, shift mode, slow corner: setup 5.152 hold 0.082 ...
   route repair: eco_round1_after, shift mode, fast corner: setup 8.945 hold 0.029 ...

Sign-off's ``frozen`` check gives ``nets_rerouted`` 45, the round's own count, with 12 cells resized, 10 of them also
moved by legalisation (counted apart), and none added or removed (``eco_changed_pct`` 0.042, within 4%).
Routing, DRC and LVS are clean, with 0 router violations.

The 119 MHz round found no violation, changed no instance and started no router (``nets_rerouted`` 0), so its
database holds the base's layout.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - base, 8.695 ns
     - 119 MHz, 8.403 ns
     - 133 MHz, 7.518 ns
   * - setup slack, functional mode, slow / typical / fast corner
     - +0.777 / +1.909 / +2.248 ns
     - +0.631 / +1.909 / +2.248 ns
     - +0.063 / +1.491 / +2.216 ns
   * - setup slack, shift mode, slow corner
     - +5.152 ns
     - +5.152 ns
     - +5.152 ns
   * - hold slack, both modes, slow / typical / fast corner
     - +0.082 / +0.060 / +0.029 ns
     - +0.082 / +0.060 / +0.029 ns
     - +0.082 / +0.060 / +0.029 ns
   * - pins over a slew, capacitance or fanout limit
     - 0
     - 0
     - 0
   * - cells resized, added, moved; ``eco_changed_pct``
     -
     - 0, 0, 0; 0
     - 12, 0, 10; 0.042
   * - ``nets_rerouted`` (frozen check), nets with new wires (round)
     -
     - 0, 0
     - 45, 45
   * - antenna, DRC, LVS, router violations
     - 0, clean, clean, 0
     - 0, clean, clean, 0
     - 0, clean, clean, 0
   * - static IR drop (worst rail)
     - 0.156%
     - 0.162%
     - 0.181%
   * - power at the workload (typical corner)
     - 55.95 mW
     - 57.20 mW
     - 61.53 mW
   * - standard-cell area
     - 826,652 um\ :sup:`2`
     - 826,652 um\ :sup:`2`
     - 826,708 um\ :sup:`2`
   * - wire length
     - 4,327,275 um
     - 4,327,275 um
     - 4,327,362 um
   * - ``clk_core`` skew, latency (slow corner)
     - 0.295, 2.377 ns
     - 0.295, 2.377 ns
     - 0.295, 2.377 ns

The base's and the 119 MHz revision's figures equal those of the first release 1.1 run (commit e88152f). The
grade's equal the development build's of the fixed round (setup +0.063029 ns, hold +0.029286 ns); against the first
release 1.1 run its setup slack is 25 fs lower, its power and wire length differ in the fifth digit, and
``runs/signoff.csv`` holds this run's figures.

Not run
-------

``make views-check-bad``, ``make antenna-decks-bad``, ``make eco-count-bad`` and ``make gds-equal-bad`` were not
run on this build; each ran by hand on an earlier build and failed its bad input as required. The whole DRC deck's
extra rules are not part of this run (runs/2026-12-24-full-deck.rst).
