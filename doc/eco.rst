Timing ECO
==========

Two revisions of the block are made by timing-ECO rounds on a copy of the routed base database. The ECO revision
runs ``clk_core`` at 119 MHz (8.403 ns) and the 133 MHz speed grade at 7.518 ns, where the base revision runs it
at 115 MHz (8.695 ns). Each is a flow variant of its own, ``eco`` with its rounds in ``eco/`` and ``eco133`` with
its rounds in ``eco133/``, whose results are in ``build/flow/work/results/ihp-sg13g2/sarp_slice/VARIANT``. The
rounds of a variant run in order, each on the previous round's database, and the last round's database goes
through the flow's final report and GDS steps (``flow/eco.mk``). The RTL, the netlist function, the floorplan, the
macros, the pins and the clock tree structure stay as the base revision has them. At most 4% of the instances may
be resized, buffered, pin-swapped or moved, and no flop is added.

Constraints
-----------

Both revisions read the base revision's two SDC files with ``PERIOD`` set to their own period. The locked limits
hold the ``clk_core`` setup uncertainty at 0.261 ns or more, which is 3% of the base period rounded up to the
picosecond. At 8.403 ns 3% comes to only 0.253 ns, and at 7.518 ns to 0.226 ns, so the functional SDC keeps
0.261 ns on ``clk_core`` at every period, or the revision's ``sdc`` check fails. The sample and image link budgets
follow the period (3.042 and 3.758 ns at 7.518 ns), and the pass-through and ring budgets stay as they are.

Round procedure
---------------

A round is a plain script that names its input and output databases, sources ``flow/eco_open.tcl``, calls
``::sarp::routed_repair`` of ``flow/repair_procs.tcl`` with its repair commands, and sources
``flow/eco_close.tcl``. The opening loads the previous round's database with the functional SDC at the variant's
period, takes off the flow's extra 0.7 ns of setup uncertainty on the clock gate enables, sets the clock tree's
drivers ``dont_touch`` and removes the fill. The closing places fill again, writes the database and prints the
round's before and after figures.

The repair runs in the round's own session, with both corners loaded and the flow's SDC, whose ``scan_en`` is
free. The figures that judge the round come from sessions of their own (``flow/eco_timing.tcl``). Each session
reads one corner's libraries, the round's extraction scaled to that corner's RC (1.12 and 0.88 times the nominal
capacitance) and one mode's SDC with ``SIGNOFF_MODE`` set, as sign-off reads it. Both modes are timed at the slow
and the fast corner, before and after the repair. Each session prints one line with the worst setup and hold
slack, the TNS of both, the failing endpoints, and the pins over a slew, capacitance or fanout limit. Antenna
diodes are not counted as fanout there, as sign-off does not count them.

In the 119 MHz round of release 1.0 the log printed ``report_check_types`` with the hold groups above the setup
groups and no label, and the slow corner's hold slack (+0.082 ns) was read as its setup slack, against sign-off's
+0.631 ns. The round's own setup figure was +0.639 ns. The log now labels every figure. On the routed base the
round's sessions and sign-off agree within 1 ps in both modes at both corners:

.. list-table:: Round timer and sign-off on the routed base at 7.518 ns (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup, round
     - setup, sign-off
     - hold, round
     - hold, sign-off
   * - func
     - slow
     - -0.208
     - -0.2082
     - +0.082
     - +0.0822
   * - func
     - fast
     - +2.216
     - +2.2158
     - +0.029
     - +0.0293
   * - shift
     - slow
     - +5.152
     - +5.1518
     - +0.082
     - +0.0822
   * - shift
     - fast
     - +8.945
     - +8.9453
     - +0.029
     - +0.0293

Only the nets whose pins changed or moved lose their wires before routing. The detailed router, once started,
rips up and routes again every net in each window of its first passes, and it rewired 103 nets of an unchanged
database in the 119 MHz round of release 1.0. It is therefore not started when no net lost its wires. When it is,
every other signal net keeps a copy of its wire in the net's global wire, which the router does not use. After
routing, each such net gets its own wire back, and the router's checker (``check_drc``) then runs on the whole die,
on a written copy of the database in a process of its own. In the routing session the checker reads the router's
own copy of the wiring, which still holds the router's wires, and there it passed the release 1.1 database of the
133 MHz grade, in which restored wires shorted six changed nets. A net that a marker names takes the router's wire
again, because the router moved it to make room for a changed net, and the check repeats until no marker names a
net that can change. A marker that remains stops the round.
The round's count of nets with new wires compares each signal and clock net's wire, as the database encodes it,
before the repair and after the restore, so that it counts every net whose wire differs from the routed base's,
whatever changed it. Its log names the nets that changed other than those it routed again. Up to commit d3b2012
the count added the nets routed again and those that kept the router's wire: on the grade of that commit's run it
gave 112, where the same comparison of the two final databases gives 115. In the release run of commit 8b14680 the
round's count and sign-off's both give 120. A net routed again can come out as it was (one), and
global route's incremental step can take the wire of a net that the round did not change (four), which the router
then routes anew. The round now names such nets in its log and routes them even when no net of its own changed.
Sign-off's ``frozen`` check counts the nets with new wires as ``nets_rerouted``.

Sign-off
--------

``signoff/sarp_slice_eco.toml`` and ``signoff/sarp_slice_eco133.toml`` include the same locked limits and the
same grid feed points as the base configuration. Their other entries are the base's, except for those in the
table. The locked ``clk_core`` entry binds both.

.. list-table:: ECO sign-off configurations against the base
   :header-rows: 1

   * - entry
     - base revision
     - ECO revision
     - 133 MHz grade
   * - ``files.synth``
     - synthesized netlist (``1_2_yosys.v``)
     - the base revision's final netlist (``6_final.v``)
     - the same
   * - ``files.odb``, ``files.gds``
     - variant ``base``
     - variant ``eco``
     - variant ``eco133``
   * - ``[frozen]``
     - none
     - start at the base's ``6_final.odb``, keeping ports, logic,
       clock_tree, pins, pin_order and outline
     - the same
   * - mode variables
     - none (``PERIOD`` defaults to 8.695)
     - ``PERIOD=8.403``
     - ``PERIOD=7.518``
   * - ``[[inserted]]`` stage
     - ``layout``
     - ``synthesis``, since the base's final netlist holds the scan chains,
       so equivalence compares them too
     - the same
   * - ``power.workload``
     - the ``test=workload`` run at 8.695 ns
     - ``test=workload +period_ns=8.403``
     - ``test=workload +period_ns=7.518``
   * - goals
     - those of the limits
     - also ``period_ns`` at most 8.403 and ``eco_changed_pct`` at most 4
     - also ``period_ns`` at most 7.518 and ``eco_changed_pct`` at most 4

The goal ``eco_changed_pct`` is computed from the frozen check's figures as
100 (``cells_added`` + ``cells_removed`` + ``cells_resized`` +
``cells_moved``) / ``synth_cells``. Because ``files.synth`` is the base's final
netlist, ``synth_cells`` is the base's instance count without the nine SRAMs.
An instance that is both resized and moved counts twice in this sum, and a
swap of like pins changes none of these figures. The count below sees swaps
and counts each instance once, so it is the binding one.

Changed-instance count
----------------------

``scripts/eco_count.tcl`` compares the ECO database with the base database
instance by instance, by name, and prints a table of the changes with their
share of the base's instances. It fails when the share is over the limit.
``make eco-count`` runs it on the ECO and base results.

.. list-table:: Inputs (environment variables)
   :header-rows: 1

   * - variable
     - meaning
   * - ``ECO_BASE_ODB``
     - routed base database
   * - ``ECO_ODB``
     - ECO database
   * - ``ECO_LIMIT_PCT``
     - limit on the changed share, default 4

Each changed instance is counted once, in the first kind of the table that
applies to it.

.. list-table:: Kinds of change
   :header-rows: 1

   * - kind
     - seen as
   * - resized
     - same name, another master
   * - pins swapped
     - same name and master, signal pins on the same set of nets in another
       order
   * - moved
     - same name and master, another location or orientation
   * - buffers added
     - a new name whose master has one signal input and one signal output
       (buffer, inverter or delay cell)
   * - other cells added
     - a new name with any other master
   * - removed
     - a name of the base that the ECO lacks

The base's instance count includes the SRAMs. Fill cells (LEF class CORE
SPACER), antenna diodes (CORE ANTENNACELL) and tap or endcap cells are left
out of both sides and only tallied. They carry no logic, and the flow's
filler and antenna repair place them anew around whatever a round changes,
so counting them would make the share follow the router rather than the ECO.
A cell whose input net now comes from an added buffer is printed as
reconnected but not counted, because the buffer is counted. A reconnection to
another existing net is a change of function, which the equivalence check
finds.

``make eco-count-bad`` tests the count. It builds a copy of the base
database in which 0.9% of the base's instances are changed in each of five
ways (resized, buffered, pins swapped, moved and removed), and fails unless
the count reports ``ECO COUNT FAIL``. The copy's share is 4.5%, and any four
of the kinds together come to 3.6%, so a kind that the count misses lets the
copy pass.

The count and the configuration were tried on the routed base database of
the clock gate margin run (flow of commit d6db4de), which holds 52,296 counted
instances (nine of them SRAMs), 544,927 fill cells and 294 antenna diodes. The
damaged copies were made from that database by script. The goal's column comes
from ``signoff run --only size,frozen,goals`` with that database as the start.

.. list-table:: Trial of the count and of the goal
   :header-rows: 1

   * - ECO database
     - ``eco_count.tcl``
     - ``eco_changed_pct``
   * - the base itself (``make eco-count``)
     - 0 changed, 0.000%, PASS
     - not run, because the frozen check refuses a start that equals the
       layout
   * - 20 cells resized
     - 20 changed, 0.038%, PASS
     - 0.038, pass
   * - 2,200 cells resized
     - 2,200 changed, 4.207%, FAIL
     - 4.208, fail
   * - ``make eco-count-bad`` copy, 471 of each kind
     - 2,355 changed, 4.503%, FAIL
     - 3.603, pass, since the 471 swaps are not seen

