Release run 1.1, three revisions, 2026-12-24
============================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` built commit e88152f from an empty build folder in a clean
checkout, in 2 hours 51 minutes. The base flow, the project's own checks, both ECO variants, the views of all three
revisions and the three ``signoff`` runs followed one another as the Makefile orders them. The base and the 119 MHz
revision give SIGNOFF PASS, and so do their ``--release`` runs on the same build. The 133 MHz grade fails routing,
DRC and LVS, so the target failed (exit 2) and the grade is not signed off.

.. image:: 2026-12-24-release-1.1.png

The picture is the 133 MHz grade's routed database, which draws as the base does.

.. code-block:: text

   SCAN SHIFT PASS                                  (base, 119 MHz and 133 MHz)
   XCHECK PASS
   clock report slow: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most ...)
   clock report fast: PASS (...)                    (all three)
   VIEWS CHECK PASS                                 (all three, 48 of 48 each)
   ECO COUNT PASS: 0.000% of 52773 instances changed, within the 4% limit      (119 MHz)
   ECO COUNT PASS: 0.032% of 52773 instances changed, within the 4% limit      (133 MHz)
   SIGNOFF PASS sarp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL sarp_slice_eco133 (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: rebuilt,
     levels, faults, record
   SIGNOFF PASS sarp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults           (--release)
   SIGNOFF PASS sarp_slice_eco: 31 passed; not applicable: rebuilt, levels, faults               (--release)

The feed point check passed on all three databases (34 straps and 374 feed points on each rail). The base's GDS
holds the same layout as release 1.0's (``scripts/gds_equal.py``), and the 119 MHz revision's GDS the same layout
as the base's.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - base, 8.695 ns
     - 119 MHz, 8.403 ns
     - 133 MHz, 7.518 ns
   * - setup slack (slow corner, maximum RC)
     - +0.777 ns
     - +0.631 ns
     - +0.063 ns
   * - hold slack (worst of every mode and corner)
     - +0.029 ns
     - +0.029 ns
     - +0.029 ns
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
     - 39, 39
   * - antenna, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, 2 markers (M2.b), 6 shorts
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

The 119 MHz round now starts no router when no net lost its wires, so its ``nets_rerouted`` fell from 103 in
release 1.0 to 0, and its hold slack is the base's (+0.0293 ns, against +0.0295 ns in release 1.0). Every other
figure of both released revisions lies within 0.1% of release 1.0's.

The 133 MHz grade's failure
---------------------------

.. code-block:: text

   FAIL  routing      4 of 8 items passed, 1502 s
         fail rules/Metal_Spacing/Metal2: 2 ... _31447_ and _32477_ at 1055.043 484.492 um, _42056_ and _42262_
           at 905.757 587.767 um
         fail rules/Short/Metal2: 12 ... _06109_ and _30504_ at 1092.960 595.140 um ...
         fail rules/Short/Metal3: 1 ... net20124 and net23282 at 1440.480 616.980 um
   FAIL  lvs          9 of 10 items passed, 1658 s
         fail shorts: 6 shorts: _42056_ [_43204_/Y] with _42262_ [_43429_/Y], ...
   FAIL  drc          3 of 4 items passed, 1810 s
         fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1055.20, 484.49), (905.60, 587.77)

Each fault pairs a net that the round routed again with a net that got its own wire back after routing. The round
gave every unchanged net its wire back and then ran the router's checker (``check_drc``) in the same session, which
reported no marker. In that session the checker reads the router's own copy of the wiring, which still held the
router's wires, so it never saw the restored ones. The router had moved those neighbours to make room for the
changed nets, and the restored wires cross the new ones. The timing of the grade passed (setup +0.063 ns, hold
+0.029 ns), as did equivalence, the frozen check and the changed-instance goal.

The fix (commit 1b95872) runs the checker on a written copy of the database in a process of its own. On the
database of this run that checker names all 20 faults. On a development build the fixed round gave:

.. code-block:: text

   route repair: wire check 1: 13 nets marked, 6 of them given the router's wire
   route repair: wire check 2: 0 nets marked, 0 of them given the router's wire
   route repair: 45 nets with new wires: 39 routed again and 6 moved beside them
   PASS  routing, drc, lvs, antenna, frozen, equiv, parasitics, slack, electrical  (only the stale pending rows failed)
   figures: setup_slack_ns=0.063029 hold_slack_ns=0.029286, nets_rerouted 45

The grade's whole sign-off and its ``--release`` run were not run on the fixed round in this record. The release run
of commit d30179c ran both and passed (runs/2026-12-25-release-1.1.rst).

Not run
-------

The grade's ``--release`` run was not started, because its whole run failed. ``make views-check-bad``,
``make antenna-decks-bad`` and ``make gds-equal-bad`` ran by hand on this build or the development build, not within
``make signoff``.
