Physical design
===============

``sarp_slice`` is one flat block in IHP SG13G2. Its nine
``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs stand in two columns of four patch
banks at the west and east edges, with the reference SRAM at the centre of the
north edge and the logic in the centre column between them. The flow is
OpenROAD-flow-scripts with the block's own hook scripts in ``flow/``, and it
finds every macro, port and flop by query.

Outline
-------

The die is a 1.5:1 rectangle, long side west to east, sized so that the cells
of the scan netlist and the nine SRAMs fill 46% of the core. The scan netlist
is the synthesized netlist after the ABC buffers are removed and every flop is
replaced by its scan twin, before placement adds repair buffers.

.. list-table:: Outline derivation (three twiddle multipliers)
   :header-rows: 1

   * - quantity
     - value
   * - SRAM, each
     - 784.48 x 191.34 um (150,102 um\ :sup:`2`)
   * - nine SRAMs
     - 1,350,922 um\ :sup:`2`
   * - scan netlist cells (RTL freeze, commit 2a32a5f)
     - 40,734 cells, 652,368 um\ :sup:`2`
   * - core area at 46%
     - 4,354,978 um\ :sup:`2`
   * - core
     - 2,563.20 x 1,701.00 um (5,340 sites, 450 rows), 4,360,003 um\ :sup:`2`
   * - core margin
     - 10.08 um west and east (21 sites), 11.34 um north and south (3 rows)
   * - die
     - 2,583.36 x 1,723.68 um, 1.4987:1
   * - utilization of the scan netlist
     - 45.9%

The margins are whole numbers of sites and rows and multiples of the 0.42 um
and 0.48 um track pitches, so that the cells' pins fall on the routing tracks.
The core height is a whole number of rows. The outline is recomputed from the
scan netlist whenever the RTL changes its area by more than one point of
utilization, which the placement check reports.

Floorplan
---------

.. list-table:: Regions
   :header-rows: 1

   * - region
     - contents
   * - west column, flush with the west core edge
     - banks 0 to 3, from north to south
   * - east column, flush with the east core edge
     - banks 4 to 7, mirrored
   * - centre column, north edge
     - reference SRAM, sample and test pins beside it
   * - north channels
     - bank ports of banks 0, 1, 4 and 5, pass-through stages
   * - south channels
     - bank ports of banks 2, 3, 6 and 7
   * - centre column
     - sample writer, crossbar, butterfly, multipliers, twiddle ROMs,
       exponent logic, image reader, ring node and bridge

Every SRAM has its signal pins on Metal2 along one long edge, which is the
south edge in orientation N. Bank 0 (N) is flush with the north edge and
faces bank 1 (FS) across the north channel. Banks 1 and 2 (N) stand back to
back about the middle of the core, and bank 2 faces bank 3 (FS) across the
south channel, with bank 3 flush with the south edge. The east column repeats
this mirrored about the vertical axis (FN, S, FN, S). The two channels share
the rest of the height equally.

.. list-table:: SRAM positions (lower-left corner, um)
   :header-rows: 1

   * - SRAM
     - orientation
     - x
     - y
   * - bank 0
     - N
     - 10.08
     - 1,512.00
   * - bank 1
     - FS
     - 10.08
     - 869.40
   * - bank 2
     - N
     - 10.08
     - 653.94
   * - bank 3
     - FS
     - 10.08
     - 11.34
   * - banks 4 to 7
     - FN, S, FN, S
     - 1,779.36
     - as banks 0 to 3
   * - reference
     - N
     - 894.72
     - 1,512.00

Positions are snapped to the site and row grid, so banks 0 and 4 end 1.44 um
below the core's north edge. Each channel is 451.26 um high and the gap
between banks 1 and 2 is 24.12 um.

