Integration notes
=================

``sarp_slice`` is placed four times in the processor, once per receive channel. Every copy is the same block, with
no strap pins, and the ring's hop count selects the slice.

Abutment and pins
-----------------

The samples, ``clk_core``, ``rst_core_n`` and the test ports are on the north edge, the image link, events, ring,
``clk_ring`` and ``rst_ring_n`` on the south edge. ``pt_in``, ``clk_fabric`` and ``rst_fabric_n`` enter at the west
edge and ``pt_out`` leaves at the east edge at the same heights, so that the DRAM return bus runs straight through
slices placed side by side. The positions are given in the Physical design document.

Clocks and resets
-----------------

The three clocks are asynchronous to each other and need no phase relation at the chip. Each reset is asserted
asynchronously and released inside the block, so a chip-level reset can be applied to all three together. The
minimum lengths are in the Interface specification (Resets). ``scan_mode`` must be low in functional operation.

Ring
----

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*`` after exactly one ``clk_ring`` cycle. Slices are
chained output to input. A frame for the n-th slice after the ring master carries hop count n-1. The master must
wait for the pending flag of STATUS before each reference word, and should download references between patches.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``). The chip's grid is expected on TopMetal2,
crossing the block's TopMetal1 straps at right angles, with vias at every crossing. The static IR-drop analysis
of the block feeds each rail at those crossings. The block's limit of 3% per rail is its share of the chip's
budget, so the chip grid's own drop adds to it. The analysis assumes west-east TopMetal2 straps in VDD and VSS pairs
every 151.2 um (40 rows), VDD 37.8 um and VSS 113.4 um above the core's lower edge, with a via at every crossing
with a TopMetal1 strap of the same net. That gives 374 feed points on each net. ``scripts/power_sources.tcl``
writes them from the routed database into ``signoff/power_sources.toml``, and ``make power-sources-check`` fails when
the committed list no longer matches the layout. A chip grid with a wider pitch feeds the block at fewer points and
must be analysed with its own pitch.

Scan
----

Eight chains are stitched by placement: chains 0 to 5 on ``clk_core``, chain 6 on ``clk_fabric`` and chain 7 on
``clk_ring``, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects shift and opens every clock gate.
``scan_mode`` holds the resets inactive and bypasses the reset synchronizers.
