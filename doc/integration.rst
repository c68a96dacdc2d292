Integration manual
==================

``sarp_slice`` is the range/azimuth compression slice of the SAR processor, placed four times on the chip, once per
receive channel. Every copy is the same hard block in IHP SG13G2 with no strap pins. The register ring addresses a
slice by its position in the chain, and the DRAM return bus of the neighbouring slice passes through each slice from
west to east.

Revisions
---------

The block is delivered in three revisions with the same pins, outline, RTL and netlist function. They differ in the
core clock that they are timed for, and therefore in the port budgets of the core clock's interfaces. All three are
shipped side by side, and a chip takes the revision that matches its receiver front end.

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk_core``
     - front end
     - flow variant
     - sign-off configuration
     - views
   * - base
     - 115 MHz (8.695 ns)
     - current receiver front end
     - ``base``
     - ``signoff/sarp_slice.toml``
     - ``build/flow/views/base``
   * - ECO
     - 119 MHz (8.403 ns)
     - next receiver stepping, which samples at 119 MHz
     - ``eco``
     - ``signoff/sarp_slice_eco.toml``
     - ``build/flow/views/eco``
   * - 133 MHz grade
     - 133 MHz (7.518 ns)
     - a front end that samples at up to 133 MHz
     - ``eco133``
     - ``signoff/sarp_slice_eco133.toml``
     - ``build/flow/views/eco133``

The ECO revision and the 133 MHz grade are each made by timing-ECO rounds on a copy of the routed base database, as
described in the Timing ECO manual. A revision also serves every front end slower than its own core clock, with the
port budgets of its own period. The rounds resize, buffer, swap or move at most 4% of the instances and add no flop. Its sign-off holds the
ports, logic, clock tree, pins, pin order and outline to the routed base database and proves its netlist equivalent
to the base's final netlist, scan chains included. Each revision is timed and signed off at its own core period
only. All three read the same ID register value (0x5341_5250_0000_0001), so the revision cannot be told apart over
the ring. Release 1.3 keeps that value, so it cannot be told apart from releases 1.1 and 1.2 either.

Unless a section says otherwise, the measured figures in this manual come from the release 1.3 run (commit 18276fb,
runs/2026-12-26-release-1.3.rst), which was ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8``. They are
taken from ``make clock-report`` and ``make pins-check`` on each revision, from the views that ``make views-base``,
``make views-eco`` and ``make views-eco133`` wrote, and from the sign-off reports of the three revisions. Where only
one revision is given, it is the base. The run was made in a fresh clone, in which an earlier invocation of the same
target had built the base from an empty build folder through synthesis to GDS. The run rebuilt none of those stages,
and it ran the base's checks, both ECO rounds with their checks and the sign-off of all three revisions.

The 119 MHz round changed 3 of 50,364 instances (0.006% in ``make eco-count``). The routed base database already met
8.403 ns for setup with the flow's margins, and the round's repair found no setup violation. Its hold repair found
two endpoints under its 0.02 ns margin at the fast corner, two scan data inputs fed from ``scan_in[2]`` and
``scan_in[3]``, and placed an ``sg13g2_dlygate4sd3_1`` hold buffer in front of each. One tie cell beside them was
moved by 1.44 um. The round routed 5 nets again and kept the base's wire on every other net. The 133 MHz grade's
round changed 74 instances (Sign-off state).

Outline and pins
----------------

The die is 2,583.36 x 1,723.68 um, long side west to east, with its origin at the lower-left corner. The LEF view is a
CLASS BLOCK macro of that size. It obstructs Metal1 to TopMetal1 over the whole outline, so chip wiring can cross the
block on TopMetal2 only. Inside, signals use Metal1 to Metal5 and the power grid Metal5 and TopMetal1.

North and south pins are Metal2 shapes 0.20 um wide and 0.72 um deep. West and east pins are Metal3 shapes 0.20 um
high, 0.80 um deep for the bus and 0.72 um for the clock and reset. Pins stand at least two tracks apart. The
positions below are pin centres, x from the west edge of the die for the north and south edges, and y from the south
edge for the west and east edges.

.. list-table:: Signal pins (LEF view, identical in every revision and in release 1.1)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - north
     - Metal2
     - ``smp_start``, ``smp_valid``
     - x = 815.04, 816.00
   * - north
     - Metal2
     - ``smp_i[15:0]``, ``smp_q[15:0]``, interleaved
     - x = 848.64 to 878.40
   * - north
     - Metal2
     - ``scan_en``, ``scan_mode``, ``scan_out[7:0]``, ``rst_core_n``
     - x = 1,704.00 to 1,713.60
   * - north
     - Metal2
     - ``scan_in[7:0]``, ``clk_core``
     - x = 1,760.64 to 1,768.32
   * - south
     - Metal2
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``, ``rst_ring_n``,
       ``clk_ring``
     - x = 815.04 to 833.28
   * - south
     - Metal2
     - ``evt_error``, ``evt_pulse_done``
     - x = 851.52, 911.04
   * - south
     - Metal2
     - ``img_valid``, ``img_ready``, ``img_last``, ``img_exponent[5:0]``, ``img_data[63:0]``
     - x = 1,109.76 to 1,532.16
   * - west
     - Metal3
     - ``rst_fabric_n``, ``clk_fabric``
     - y = 1,085.28, 1,086.12
   * - west
     - Metal3
     - ``pt_in[143:0]``
     - y = 1,202.04 + 1.26 i for bit i
   * - east
     - Metal3
     - ``pt_out[143:0]``
     - y = 1,202.04 + 1.26 i for bit i