Every SRAM has a keep-out of 20 um on all sides, in which the rows are cut.
It keeps the Metal2 pins free for access and leaves the gap between banks 1
and 2 empty. The flop that captures each ``A_DOUT`` bit is placed in the
channel just outside the keep-out under its pin, because the SRAM read
leaves little more than a nanosecond to it. The pass-through flops are placed
beside their pins at the height of their bit, stage 1 at the west edge and
stage 2 at the east edge, so that the bus crosses the die between the stages.

The reference SRAM needs the centre column to hold its width, a keep-out on
each side of it and of the bank columns, and 40 um for the north pins on each
side. That is a core width of 2,513.44 um, which 46% utilization reaches with
at least 586,000 um\ :sup:`2` of scan netlist cells. A narrower core places
the reference SRAM in the middle of the north channel instead.

Pins
----

Every pin stands where release 1.1 placed it, because chip integration holds
that release's views. ``flow/pins_table.tcl`` lists each pin's name, layer and
rectangle and the die outline. ``scripts/pins_table.py`` generated it from
release 1.1's LEF view, and ``flow/pins.tcl`` places every pin from it with
``place_pin`` before the pin placer runs, fails on a port without a row or a
row without a port, and reads every rectangle back. ``make pins-check``
compares a revision's LEF view with the table, and ``make signoff`` runs it on
each revision (``make pins-check-bad`` moves one pin by a track and must fail).

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - placement
   * - north, west of the reference SRAM
     - ``smp_*``
     - x = 814.94 to 878.30 um
   * - north, east of the reference SRAM
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 1,703.90 to 1,768.22 um
   * - south
     - ``img_*``, ``evt_*``, ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - across the centre column
   * - west
     - ``pt_in[143:0]``, ``clk_fabric``, ``rst_fabric_n``
     - in the north channel
   * - east
     - ``pt_out[143:0]``
     - in the north channel