Two more runs of the configuration on the unchanged base database
(``--only sdc,slack,goals`` and ``--only equiv,power,sdc,goals``) proved the
final netlist equal to the base's, gave ``period_ns`` = 8.403 and ran the
power workload with ``clk_core`` at 8.403 ns (56.58 mW).

Rounds in release 1.3
---------------------

Release 1.3 mends the RTL, so the base was laid out again and both rounds ran on the new routed base in the release
run of commit 18276fb (runs/2026-12-26-release-1.3.rst). The 4% counts against that base's 50,364 instances.

The 119 MHz round found no setup violation at 8.403 ns (+0.298 ns). Its in-session timer, with the flow's SDC and
``scan_en`` free, found the scan data inputs of two reference store queue flops, the first flops of chains 2 and 3,
0.019 ns short of hold, so the round put a hold buffer behind each chain's input buffer, and the legalizer moved one
cell. 3 of 50,364 instances changed (0.006%) and 5 nets were routed again,
with sign-off's timing of the round at +0.298 ns setup and +0.049 ns hold.

The 133 MHz grade failed 12 endpoints at 7.518 ns, the worst at -0.587 ns into the block exponent's bits, then the
bank 6 gate's enable (-0.49 ns), the bank 7 and bank 0 gates' enables, the bank 6 memory enable and bank addresses.
The resizer's buffer moves failed at every attempt on this database (RSZ-0075) and stopped the round with RSZ-0074
in a first run, so the round sizes and swaps pins only. That left the bank 6 enable at -0.079 ns. Its driver is an
``sg13g2_or2_2``, the largest or2, carrying 0.21 pF across the die, and the round then puts an ``sg13g2_buf_8``
beside the driver of every bank gate enable still under its 0.1 ns margin, here those of banks 6 and 7. The gate
cells are dont_touch as clock drivers in the round and are freed for the insertion alone. With 28 cells sized up, 9
like-pin swaps, the two enable buffers and two hold buffers, 74 of 50,364 instances changed (0.147%), and setup
came to +0.081 ns with hold at +0.049 ns. 173 nets have new wires: the 155 of the 156 nets routed again that came
out changed, 16 neighbours that took the router's wire after the wire check, and 2 nets that global route's
incremental step had left without a wire.

Rounds in release 1.2
---------------------

Release 1.2 changed the base (clock gating, clock buffers, repair margins), and both rounds ran unchanged on the
new routed base in the release run of commit 8b14680 (runs/2026-12-25-release-1.2-clean.rst). The 4% counts against
the new base's own 50,339 instances (without SRAMs, fill, tap and antenna cells), 2,434 fewer than release 1.1's.

The 119 MHz round found no violation at 8.403 ns (setup +0.248 ns, hold +0.049 ns at its timer), changed no
instance and started no router, so its database holds the base's layout.

The 133 MHz grade started 0.43 ns lower than in release 1.1: its timer found 42 endpoints failing at 7.518 ns, the
worst at -0.637 ns into the block exponent's bits, then the crossbar's read addresses, the bank 5 gate's enable
and the read candidate's row shift. The smaller tree buffers moved the gated trees' clock further ahead of the
registers that launch their enables, and the registers' clock arrives 0.74 ns later than before. The round sized
up 35 cells and swapped like pins on 6, which took setup to +0.057 ns with hold at +0.049 ns. The router routed the
106 nets of those cells again, and the 2 nets that global route's incremental step had left without a wire. The
wire check marked 25 nets, and 13 neighbours that the router had moved took its wires. One net routed again came
out as it was, so 120 nets have new wires, which is also sign-off's ``nets_rerouted``. The earlier run of the
release (commit d3b2012) closed -0.634 ns with 33 sized cells and 5 pin swaps, and the same round on the base of
the run before (commit d5edf5e) closed -0.633 ns with 34 cells and 3 hold buffers (runs/2026-12-25-power-run2.rst).

Rounds in release 1.1
---------------------

In the release run of release 1.1 (commit d30179c, runs/2026-12-25-release-1.1.rst) the 119 MHz round found no
setup or hold violation, changed no instance and started no router. Its database holds the base's layout, and its
sign-off passed with ``nets_rerouted`` 0, where release 1.0's round had rewired 103 nets.

The 133 MHz grade's round 1 sized up 12 cells and swapped like pins on 5, which took the slow corner's setup slack
from -0.208 ns to +0.063 ns with hold at +0.029 ns (runs/2026-12-24-eco133-round1.rst). The router routed the 39
nets of those cells again; the wire check then marked 13 nets, and the 6 restored neighbours among them, which the
router had moved to make room, took the router's wires. 45 nets have new wires, as sign-off's ``nets_rerouted``
also gives, and every other net has its own. The grade's sign-off and its ``--release`` run passed. In the first run
of release 1.1 (commit e88152f, runs/2026-12-24-release-1.1.rst) the wire check still ran in the routing session,
passed restored wires that shorted six changed nets, and the grade failed routing, DRC and LVS.