The LEF view is the reference for every position. Bit i of ``pt_out`` leaves the east edge at exactly the height at
which bit i of ``pt_in`` enters the west edge, three Metal3 tracks above bit i-1, so slices placed side by side with
abutting edges join the bus bit for bit. Every position is fixed by the pin table, so it does not change from one
build to the next, and the ECO rounds keep the pins and their order. The supply pins are described under Power.

The outline and every pin, supply straps included, are those of release 1.1. The flow places each pin from a table
taken from release 1.1's LEF view (Physical design manual, Pins), and ``make pins-check`` compares each revision's LEF
view with that table, pin by pin (name, layer and rectangle), and with its outline. In the release 1.3 run it passed
on the LEF views of all three revisions, for the base with these lines:

.. code-block:: text

   441 pins in build/flow/views/base/sarp_slice.lef, 441 in flow/pins_table.tcl
   PINS CHECK PASS

A chip floorplan made with the views of release 1.1 can therefore be kept as it is, with the same block outline,
pin positions and supply straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - functional
     - shift
     - setup uncertainty
     - pin capacitance (slow)
     - sinks
   * - ``clk_core``
     - north
     - 8.695 ns (base), 8.403 ns (ECO), 7.518 ns (133 MHz grade)
     - 20 ns
     - 0.261 ns in every revision
     - 0.087 pF
     - 4,603 flops, 40 clock gates, 9 SRAMs
   * - ``clk_fabric``
     - west
     - 6.666 ns
     - 20 ns
     - 0.200 ns
     - 0.090 pF
     - 290 flops (the two pass-through stages)
   * - ``clk_ring``
     - south
     - 40 ns
     - 20 ns
     - 1.2 ns
     - 0.092 pF
     - 402 flops and 7 clock gates (ring node, ring side of the bridge)

The three clocks are asynchronous to each other in both modes and need no phase relation on the chip. Hold is timed
with 50 ps of uncertainty on every clock. The setup uncertainty is 3% of the period rounded up to the picosecond.
``clk_core`` keeps the base's 0.261 ns at the ECO period and at the grade's, where 3% would be only 0.253 ns and
0.226 ns. The block's own sign-off times every input, clocks included, with an ``sg13g2_buf_4`` driver, and every
output with a 10 fF load. The timing models leave that driver out (Hand-off views).

The pin capacitance is that of the slow Liberty view, the same in every revision, and the sinks are those counted by
the clock tree report (Insertion delay). Each clock pin drives a single ``sg13g2_buf_16`` (netlist view), and most of
the capacitance is the wire to that buffer. Below it every tree buffer is an ``sg13g2_buf_4`` or ``sg13g2_buf_8``
(Physical design manual, Clock buffers), apart from the tree builder's dummy loads.

Insertion delay
~~~~~~~~~~~~~~~

``make clock-report`` runs the clock tree report of the Physical design manual (Clock tree report) on a routed
database, once at the slow and once at the fast corner, with the flow's own extraction and the functional SDC.
Arrivals are taken midway between the early and the late arrival at each clock pin. They count from the clock port
and include the SDC's ``sg13g2_buf_4`` driver on that port. In the release 1.3 run the report passed at both corners on
all three databases. At the slow corner the 119 MHz revision's report equals the base's line for line, and the
grade's differs from it only by 1 ps in the port registers' mean arrival. At the fast corner the reports of the two
ECO revisions are the same, and they differ from the base's by 1 ps in the mean flop arrival and in the latest clock
gate arrival.

.. list-table:: Clock tree report of the routed databases (ns)
   :header-rows: 1

   * - revision
     - clock
     - corner
     - flops, min / mean / max
     - flop skew
     - clock gates, mean
     - SRAM clock pins, mean
     - SRAM advance
     - port registers, largest distance from the flop mean
   * - every revision
     - ``clk_core``
     - slow
     - 2.502 / 2.997 / 3.533
     - 1.031
     - 2.266
     - 2.205
     - 0.792
     - 0.275
   * - base
     - ``clk_core``
     - fast
     - 1.082 / 1.282 / 1.521
     - 0.439
     - 0.974
     - 0.949
     - 0.334
     - 0.116
   * - ECO, 133 MHz grade
     - ``clk_core``
     - fast
     - 1.082 / 1.283 / 1.521
     - 0.439
     - 0.974
     - 0.949
     - 0.334
     - 0.116
   * - every revision
     - ``clk_fabric``
     - slow
     - 1.599 / 1.687 / 1.772
     - 0.173
     -
     -
     -
     - 0.088
   * - every revision
     - ``clk_fabric``
     - fast
     - 0.691 / 0.731 / 0.768
     - 0.077
     -
     -
     -
     - 0.040
   * - every revision
     - ``clk_ring``
     - slow
     - 1.216 / 1.269 / 1.330
     - 0.115
     - 0.705
     -
     -
     - 0.055
   * - every revision
     - ``clk_ring``
     - fast
     - 0.544 / 0.567 / 0.596
     - 0.052
     - 0.326
     -
     -
     - 0.025