North and south pins are on Metal2 (0.2 x 0.72 um), west and east pins on
Metal3 (0.8 x 0.2 um), at least two tracks apart. The two north groups lie in
the gaps between the keep-outs of the reference SRAM and of the bank columns,
and their outermost pins reach a few micrometres into a keep-out, which holds
out cells but not wires. Bit i of ``pt_out`` leaves the east edge at exactly
the height at which bit i of ``pt_in`` enters the west edge, three Metal3
tracks (1.26 um) above bit i-1, centred on the north channel, so that
neighbouring slices abut.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails along every row
     - 0.44 um
     - 3.78 um
   * - Metal5
     - straps across each SRAM, joined to its Metal4 ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` pins
     - 2.4 um
     - 30 um per pair
   * - TopMetal1
     - straps across the die, upright, joined to the rails and to the SRAM
       straps, and the block's supply pins
     - 2.2 um
     - 75.6 um per pair

``VDDARRAY!`` is joined to ``VDD``. TopMetal2 is left to the chip, whose
straps on it cross the block's TopMetal1 straps. Metal5 carries supply only
over the SRAMs, where it is shared with the signals that cross them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - sinks
   * - ``clk_core``
     - 8.695 ns, 8.403 ns in the ECO revision
     - 20 ns
     - every register outside the two domains below, and the SRAMs
   * - ``clk_fabric``
     - 6.666 ns
     - 20 ns
     - the two pass-through stages
   * - ``clk_ring``
     - 40 ns
     - 20 ns
     - ring node and the ring side of the bridge

The clocks are asynchronous. Every clock net has a fanout of at most 8, which
the tree builder keeps with clusters of at most eight sinks. Port budgets count from each clock's mean arrival at its registers,
so the constraints are read again once the tree is built, and timing repair
runs after that. Each ``sarp_clock_gate`` is an ``sg13g2_slgcp_1`` with the
enable on ``GATE`` and ``scan_en`` on ``SCE``. Clusters of clock gates are held
to 200 um, and outside sign-off the SDC gives every gate's enable 0.7 ns more
setup uncertainty, because the bank ports' enables cross half the die from the
crossbar and sign-off extracts them at maximum RC.

The tree builder balances each SRAM's clock pin with its capture register.
After the tree is built, ``flow/cts.tcl`` moves each SRAM clock pin up its
branch to the buffer output, or the clock gate's output, whose arrival is
nearest to 0.5 ns before the mean arrival at the capture register. The steps
of the branch are coarse, so the advance came out at 0.81 ns at the slow corner
and 0.36 ns at the fast one (runs/2026-12-24-release.rst). The advance
gives the read from ``A_CLK`` to the capture register that much more time, and
takes it from the paths into the SRAM inputs, which have several nanoseconds to
spare.

Clock buffers
~~~~~~~~~~~~~

Each level of the tree is built from the smallest buffer that drives its load
within the slew target. The target is 150 ps at a sink's clock pin at the
typical corner, which sign-off sets, and the slow corner is about 1.5 times
slower. The loads come from the typical Liberty view and the clock wire from
``flow/setRC.tcl`` (2.49 ohm/um and 0.162 fF/um at the slow corner).

.. list-table::
   :header-rows: 1

   * - cell
     - input
     - load at 105 ps output slew, typical
     - area
   * - ``sg13g2_buf_2``
     - 2.62 fF
     - 47 fF
     - 9.1 um2
   * - ``sg13g2_buf_4``
     - 3.70 fF
     - 94 fF
     - 14.5 um2
   * - ``sg13g2_buf_8``
     - 8.57 fF
     - 187 fF
     - 23.6 um2
   * - ``sg13g2_buf_16``
     - 17.05 fF
     - 374 fF
     - 45.4 um2

A flop's clock pin is 2.94 fF and a clock gate's 4.98 fF.

.. list-table::
   :header-rows: 1

   * - level
     - load
     - buffer
   * - sink cluster, at most 8 flops within 50 um
     - 8 x 2.94 fF and about 100 um of wire, 40 fF
     - ``sg13g2_buf_4`` (about 70 ps)
   * - tree segment, 200 um
     - two branches of 200 um and a buffer each, 72 fF
     - ``sg13g2_buf_4`` (about 115 ps)
   * - H-tree end and root
     - up to 8 cluster buffers and their branches, up to 130 fF
     - ``sg13g2_buf_8`` (about 80 ps)

The buffer distance is set by the driver's load and not by the wire's own
delay: 200 um of clock wire has an Elmore delay of 0.5 x 498 ohm x 32 fF =
8 ps, and its 32 fF with the next buffer's input leaves a ``sg13g2_buf_4``
within the target on both branches of a fork. Release 1.1 let the tree builder
choose, and it took ``sg13g2_buf_16`` for all 1,352 buffers of the clock
network, whose 17 fF inputs loaded the tree more than the flops did. Every
clock gate's output is the root of a tree of its own, built from the same
list, so a gate drives one root buffer or at most 8 sinks. The tree builder adds dummy
loads where a level's branches differ in load, which it needs for skew, and
no others are added. The flow's settings are ``CTS_BUF_LIST``,
``CTS_ROOT_BUF``, ``CTS_TREE_BUF``, ``CTS_SINK_BUF`` and ``CTS_BUF_DISTANCE``
in ``flow/config.mk``.

On release 1.1's placed database the same settings built 889 ``sg13g2_buf_4``
and 366 ``sg13g2_buf_8`` with no ``sg13g2_buf_16``, about 21,500 um2, where the
tree builder's own choice had built 1,329 ``sg13g2_buf_16`` (60,300 um2) before
the flow's later steps, and OpenSTA put the clock network at 11.9 mW
against 25.8 mW (typical corner, placement parasitics, default activity, no
gating).

.. list-table:: Clock tree cells of the base, all three clocks
   :header-rows: 1

   * - cells
     - release 1.1
     - expected from the trial
     - release 1.2 run
   * - ``sg13g2_buf_16``
     - 1,352 (61,300 um2), with the port buffers
     - 0, and 3 port buffers
     - 3, the port buffers (136 um2)
   * - ``sg13g2_buf_8``
     - 0
     - 366
     - 847, 84 of them delay buffers (19,979 um2)
   * - ``sg13g2_buf_4``
     - 0
     - 889
     - 690 (10,015 um2)
   * - dummy loads
     - 428
     - not counted
     - 380 (3,358 um2)
   * - clock gates
     - 16
     - 47
     - 47 (1,450 um2)

The run has more ``sg13g2_buf_8`` than the trial, which had none of the new gates: every gate's tree ends in
H-tree ends of ``sg13g2_buf_8``, and the tree builder pads the register tree of ``clk_core`` with a chain of
``sg13g2_buf_8`` delay buffers to balance it against the gated trees, which are slower than before. The figures
are those of ``make clock-report`` on the release 1.2 base (runs/2026-12-25-release-1.2.rst).

Clock tree report
~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` measures the trees of a database after clock
tree synthesis at one corner. The functional constraints are read after the
tree is marked as built, every clock is propagated, and parasitics are
estimated from the placement unless a SPEF file is given. Each tree is
followed from its clock port through buffers, inverters and clock gates to
its sinks. A buffer or inverter that drives nothing is one of the tree
builder's dummy loads. It ends the branch but still counts in the fanout.
Antenna diodes on a clock net count neither as loads nor in the fanout.
Every arrival is taken midway between the early and the late arrival of the
rising edge at the clock pin, which is how the port budgets measure the mean.

