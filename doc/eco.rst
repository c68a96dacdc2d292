Timing ECO
==========

The ECO revision runs ``clk_core`` at 119 MHz (8.403 ns), where the base
revision runs it at 115 MHz (8.695 ns). It is made by timing-ECO rounds on a
copy of the routed base database, run as the flow variant ``eco``, whose
results are in ``build/flow/work/results/ihp-sg13g2/sarp_slice/eco``. The RTL,
the netlist function, the floorplan, the macros, the pins and the clock tree
structure stay as the base revision has them. At most 4% of the instances may
be resized, buffered, pin-swapped or moved, and no flop is added.

Constraints
-----------

The ECO revision reads the base revision's two SDC files with ``PERIOD`` set
to 8.403. The locked limits hold the ``clk_core`` setup uncertainty at
0.261 ns or more, which is 3% of the base period rounded up to the picosecond.
At 8.403 ns, 3% comes to only 0.253 ns, so the functional SDC must keep 0.261 ns on
``clk_core`` at the ECO period, or the ECO's ``sdc`` check fails.

Sign-off
--------

``signoff/sarp_slice_eco.toml`` includes the same locked limits and the same
grid feed points as the base configuration. Its other entries are the base's,
except for those in the table.

.. list-table:: ECO sign-off configuration against the base
   :header-rows: 1

   * - entry
     - base revision
     - ECO revision
   * - ``files.synth``
     - synthesized netlist (``1_2_yosys.v``)
     - the base revision's final netlist (``6_final.v``)
   * - ``files.odb``, ``files.gds``
     - variant ``base``
     - variant ``eco``
   * - ``[frozen]``
     - none
     - start at the base's ``6_final.odb``, keeping ports, logic,
       clock_tree, pins, pin_order and outline
   * - mode variables
     - none (``PERIOD`` defaults to 8.695)
     - ``PERIOD=8.403``
   * - ``[[inserted]]`` stage
     - ``layout``
     - ``synthesis``, since the base's final netlist holds the scan chains,
       so equivalence compares them too
   * - ``power.workload``
     - the ``test=workload`` run at 8.695 ns
     - ``test=workload +period_ns=8.403``
   * - goals
     - those of the limits
     - also ``period_ns`` at most 8.403 and ``eco_changed_pct`` at most 4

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

Round 1 in the release run
--------------------------

In the release run (commit 737b0fd) the base database met 8.403 ns at
sign-off's corners with setup +0.631 ns and hold +0.029 ns, and no pin was
over a slew, capacitance or fanout limit. Round 1 found no setup or hold
violation and changed no instance (``make eco-count``: 0 of 52,773). The ECO
revision's whole sign-off passed with 30 checks, and its ``--release`` run
with 31. The round's detailed route, run with no net changed, still rewired
103 nets, which the frozen check counts as ``nets_rerouted`` and which moved
hold by less than 5 ps. The record is runs/2026-12-24-eco-round1.rst.
