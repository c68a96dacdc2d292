Whole DRC deck and antenna decks on the released GDS, 2026-12-24
===============================================================

Every sign-off configuration sets ``[decks] extra_rules = false``, so the kit's extra DRC rules had not run on the
block. This record runs them, and the kit's antenna deck in its installed and its stricter form, on the GDS of each
revision. The base GDS is that of the build of commit 737b0fd's flow, which the release run of release 1.1 rebuilt
to an equal layout (``klayout.db.LayoutDiff`` finds no difference). The 133 MHz GDS is that of round 1 of the grade
(runs/2026-12-24-eco133-round1.rst).

Extra DRC rules
---------------

``signoff/sarp_slice_full_deck.toml`` differs from ``signoff/sarp_slice.toml`` only in ``extra_rules = true`` and
``patience = 20``. ``make full-deck FULL_DECK_VARIANT=base`` (and ``eco133``) runs

.. code-block:: text

   signoff run signoff/sarp_slice_full_deck.toml --only drc -j 6 -D variant=base --out build/signoff/full-deck-base

On this die ``signoff`` splits the kit's extra deck into six runs of one core each (the latch-up rules LU.a,
LU.d, LU.d1, LU.c with LU.c1, the metal and via rules, and the rest), and runs them beside the main deck's front
end, back end and well runs, four at a time. Times and results of each run:

.. list-table::
   :header-rows: 1

   * - run
     - time, base
     - time, 133 MHz grade
     - markers, base
     - markers, 133 MHz grade
   * - main deck, front end (tiled)
     - 8 min
     - 6 min
     - 0
     - 0
   * - main deck, back end (tiled)
     - 6 min
     - 5 min
     - 0
     - 0
   * - main deck, wells
     - 9 min
     - 8 min
     - 0
     - 0
   * - extra rules, LU.a
     - 20 min
     - 18 min
     - 0
     - 0
   * - extra rules, LU.d
     - 15 min
     - 14 min
     - 0
     - 0
   * - extra rules, LU.d1
     - 14 min
     - 13 min
     - 0
     - 0
   * - extra rules, metal and via rules (93 rules)
     - 7 min
     - 6 min
     - 0
     - 0
   * - extra rules, the rest (194 rules)
     - 142 min
     - 140 min
     - 0
     - 0
   * - extra rules, LU.c and LU.c1
     - stopped after 4 h 48 min
     - stopped after 3 h 22 min
     - not finished
     - not finished

The base run started at 16:48 and the 133 MHz run at 18:13. The runs that finished report every rule of their deck
and nothing else:

.. code-block:: text

   Rule LBE.f: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 8546.09 seconds      (the rest, base)
   KLayout DRC run for maximum ruleSet completed in 1215.09 seconds      (LU.a, base)

The run of LU.c and LU.c1 had not ended on either GDS when this record was written. About 21:05 the machine ran out
of memory while both deck runs, two sign-off runs of the release run and an ECO round were in flight, and the
kernel ended the two ``signoff`` processes of the deck runs, which had been given the lowest priority. Their KLayout runs of
LU.c and LU.c1 went on without them until they were stopped at 21:37, after 4 hours 48 minutes on the base GDS and
3 hours 22 minutes on the 133 MHz GDS, with no report written. No verdict of ``signoff`` exists for either deck
run. Every other run finished and its report holds no
marker. The base's main deck took 23 minutes, as in sign-off, and the rest of the extra rules 142 minutes on one
core, so the extra rules take at least 2.5 hours on this die, which ``make signoff`` cannot carry. The sign-off
configurations therefore keep ``extra_rules = false`` with that time as their reason, and ``make full-deck`` runs the
whole deck on its own. The unfinished rules stand in ``tb/pending``.

The 133 MHz GDS checked here is that of the development build of round 1, which holds the same layout as the release
1.1 run's (``scripts/gds_equal.py``). That layout has the shorts of runs/2026-12-24-release-1.1.rst, which the main
deck found in sign-off (M2.b) and which the extra rules do not cover, and the fixed round changes some wires again.

One run covers the 119 MHz revision. With the routing fix of release 1.1 its round changes nothing and starts no
router, and its GDS holds the same layout as the base's (``LayoutDiff`` on both files of the release run finds no
difference; the files differ only in their time stamps).

Second runs
-----------

Both deck runs were started again at the beginning of the next session, each with ``make full-deck`` as above, on
the development build: on the base GDS at 22:38 and on the 133 MHz GDS of the fixed round (which holds the same
layout as the GDS of the release run of commit d30179c, ``scripts/gds_equal.py``) at 23:21. The release run of
release 1.1 and its ``--release`` runs went on beside them, with no other deck run, and the kernel ended no process
this time. Times and markers of each KLayout run (the tool's ``completed in`` line; markers are the report's items):