.. list-table::
   :header-rows: 1

   * - figure
     - measured for each clock
   * - sinks
     - flops, ``sg13g2_slgcp_1`` clock gates, SRAM ``A_CLK`` pins and lockup
       latches, with the minimum, mean and maximum insertion delay of each kind
   * - flop skew
     - latest minus earliest flop arrival
   * - fanout
     - largest number of loads on any net of the tree
   * - slew
     - largest slew at a sink's clock pin, and that pin
   * - SRAM advance
     - mean flop arrival minus mean ``A_CLK`` arrival
   * - port registers
     - count, minimum, mean and maximum arrival, and the largest distance from
       the mean flop arrival

A port register is a flop whose ``D`` or ``SCD`` input is reached from an
input port, or whose output reaches an output port, through combinational
logic only. The resets, ``scan_mode`` and ``scan_en`` are left out, because
the resets are bounded without clock latency and the test controls are held
in functional sign-off.

The report fails when a clock is missing or has no buffer between its port
and its sinks, when a clock net has a fanout above 8, when a clock net reaches
a pin that is neither a tree cell nor a sink, or when a flop or an SRAM is on
no tree or on more than one. The other figures are printed without a limit.
The corner is chosen by ``FLOW_CORNER`` (``slow`` by default, or ``fast``):

.. code-block:: sh

   FLOW_ODB=build/flow/work/results/ihp-sg13g2/sarp_slice/base/4_cts.odb FLOW_CORNER=fast \
     openroad -no_init -exit scripts/clock_report.tcl

``FLOW_SDC``, ``FLOW_LIBS`` and ``FLOW_SPEF`` replace the functional
constraints, the corner's Liberty files and the estimate. The report must
fail on the floorplan database, which has no tree, and on a copy written by
``scripts/raise_clock_fanout.tcl``, in which one leaf net of the
``clk_core`` register tree takes a ninth flop.

Constraints
-----------

