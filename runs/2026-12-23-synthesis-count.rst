Synthesis count and outline, 2026-12-23
=======================================

The whole RTL was synthesized with three twiddle multipliers (``make synth``)
and with two (``make synth-mult2``, a copy of the RTL with
``TWIDDLE_MULTIPLIERS`` set to 2 in the package), each with Yosys, the slang
frontend and ABC's area script against the slow corner. Both netlists then
went through the floorplan's first step, which removes the ABC buffers and
replaces every flop by its scan twin. The RTL was the working tree of the
afternoon, before RTL freeze.

.. code-block:: text

   Cell type report:                       Count       Area
     Macro                                     9 1350921.63
     Inverter                               3343   18927.82
     Clock gate cell                          16     493.52
     Sequential cell                        5158  327553.63
     Multi-Input combinational cell        31784  293384.85
     Total                                 40310 1991281.45

.. list-table::
   :header-rows: 1

   * - multipliers
     - synthesized cells (with ABC buffers)
     - scan netlist cells
     - flops
     - scan netlist cell area
   * - 3
     - 48,969
     - 40,301
     - 5,158
     - 640,360 um\ :sup:`2`
   * - 2
     - 46,501
     - 38,137
     - 5,361
     - 630,052 um\ :sup:`2`

Both counts lie above the planned 31,000. Half of the scan netlist's cell
area is flops, each 63.5 um\ :sup:`2` as a scan flop with reset.
Two multipliers save 2,164 cells but carry 203 more flops in this RTL, so
the areas differ by 1.6% only.

With three multipliers the cells and SRAMs fill 46% of a core of
4,329,000 um\ :sup:`2`. The outline was set to a 2,574.24 x 1,716.12 um die
with a 2,554.08 x 1,693.44 um core (46.0%), against the first estimate of
2,570 x 1,715 um. The core is 2,554 um wide, 41 um above the 2,513 um that
the reference SRAM needs at the centre of the north edge, so it stays there.

The placement run of the evening, after further RTL changes, had 48,674
synthesized cells and 40,081 scan netlist cells (640,050 um\ :sup:`2`, 46.0%)
with three multipliers.

Not checked here: the count after RTL freeze, and whether the two-multiplier
netlist fits the same outline (it would fill 45.8%).