Every clock net has a fanout of 8 at most. The largest clock slew of ``clk_core`` is 0.679 ns at the slow corner and
0.309 ns at the fast one, in every revision at the clock pin of bank 3's clock gate
(``u_engine.bank[3].u_bank_port.u_clock_gate.u_cell/CLK``). On ``clk_fabric`` and ``clk_ring`` it is 0.094 ns and
0.063 ns at the slow corner. The SRAM advance is the mean flop arrival less the mean SRAM clock arrival. The clock
tree step moves each SRAM clock pin up its branch to about 0.5 ns ahead of its capture registers, and the coarse
steps of the branch gave 0.79 ns at the slow corner and 0.33 ns at the fast one. The advance gives the SRAM read
that much more time, and it makes the SRAM clock pins among the earliest sinks of ``clk_core``.

The tree of ``clk_core`` is deeper than release 1.1's, with its mean flop arrival at 2.997 ns against 2.327 ns at the
slow corner and its flop skew at 1.031 ns against 0.299 ns. Its port registers lie up to 0.275 ns from the mean flop
arrival at the slow corner and 0.116 ns at the fast one (release 1.1: 0.121 ns and 0.054 ns), which sign-off measures
at 0.278 ns against its limit of 0.5 ns (Sign-off state). Those of ``clk_fabric`` and ``clk_ring`` lie within 0.088 ns
and 0.055 ns.

The Liberty views carry the insertion delay of each clock pin as its minimum and maximum clock tree path. They are
timed on the views' own extraction at each corner's RC, from an ideal edge at the pin and without the SDC's
driver, so they do not contain the delay of the ``sg13g2_buf_4`` that the clock tree report includes.

.. list-table:: Clock tree paths of the Liberty views, rising edge, every revision (ns)
   :header-rows: 1

   * - clock
     - slow, min / max
     - typical, min / max
     - fast, min / max
   * - ``clk_core``
     - 1.832 / 3.525
     - 1.141 / 2.162
     - 0.747 / 1.398
   * - ``clk_fabric``
     - 1.488 / 1.677
     - 0.924 / 1.039
     - 0.610 / 0.679
   * - ``clk_ring``
     - 1.071 / 1.184
     - 0.690 / 0.760
     - 0.472 / 0.524

The clock tree paths in the Liberty views of the two ECO revisions differ from the base's by at most 0.02 ps. The
chip's clock tree must treat each clock pin as a sink with this insertion delay. The port budgets below count from
the mean flop arrival, so any skew between the chip's registers at the far end of a port and the block's mean flop
arrival comes out of the port's budget. The ECO rounds hold every clock tree cell unchanged.

Port budgets
------------

A budget is the part of the clock period used outside the block, counted from the clock's mean arrival at the
block's registers. An input can arrive as late as its budget after the edge and must not change before the edge. An
output is valid its budget before the next edge and does not change before the edge. Every minimum delay is 0 ns.
Percentages are of the period of the port's clock, and the sample and link budgets are rounded up to the
picosecond.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget
     - base (8.695 ns)
     - ECO (8.403 ns)
     - 133 MHz grade (7.518 ns)
   * - ``smp_valid``, ``smp_start``, ``smp_i``, ``smp_q``
     - in
     - ``clk_core``
     - 40.46%
     - 3.518 ns
     - 3.400 ns
     - 3.042 ns
   * - ``img_ready``
     - in
     - ``clk_core``
     - 49.98%
     - 4.346 ns
     - 4.200 ns
     - 3.758 ns
   * - ``img_valid``, ``img_data``, ``img_last``, ``img_exponent``, ``evt_pulse_done``, ``evt_error``
     - out
     - ``clk_core``
     - 49.98%
     - 4.346 ns
     - 4.200 ns
     - 3.758 ns
   * - ``pt_in``
     - in
     - ``clk_fabric``
     - 3.6 ns
     - 3.6 ns
     - 3.6 ns
     - 3.6 ns
   * - ``pt_out``
     - out
     - ``clk_fabric``
     - 3.0 ns
     - 3.0 ns
     - 3.0 ns
     - 3.0 ns
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - ``clk_ring``
     - 16 ns
     - 16 ns
     - 16 ns
     - 16 ns
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - ``clk_core``
     - 40%
     - 3.478 ns
     - 3.3612 ns
     - 3.0072 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - in, out
     - ``clk_fabric``
     - 40%
     - 2.6664 ns
     - 2.6664 ns
     - 2.6664 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - ``clk_ring``
     - 40%
     - 16 ns
     - 16 ns
     - 16 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - none
     - one core period to the synchronizers
     - 8.695 ns
     - 8.403 ns
     - 7.518 ns
   * - ``rst_fabric_n``
     - in
     - none
     - one fabric period to the synchronizer
     - 6.666 ns
     - 6.666 ns
     - 6.666 ns

At 119 MHz the samples keep 3.4 ns and the image link 4.2 ns, and the base and the 133 MHz grade keep the same
fractions of their own periods. Every budget on ``clk_fabric`` and ``clk_ring`` is the same in every revision. ``rst_ring_n`` has the core
period, because it also reaches a synchronizer on ``clk_core`` that resets the IDLE_LIMIT register. The resets have
no hold check, since every reset input is asynchronous and enters through two-flop synchronizers. ``scan_mode`` and
``scan_en`` must be low in functional operation, and sign-off holds both low in that mode.