``constraints/sarp_slice_func.sdc`` and ``constraints/sarp_slice_shift.sdc``
hold the two modes. The core period is the variable ``PERIOD`` (8.695 ns by
default), and the setup uncertainty is 3% of each period rounded up to the
picosecond. Every input is driven by an ``sg13g2_buf_4`` and every output
loaded with 10 fF. Cell and net delays are derated by 5% early and late.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - functional
     - shift
   * - ``smp_*``
     - input 40.46% of the core period
     - 40% of 20 ns
   * - ``img_*``, ``evt_*``
     - 49.98% of the core period
     - 40% of 20 ns
   * - ``pt_in``, ``pt_out``
     - 3.6 ns in, 3.0 ns out
     - 40% of 20 ns
   * - ``ring_*``
     - 16 ns in and out
     - 40% of 20 ns
   * - ``scan_in[i]``, ``scan_out[i]``
     - 40% of the period of chain i's clock
     - 40% of 20 ns
   * - resets
     - one period of their own clock to the synchroniser, no hold
     - 40% of 20 ns

The crossing between ``clk_ring`` and ``clk_core`` through the ring bridge is
bounded to one core period in either direction (one shift period in shift
mode), with no hold check. In functional mode ``scan_mode`` is held low and
sign-off holds ``scan_en`` low. The flow leaves ``scan_en`` free, times it
from each clock with 12 ns of the 20 ns shift period left to the flops, and
cuts its launch from the other two clocks, so that shift paths get their hold
repair. In shift mode ``scan_mode`` and ``scan_en`` are held high.

Scan
----

Every flop is replaced by its scan twin ahead of the power grid and stitched
after global placement into eight chains, split by clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (three multipliers)
   * - 0 to 5
     - ``clk_core``, six strips from west to east
     - 767, 767, 767, 767, 767, 764
   * - 6
     - ``clk_fabric``
     - 290
   * - 7
     - ``clk_ring``
     - 402

Each chain runs from ``scan_in[i]`` through the ``SCD`` and ``Q`` pins to
``scan_out[i]``, taking the western half of its flops from north to south and
the eastern half back from south to north, in 37.8 um bands, so that both
ends lie near the north edge. A chain never ends on the first stage of a
synchroniser, which is a flop fed straight from a port, a tie cell or a flop
of another clock. ``scan_en`` drives every ``SCE`` pin and the clock gates'
test enables. The flow writes the order of every chain to
``scan_chains.txt`` in its reports.

Parasitics and repair
---------------------

Sign-off extracts the routed block with the kit's rules and reads the slow
corner at maximum RC (1.12 times the nominal capacitance) and the fast corner
at minimum RC (0.88 times), with each cut's resistance from the technology
LEF. Every estimate in the flow uses the same corners. ``flow/setRC.tcl``
gives each corner the platform's per-layer values with its capacitance
scaled, and 20 ohm on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2
where the platform has 2 ohm on every cut.

Placement repair keeps a setup margin of 0.25 ns, a slew margin of 20% and a
capacitance margin of 10%. The setup margin covers the 0.4 ns by which the
clock gates' enables read worse after routing and extraction than at global
route, and it holds the slack from which the 133 MHz grade starts. The slew
and capacitance margins were 50% and 20% while long nets reached the SRAM
pins. With a buffer at every driven SRAM input, release 1.1's sign-off found
the worst slew at 49% of its limit (an SRAM clock pin, which the tree drives)
and the worst load at 25% of its limit (an SRAM data output), so the margins
need to cover only the difference between the estimate and the routed,
extracted net. In the first full run at 20% one net of 460 um came out at
1.57 ns against 1.5 ns after routing (runs/2026-12-25-power-run2.rst), and
route repair now resizes or buffers the driver of any such net.

.. list-table:: Cells inserted by the flow in the routed base, by step
   :header-rows: 1

   * - step
     - release 1.1
     - release 1.2
   * - placement repair (``place``)
     - 6,999 cells, 61,483 um2
     - 6,708 cells, 58,373 um2
   * - long wires (``wire``)
     - 1,077 cells, 23,379 um2
     - 496 cells, 11,609 um2
   * - fanout, load and capacitance
     - 1,012 cells, 7,608 um2
     - 966 cells, 7,055 um2
   * - hold
     - 198 cells, 3,233 um2
     - 431 cells, 7,038 um2
   * - ports, SRAM inputs and rebuffering
     - 955 cells, 8,217 um2
     - 976 cells, 8,382 um2
   * - all
     - 10,241 cells, 103,920 um2
     - 9,577 cells, 92,456 um2