.. list-table::
   :header-rows: 1

   * - run
     - time, base
     - time, 133 MHz grade (fixed round)
     - markers, base
     - markers, 133 MHz grade
   * - main deck, front end (tiled)
     - 6.7 min
     - 7.2 min
     - 0
     - 0
   * - main deck, back end (tiled)
     - 5.8 min
     - 6.2 min
     - 0
     - 0
   * - main deck, wells
     - 7.4 min
     - 8.2 min
     - 0
     - 0
   * - extra rules, LU.a
     - 17.6 min
     - 19.0 min
     - 0
     - 0
   * - extra rules, LU.d
     - 13.5 min
     - 13.7 min
     - 0
     - 0
   * - extra rules, LU.d1
     - 12.3 min
     - 14.0 min
     - 0
     - 0
   * - extra rules, metal and via rules (93 rules)
     - 6.2 min
     - 7.2 min
     - 0
     - 0
   * - extra rules, the rest (194 rules)
     - 140 min
     - 146 min
     - 0
     - 0
   * - extra rules, LU.c and LU.c1
     - 5 h 41 min
     - 5 h 25 min
     - 0
     - 0

On the base GDS the run of LU.c and LU.c1 ended after 5 hours 41 minutes on one core, with no marker, and the
deck run gave ``signoff``'s verdict on it:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 20441.22 seconds
   PASS  drc          3 of 3 items passed, 20727 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL sarp_slice_full_deck (not signed off): 1 passed; not run: lock, design, ... (every check but drc)

So the whole deck, every extra rule included, is clean on the base GDS, and on the 119 MHz GDS, which holds the same
layout. It took 5 hours 45 minutes, longer than ``make signoff`` itself, so the sign-off configurations keep
``extra_rules = false`` with that time as their reason. ``PARTIAL`` is ``signoff``'s verdict on a run of one check.

On the fixed 133 MHz GDS the run of LU.c and LU.c1 ended after 5 hours 25 minutes, also with no marker:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 19519.5 seconds
   PASS  drc          3 of 3 items passed, 19778 s
   SIGNOFF PARTIAL sarp_slice_full_deck (not signed off): 1 passed; not run: lock, design, ... (every check but drc)

The whole deck, every extra rule included, is therefore clean on the GDS of every revision: the base's, the
133 MHz grade's of the signed-off round, and the 119 MHz revision's, which holds the base's layout. Both runs note
that ``signoff`` does not check density: the block's GDS holds no fill shapes (no shape on datatype 22, the kit's
filler datatype, in the base or the 133 MHz GDS), and fill and its density checks are left to the chip.

The deck builds LU.c and LU.c1 from the abutted well and substrate ties: it grows each of their contacts by 0.21 um
steps inside the active area, 29 times up to 6 um, and selects shapes with its ``ext_interacting`` helper, a
compound ``if_any``/``if_none`` operation. A backtrace of each run (``gdb -batch -ex bt``) at 03:55, while both
still ran, showed both inside that kind of operation, in KLayout's flat local processor (``AsIfFlatRegion::cop_to_region``,
``local_processor::run_flat``, ``CompoundRegionLogicalBoolOperationNode``): the base run was copying an intruder
polygon of 74 kB for one shape, and the 133 MHz run was cutting a polygon's edges with a region. Each standard cell
of the kit has its tie Activ as a strip along its bottom and top edge from one side to the other (read from the
kit's cell layouts, e.g. ``sg13g2_inv_1``: Activ from x = 0 to 1.44 um at y = -0.15 to 0.15 and 3.63 to 3.93 um),
so abutted cells join them into polygons as long as a row, and such an operation handles them for every shape that
touches them. That this is where the time goes is an inference from the two backtraces, not a measurement. A
trial of the same split deck in KLayout's deep mode on one core had not ended after 2 hours either and was stopped.

Antenna decks
-------------

``make antenna-decks ANTENNA_GDS=...`` runs the kit's ``antenna.drc`` as installed and a stricter copy, which the
target writes into its build folder with ``sed`` from the installed deck. The stricter copy credits a diode only
where it is wired at or below the layer being counted. Both read the GDS as the flow wrote it, with two threads each.

.. list-table::
   :header-rows: 1

   * - GDS
     - deck
     - time
     - rules
     - markers
   * - base
     - installed
     - 21 min
     - 31
     - 0
   * - base
     - stricter
     - 21 min
     - 31
     - 0
   * - 133 MHz grade
     - installed
     - 21 min
     - 31
     - 0
   * - 133 MHz grade
     - stricter
     - 19 min
     - 31
     - 0
   * - 133 MHz grade, fixed round (release run of d30179c)
     - installed
     - 22 min
     - 31
     - 0
   * - 133 MHz grade, fixed round (release run of d30179c)
     - stricter
     - 20 min
     - 31
     - 0

.. code-block:: text

   kit: 31 rules, 0 markers
   strict: 31 rules, 0 markers
   DECK MARKERS PASS

``scripts/deck_markers.py`` counts the markers of each report and fails when a log does not show the deck's last
rule (Ant.i). ``make antenna-decks-bad`` gave it a copy of the base report with one marker added and a copy of the
log without its last rule, and both failed (``DECK MARKERS FAIL``). Sign-off's own antenna check stays the one that
signs off, and passed on every revision.