In shift mode every port has 8 ns (40% of the 20 ns shift period) outside the block, against the clock of the chain
or interface behind it.

Resets
------

Each clock domain has its own active-low reset, asserted and released through a two-flop synchronizer of its clock.
If the input falls between edges A0 and A1 of the clock, the domain's registers take their reset state just after
edge A2, and if it rises between edges R0 and R1, they leave it at edge R3. The clock must run while the reset is
low. The resets can be applied alone or together in any cycle. A chip-level reset that drives all three must be
low for 160 ns, the longest of the minimum lengths. When the resets are released together, the domains leave reset
in their own clocks in no fixed order. No port accepts a transfer while the logic behind it is in reset. With
``scan_mode`` high the synchronizers are bypassed, the registers follow the reset inputs directly, and the reset
inputs are held high. The full outcomes are given in the Interface specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - low for at least
     - effect of this reset alone
   * - ``rst_core_n``
     - 160 ns (19 ``clk_core`` cycles at 115 MHz, 20 at 119 MHz)
     - Writer, engine, image reader and the core side of the ring bridge are reset. The patch being received and the
       image being read are lost, and ``img_valid``, ``evt_pulse_done`` and ``evt_error`` are low from edge A3. Error
       causes and STATUS counters are cleared and queued reference words are lost, while the reference SRAM and
       IDLE_LIMIT keep their contents. After the release the writer waits for a patch start. The ring keeps
       forwarding, and a reference word held in the bridge is delivered after the release.
   * - ``rst_ring_n``
     - 80 ns
     - The ring node and the ring side of the bridge are reset. SCRATCH and REF_ADDR read 0, a word, clear or
       IDLE_LIMIT value not yet sent to the core is lost, and ``ring_out_valid`` is low from edge A3, which cuts a
       frame in progress, and that frame sets no cause in this slice. After the release the node acts only after one
       edge from R3 on with ``ring_in_valid`` low, and STATUS is valid again within 16 ``clk_ring`` cycles of the
       release, or within 36 of the core's release when the core is in reset too. The core keeps running, and
       IDLE_LIMIT returns to 4,096.
   * - ``rst_fabric_n``
     - 13.333 ns
     - Both pass-through stages are cleared, so ``pt_out`` is 0 from edge A3 until two ``clk_fabric`` cycles after
       the release. Nothing else is affected.

The core reset's length lets the ring side see both handshakes of the bridge fall before the core side restarts,
which takes up to four ``clk_ring`` edges. The ring reset's two ``clk_ring`` cycles cover four ``clk_core`` edges
for the opposite direction, and the fabric reset's two ``clk_fabric`` cycles make sure that its synchronizer
samples the low input at least once.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` two ``clk_fabric`` cycles later. Stage 1 is placed beside the west pins and stage 2 beside
the east pins, each flop at the height of its bit, so the bus crosses the die between the two stages and each edge
sees one register. No other logic of the slice reads or drives the bus, and only ``rst_fabric_n`` affects it. The
ECO does not change the fabric clock or its budgets.

.. list-table:: Pass-through timing at the two edges, Liberty views of the base, from the ``clk_fabric`` pin (ns)
   :header-rows: 1

   * - edge
     - arc, over all 144 bits, rise and fall
     - slow
     - typical
     - fast
   * - west, ``pt_in``
     - setup
     - -0.590 to -0.231
     - -0.368 to -0.158
     - -0.229 to -0.119
   * - west, ``pt_in``
     - hold
     - 0.327 to 0.666
     - 0.218 to 0.411
     - 0.149 to 0.260
   * - east, ``pt_out``
     - clock to output at 10 fF
     - 2.154 to 2.614
     - 1.340 to 1.611
     - 0.881 to 1.049

The ECO revision's and the grade's views give the same figures. Between two abutted slices, the east pins of one
meet the west pins of the next with no wire between them. Taking the worst bit against the worst bit, setup has
6.666 - 0.200 - 2.614 + 0.231 = 4.083 ns to spare at the slow corner, and hold 0.881 - 0.260 - 0.050 = 0.571 ns at
the fast corner. Both margins are before the skew between the two slices' ``clk_fabric`` pins and before any OCV
derate, which the models do not carry. The setup and hold figures hold for an ideal edge at ``pt_in``, because the
models carry no input driver. A chip that places other logic
between the slices is held to the budgets of 3.6 ns in and 3.0 ns out.

Register ring
-------------

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*`` exactly one ``clk_ring`` cycle later. Slices are chained
output to input, with the first slice's input driven by the ring master and the last slice's output returned to it.
A frame for the slice at position n (the first slice is 0) carries hop count n. The master must wait for the
pending flag of STATUS to clear before each REF_DATA write and should download references between patches. Pending
clears within 1,000 ``clk_ring`` cycles at 115 MHz. Frames, registers and the crossing bounds are given in the
Interface specification (Register ring).

Power
-----

The block's supply pins are its TopMetal1 straps, which run upright over the whole core from y = 11.12 um to
y = 1,712.56 um. Thirteen ``VSS`` straps, those centred from x = 855.28 um to x = 1,762.48 um, start lower at
y = 10.71 um, and the outer two of them end at y = 1,712.97 um. ``VDDARRAY!`` of the SRAMs is joined to ``VDD``
inside the block, so there is one supply.

.. list-table:: Supply pins (LEF view, identical in every revision and in release 1.1)
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - centres (um)
   * - ``VDD``
     - TopMetal1
     - 34
     - 2.2 um
     - x = 30.28 + 75.6 k, k = 0 to 33
   * - ``VSS``
     - TopMetal1
     - 34
     - 2.2 um
     - x = 23.68 + 75.6 k, k = 0 to 33

The block assumes a chip grid of west-east TopMetal2 straps in ``VDD`` and ``VSS`` pairs every 151.2 um (40 rows),
with ``VDD`` 37.8 um and ``VSS`` 113.4 um above the core's lower edge. In die coordinates these are ``VDD`` at
y = 49.14 + 151.2 k um and ``VSS`` at y = 124.74 + 151.2 k um, k = 0 to 10, eleven straps of each net over the block.
The chip must place a via at every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net. That gives
374 feed points on each net in every revision, which ``scripts/power_sources.tcl`` writes from the routed database
into ``signoff/power_sources.toml``. ``make power-sources-check`` fails when the committed list no longer matches the
layout, and ``make signoff`` runs it on every revision. A chip grid with another pitch or fewer vias feeds the block
at other points, and the block must then be analysed again with those points.

Sign-off's static IR-drop analysis feeds each rail at these points only, at the typical corner and at the power of the
testbench's sustained workload. The specification's limit of 3% per rail covers the whole path from the chip's supply
to the cells, and the drops of the chip grid and of the block add. The block takes at most 0.131% of it on ``VDD``
and 0.143% on ``VSS`` (the largest figures of the three revisions, both in the 133 MHz grade), so the chip grid and
package may drop up to 2.869% on ``VDD`` and 2.857% on ``VSS`` at the feed points under the same activity. The
block's own sign-off holds its part to the whole 3%.

.. list-table:: Static IR drop at the workload's power
   :header-rows: 1

   * - revision
     - ``clk_core`` in the workload
     - ``VDD``
     - ``VSS``
   * - base
     - 8.695 ns
     - 0.118% (1.41 mV)
     - 0.125% (1.49 mV)
   * - ECO
     - 8.403 ns
     - 0.118% (1.41 mV)
     - 0.129% (1.54 mV)
   * - 133 MHz grade
     - 7.518 ns
     - 0.131% (1.57 mV)
     - 0.143% (1.71 mV)

The power is sign-off's, at the typical corner with the activity of the testbench's ``test=workload`` run, which runs
``clk_core`` at the revision's own period. Release 1.3 has 47 clock gates (40 on ``clk_core`` and 7 on ``clk_ring``)
where release 1.1 had 16, and builds its clock trees from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` below each clock pin's
``sg13g2_buf_16``, where release 1.1 used ``sg13g2_buf_16`` throughout. In every revision the
total is 31% to 32% and the clock network 59% below release 1.1's.