The smaller margins removed 581 long-wire buffers, most of them on the pass-through
bus, and 291 placement repair cells. The hold cells grew, because route repair
now keeps 0.1 ns of hold. The counts come from ``make power-breakdown`` on each
release's routed base, by the name that each step gives its cells.

Every SRAM input that logic drives (address, data, bit mask and the three
enables, 668 pins over the nine SRAMs) has its own ``sg13g2_buf_2`` just
outside the keep-out, two rows beyond the read capture registers. The long
net from the crossbar ends on the buffer's input, whose slew limit is the
library's 1.5 ns, and the SRAM pin, whose limit is 0.595 ns at the slow
corner, sees a net of some 25 um. The buffers are dont_touch, so that timing
repair neither resizes nor removes them. They are free only during global
route's repair, which removes no buffer, and during route repair's hold pass,
because a hold miss at an SRAM data pin can be mended only on the net into
its buffer and repair_timing stops with RSZ-3009 when that buffer is
dont_touch.

After detailed routing the design is extracted once more, in a process of
its own on a copy of the database, because the extractor rewrites the wires
that it reads and the router then refuses them (DRT-1010). Both corners read
that extraction with sign-off's scaling, and hold (with a 0.1 ns margin) and
setup (0.05 ns) are repaired on it. A net still over its slew limit then has
its driver sized one drive strength up, or a ``sg13g2_buf_4`` placed beside a
driver that has no larger size. Every input port's net is dont_touch while
timing is repaired there, and in the ECO rounds, so that those repairs put no
delay cell on a port's own net, where the cell's small gate would carry the
port's wire with no diode. The hold repair after the clock tree and global
route's repair still put delay cells there, as in release 1.1: the release 1.3
base has 155 of them on the 201 input port nets. Such a cell can come out over
the kit antenna deck's Ant.b ratio, which neither sign-off's antenna check nor
the flow's reads, so ``make antenna-decks`` is run on each release's GDS. On
the GDS of the release 1.3 base and 133 MHz grade it finds 0 markers in both
forms. Only the new and resized
cells are legalized, every other cell being locked, and only the nets whose
pins changed or moved are routed again. repair_design is not run there,
because the timer has no parasitics for the nets that it adds and it built
buffer trees with 2.2 ns of slew in a trial.

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - synthesized netlist (Yosys with the slang frontend, ABC area script)
   * - ``make floorplan``
     - scan flops, outline, SRAMs, keep-outs and power grid
   * - ``make place``
     - pins, global placement, capture registers and pass-through stages at
       their pins, scan chains, repair and legal placement
   * - ``make cts``, ``make route``, ``make final``
     - the later stages, each from the one before
   * - ``make synth-mult2``
     - synthesis and scan netlist with two twiddle multipliers, as a variant
   * - ``make ci-place``
     - the CI run: placement, its checks, the early sign-off and the
       placement check

A stage runs again when the checksum of its inputs differs from the one in its
stamp under ``build/flow``, or when an earlier stage has run since. The flow
reads copies of the SRAM Liberty views in which the ``A_DOUT`` capacitance
limit, written in farads in a library that counts picofarads, is converted to
0.064 pF.

``make ci-place`` fails on an unconstrained endpoint, a constraint that
matches nothing, any other timer warning, an SRAM that is not fixed, off the
manufacturing grid, outside the core or overlapping another, an illegal
placement, or an unconnected supply pin. ``scripts/check_placement.tcl`` then
holds the placed design to this manual: the outline, the utilization, the
SRAM orientations and columns, the keep-outs, the pin sides and the
pass-through pin heights, the eight chains, and the routing layers (signals
on Metal1 to Metal5, nothing on TopMetal2). It is run once more on a copy of
the database with bank 1 turned to N, and must fail there.