.. list-table:: Power at the workload, typical corner
   :header-rows: 1

   * - revision
     - power, release 1.3
     - clock network, release 1.3
     - power, release 1.1
     - clock network, release 1.1
   * - base
     - 38.46 mW
     - 8.51 mW
     - 55.95 mW
     - 20.93 mW
   * - ECO
     - 39.24 mW
     - 8.75 mW
     - 57.20 mW
     - 21.53 mW
   * - 133 MHz grade
     - 41.94 mW
     - 9.59 mW
     - 61.53 mW
     - 23.59 mW

Scan
----

Every flop is a scan flop, and the flops are stitched into eight chains split by clock. Chain i runs from
``scan_in[i]`` through the ``SCD`` and ``Q`` pins of its flops to ``scan_out[i]``, which is driven from the last
flop's ``Q`` through a port buffer. No chain ends on the first stage of a synchronizer. The flow writes the order of
every chain to ``scan_chains.txt`` in its reports and prints each chain's length as FLW-0914 during placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 4
     - ``clk_core``
     - 768 each
   * - 5
     - ``clk_core``
     - 763
   * - 6
     - ``clk_fabric``
     - 290
   * - 7
     - ``clk_ring``
     - 402

The chains hold 5,295 flops. The ECO keeps the netlist function, scan chains included, so the lengths are the same in
every revision. In the release 1.3 run the shift simulation passed on all three databases.

To shift, hold every reset input high, ``scan_mode`` high and ``scan_en`` high, and run each clock at 20 ns.
``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` selects ``SCD`` on every flop and opens every clock
gate through its test enable. The clocks stay asynchronous in shift mode, so each domain's chains are shifted by
their own clock, and every scan port has the shift budget given under Port budgets. With a chain of L flops, the
bit applied at edge n is seen on ``scan_out[i]`` after edge n + L - 1, so the longest chain is loaded in 768 cycles
(15.36 us).

The constraints have two modes, functional and shift, and no capture mode. Both hold ``scan_en`` constant at
sign-off. Only the flow times its changes, with 12 ns of the 20 ns shift period from the port to the flops.

``make scan-shift`` simulates this shift through all eight chains of a database, with each chain's own
pseudo-random pattern 300 bits longer than the longest chain and the three clocks offset by 3.1 ns and 6.7 ns
(``tb/scan_shift_tb.sv``). Its method and its bad inputs are described in the Verification manual (Scan shift
simulation).

Hand-off views
--------------

``make views`` writes the views of all three revisions from their final databases, and ``make views-base``,
``make views-eco`` and ``make views-eco133`` write one revision each. The targets build no database, so ``make final``
(and ``make eco`` or ``make eco133`` for an ECO revision) must have run first. Every view is written with the
revision's core period (``PERIOD``).

.. list-table:: Views of each revision, in ``build/flow/views/base``, ``eco`` and ``eco133``
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``sarp_slice.gds``
     - layout
     - copy of the final GDS
   * - ``sarp_slice.lef``
     - abstract, pins and obstructions
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow-corner session
   * - ``sarp_slice.v``
     - flat netlist with the scan chains, without fill, antenna diodes and taps
     - copy of the final netlist
   * - ``sarp_slice_slow.lib``, ``sarp_slice_typ.lib``, ``sarp_slice_fast.lib``
     - timing model of the functional mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C (SRAM views at
       -55 C)
     - ``write_timing_model`` in a session with only that corner's libraries loaded, its SPEF and the functional
       constraints as sign-off reads them, with ``set_driving_cell`` passed over
   * - ``sarp_slice_slow.spef``, ``sarp_slice_typ.spef``, ``sarp_slice_fast.spef``
     - parasitics
     - one OpenRCX extraction with the kit's rules, its capacitance unit scaled to 1.12, 1.0 and 0.88 pF
   * - ``sarp_slice_func.sdc``, ``sarp_slice_shift.sdc``
     - constraints of each mode, with every period and budget as a number
     - OpenSTA's ``write_sdc`` after reading the project's SDC as sign-off reads it

Each corner's model is written in its own session because the fast model took the slow corner's clock to output
when several corners were loaded.

The models carry no input driver. The sign-off SDC drives every input from an ``sg13g2_buf_4``, and
``write_timing_model`` counted that buffer into every arc from a clock port, so the flow reads the SDC for the models
with ``set_driving_cell`` passed over. On the chip, the chip's own drivers and clock tree drive the ports, and the
chip's analysis times the wiring up to each pin. Each port of the model is timed from an ideal edge, so setup, hold
and the clock tree paths are single values that do not change with the slew at the pin. The clock-to-output tables are
indexed by the output load only.

The written SDC counts each port budget from the clock pin of the register nearest
the mean arrival, which it names, and needs neither the environment nor the sign-off helper that the project's SDC
sources.

``scripts/check_views.tcl`` then reads every view back and compares it with the final database. The target fails
unless the check prints ``VIEWS CHECK PASS``.

.. list-table:: Read-back check
   :header-rows: 1

   * - view
     - checked against
     - tolerance
   * - all eleven files
     - present and not empty
     -
   * - LEF macro
     - CLASS BLOCK with the database's die size
     - 0.005 um
   * - LEF pins
     - every database pin with its direction, use and layers, and each shape with a counterpart on the same layer, in
       both directions, and no pin in the LEF only
     - 1 um between shape centres
   * - GDS
     - read by KLayout, one top cell ``sarp_slice`` whose extent is the die
     - 0.005 um per edge
   * - netlist
     - one module, the database's instance count for every master, and its signal ports
     - exact
   * - SDC
     - no unresolved Tcl left in either file, three shift clocks at one period with ``scan_en`` and ``scan_mode`` at 1,
       and three propagated functional clocks with the revision's ``clk_core`` period
     - 0.0001 ns on the period
   * - SPEF
     - each corner's capacitance unit, the same body in all three, and at the slow corner every driver that has loads
       fully annotated
     - exact
   * - Liberty pins
     - library and cell names, the database's pins, and the same arcs at every corner as in the slow model
     - exact
   * - Liberty arcs
     - setup and hold at ``smp_i[0]``, ``pt_in[0]`` and ``ring_in_data[0]``, clock to output at ``img_data[0]``,
       ``pt_out[0]`` and ``ring_out_data[0]``, rise and fall, against the database timed at the slow corner from the
       slow SPEF without derate, uncertainty, input driver or output load
     - 2 ps
   * - Liberty corners
     - clock to output at those three outputs rises from fast to typical to slow
     - strict order
   * - Liberty read
     - each model read by OpenSTA
     -

In the release 1.3 run all 48 items pass on the views of each revision (``48 passed, 0 failed`` in all three check
logs). In each, the largest arc difference is 0.10 ps (clock to ``ring_out_data[0]``, rising), and 384 drivers without
loads are left unannotated. The LEF views of the two ECO revisions are byte for byte the base's, while their netlists
and Liberty views are not. In both, the hold buffers behind ``scan_in[2]`` and ``scan_in[3]`` move the setup and
hold arcs of those two inputs by up to 0.957 ns at the slow corner, the other scan inputs move by up to 0.107 ns and
the scan outputs by up to 11 ps. Every other arc of the 119 MHz revision lies within 0.05 ps of the base's, and every
other arc of the grade within 4.9 ps (clock to ``img_data[25]``, rising, at the slow corner).

``make views-check-bad`` runs the check on a LEF without ``img_data[0]`` and on a slow model whose setup arc at
``smp_i[0]`` is 10 ps off. It requires both to fail, with ``FAIL lef pin img_data[0]: not in the LEF`` and
``FAIL liberty arc setup smp_i[0] rise``. The target is not part of ``make signoff`` and was not run on the views of
release 1.3. Run by hand on the base views of release 1.0, both
copies failed as required (the moved arc read a difference of +9.99 ps).

Sign-off state
--------------

All three revisions pass sign-off in the release 1.3 run (commit 18276fb, runs/2026-12-26-release-1.3.rst).
Their views, written by ``make views-base``, ``make views-eco`` and ``make views-eco133`` in the same run, are the
ones for hand-off. The ``--release`` runs of ``signoff`` are not part of ``make signoff`` and are not reported here.

.. code-block:: text

   SIGNOFF PASS sarp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco133: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the release 1.3 run
   :header-rows: 1

   * - figure
     - base
     - 119 MHz
     - 133 MHz grade
   * - ``clk_core`` period
     - 8.695 ns
     - 8.403 ns
     - 7.518 ns
   * - setup slack, worst of both modes and three corners
     - +0.590 ns
     - +0.298 ns
     - +0.081 ns
   * - hold slack, worst of both modes and three corners
     - +0.033 ns
     - +0.049 ns
     - +0.049 ns
   * - ``clk_core`` mean arrival at the registers, slow corner (``clock_latency_ns``)
     - 3.116 ns
     - 3.116 ns
     - 3.116 ns
   * - clock skew (``clock_skew_ns``)
     - 1.103 ns
     - 1.103 ns
     - 1.103 ns
   * - ``clk_core`` port registers, largest distance from the mean arrival, slow corner (limit)
     - 0.278 ns functional (0.5 ns), 0.585 ns shift (0.6 ns)
     - 0.278 ns, 0.585 ns
     - 0.278 ns, 0.585 ns
   * - largest slew at a flop's clock pin, typical corner (limit)
     - 125.2 ps (150 ps)
     - 125.2 ps
     - 125.2 ps
   * - static IR drop, worse rail
     - 0.125% (``VSS``)
     - 0.129% (``VSS``)
     - 0.143% (``VSS``)
   * - changed instances (``make eco-count``)
     -
     - 3, 0.006% (limit 4%), 0.006% by sign-off's formula
     - 74, 0.147% (limit 4%), 0.143% by sign-off's formula
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
   * - nets with new wires (``nets_rerouted``)
     -
     - 5 (5 at the round)
     - 172 (173 at the round)

.. list-table:: Worst slack by mode and corner, setup / hold (ns)
   :header-rows: 1

   * - mode, corner
     - base
     - 119 MHz
     - 133 MHz grade
   * - functional, slow
     - +0.590 / +0.067
     - +0.298 / +0.067
     - +0.081 / +0.067
   * - functional, typical
     - +1.877 / +0.053
     - +1.877 / +0.053
     - +1.440 / +0.054
   * - functional, fast
     - +2.234 / +0.033
     - +2.234 / +0.049
     - +2.204 / +0.049
   * - shift, slow
     - +5.030 / +0.067
     - +5.031 / +0.067
     - +5.031 / +0.067
   * - shift, typical
     - +7.594 / +0.053
     - +7.594 / +0.053
     - +7.594 / +0.053
   * - shift, fast
     - +8.982 / +0.033
     - +8.982 / +0.049
     - +8.982 / +0.049

What the grade's round changed against the base: 28 cells sized up, like pins swapped on 9 cells, 2 enable buffers
and 2 hold buffers added and 33 other cells moved, 74 of 50,364 instances (0.147%). At 7.518 ns the routed base
failed 12 endpoints at the round's timer, the worst at -0.587 ns. They are headed by the block exponent's
``block_bits`` and the enables of the bank 6, bank 7 and bank 0 clock gates, followed by bank 6's SRAM enable, bank
addresses and two of the crossbar's write addresses. The sized cells are 23 gates and inverters (7 of them
``sg13g2_nor2_1`` to ``sg13g2_nor2_2`` and 7 ``sg13g2_a21oi_1`` to ``sg13g2_a21oi_2``), four placement buffers and
one flop, ``u_engine.multiplier[1].u_twiddle_mult.product_q[18]`` (``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``).
Thirteen of them lie in one row at y = 1,104 to 1,108 um between x = 1,597 and 1,891 um, and ten in the logic column
between x = 1,000 and 1,100 um and y = 470 and 670 um. After sizing and pin swaps the enables of the bank 6 and bank 7
clock gates stood at -0.079 ns and +0.034 ns against the round's 0.1 ns margin, so the round placed an
``sg13g2_buf_8`` beside the ``sg13g2_or2_2`` that drives each of them. The hold repair then put an
``sg13g2_dlygate4sd3_1`` behind ``scan_in[2]`` and ``scan_in[3]``, as in the 119 MHz round. The legalizer shifted the
33 moved cells, the two enable drivers among them, and 7 of the sized cells by at most 4.32 um, and no clock tree cell
or pin changed. The round routed the 156 nets of the changed cells again, and 155 of them got new wires. With 16 held
nets beside them, which kept the router's wire after the round's wire check, and 2 nets that had lost their wire in
global route, the round gave 173 nets new wires. It kept the base's wire on every other net. Sign-off counts 172 nets with new
wires, and the net between the two counts was not traced. Global route's antenna repair added 5 diodes, which the count leaves out as it does
every antenna cell. The grade's timing models, written by ``make views-eco133``, give the budgets of the Port budgets
section at 7.518 ns.

Checks left out
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - left out
     - reason
   * - DRC
     - the kit's extra rules in every sign-off run (``[decks] extra_rules = false``), while the main rules (front
       end, back end, wells) run and are clean. ``make full-deck`` ran the whole deck on release 1.1's base GDS and
       its signed-off 133 MHz GDS, and every rule finished with 0 markers on both, in 5 hours 45 and 5 hours 30
       minutes (LU.c and LU.c1 alone 5 hours 41 and 5 hours 25 minutes on one core). It has not been run on the
       GDS of release 1.3.
     - the extra rules take longer than ``make signoff`` on this 4.4 mm\ :sup:`2` die
       (runs/2026-12-24-full-deck.rst), and the release bars leave them out above 10,000 cells
   * - density
     - ``signoff`` checks no density, and the block's GDS holds no fill shapes
     - fill and its density checks are left to the chip, whose fill covers the block
   * - antenna decks
     - the kit's ``antenna.drc`` as installed and in its stricter form (``make antenna-decks``) in every sign-off
       run. On release 1.1's base GDS and its signed-off 133 MHz GDS both forms reported 0 markers, and on release
       1.3's base GDS and 133 MHz GDS both forms report 0 markers as well. The decks have not been run on the
       119 MHz GDS of release 1.3.
     - sign-off's own antenna check is the one that signs off, and ``make signoff`` does not run the decks
   * - four-state reset simulation
     - runs on the RTL only, not on any netlist, so it is the same check for every revision
     - the ECO changes no RTL, and the equivalence checks carry the RTL's function to each netlist
   * - four-state reset simulation
     - the engine's concurrent assertions, internal registers other than the SRAM enables, inputs other than idle,
       and a ring or fabric reset that is never asserted
     - Icarus has no concurrent assertions, and with idle inputs ``ring_out_valid`` and ``pt_out`` follow their
       inputs within two cycles. Behaviour beyond idle is left to the testbench's reset runs.
   * - Liberty read-back
     - arcs compared with the database at the slow corner only and on six ports, one input and one output of each of
       the three timed interfaces. The typical and fast models are checked only for their set of arcs and the order
       of clock to output.
     - the check runs one session, at the slow corner, since a session holds one corner's libraries
   * - timing models
     - functional mode only, without OCV derates, clock uncertainty, input driver or output load, and with setup,
       hold and clock tree paths taken at an ideal edge on each input
     - the models are written from the functional constraints, and OpenSTA's model writer carries no derate or
       uncertainty. The SDC's driving cell would be counted into every arc from a clock port, and the outputs are
       unloaded so that each table starts at the bare port. The chip's analysis applies its own, and shift mode is
       timed from the netlist, SPEF and shift SDC views.
   * - SPEF views
     - one extraction for all three corners, with only the capacitance scaled
     - sign-off, too, reads the slow corner at 1.12 and the fast corner at 0.88 times the nominal capacitance, with
       each cut's resistance from the technology LEF
   * - netlist and GDS views
     - the netlist's connections and the GDS shapes are not compared by the read-back check
     - sign-off's DRC and LVS hold the GDS to the database, and sign-off runs the testbench on the final netlist and
       proves it equivalent
   * - scan shift simulation
     - shift timing and hold, the order of flops within a chain, and capture
     - the simulation has no delays, so shift timing is left to the shift-mode timing analysis, two exchanged flops
       shift the same, and no capture mode is constrained
   * - clock tree report
     - typical corner, and sign-off's scaled RC
     - it runs at the slow and fast corners on the flow's own extraction. Sign-off's clock check covers the clock pin
       slew at the typical corner and the port registers at every corner.
   * - clock slew at clock gates and SRAMs
     - sign-off's clock slew limit of 150 ps at the typical corner, which it applies to the 5,295 flop clock pins
       only
     - the library's slew limits still apply to those pins in sign-off's electrical check, which passes, and the
       clock tree report gives their largest slew (Insertion delay)
   * - ``scan_en`` timing
     - its changes, which neither mode times at sign-off
     - the functional mode holds it low and the shift mode high, and the flow times its changes with 12 ns from the
       port to the flops, so that shift paths get their hold repair
   * - crossings in shift mode
     - the reset inputs are listed as scheme ``other`` and taken on their reason
     - ``scan_mode`` bypasses the reset synchronizers, and the tester holds the resets inactive
   * - port timing
     - hold on the reset inputs and across the ring and core crossing
     - the reset inputs are asynchronous and enter through two-flop synchronizers, and the crossing is a handshake
       with a held data register, bounded to one core period
   * - testbench
     - two twiddle multipliers
     - the delivered block has three, the testbench overrides no parameter, and the two-multiplier schedule is
       covered by the bank-schedule check only
   * - mutation check
     - one mutant of the draw over all modules and two of the draw in control logic proved equivalent, one set
       aside (the clock gate latch of bank 4 stuck open), and control mutants 92 and 98 surviving (18 of 20
       caught)
     - the set-aside mutant changes only the pins of an idle SRAM. Mutant 92 is not observable at the ports, and
       mutant 98 is argued to change no output, which the locked testbench cannot show (Verification, Surviving
       mutants)
   * - bank access protocol models
     - resets, arithmetic, real addresses and throughput bounds
     - the models check ownership, data, order and deadlock at their smallest size, the full-size schedule is the
       bank-schedule check's, and the resets are the testbench's (Bank access model, What is left out)
