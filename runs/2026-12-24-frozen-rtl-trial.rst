Frozen RTL on the first outline, and a routed-database repair, 2026-12-24
========================================================================

The RTL of commit 2a32a5f (the frozen RTL) went through the flow of commit fb08741 in ``build/flow-b``: the SRAM
clock advance after the tree, buffers on the scan ports, a setup margin of 0.15 ns and slew and capacitance margins of
20%. The outline was still the one computed for the RTL before the freeze. ``signoff`` then ran in full on it.

.. list-table:: Flow, slow corner, 5% derates
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - note
   * - placement
     - +0.13
     - 0
     - repaired to the 0.15 ns margin
   * - after the tree and its repair
     - +0.10
     - 0
     - 421 hold buffers
   * - after global route and its repair
     - +0.19
     - 0
     - no overflow
   * - detailed route
     -
     -
     - 0 violations
   * - sign-off, extracted
     - met
     - 0
     - setup met in both modes at both corners

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 19 pins over; worst u_engine.bank[6].u_bank_port.u_sram.u_macro/A_DIN[6]
          0.7135 ns (at most 0.5952), u_engine.bank[2].u_bank_port.u_sram.u_macro/A_DIN[2] 0.6959 ns
   FAIL  slack        41 of 42 items passed
     fail hold/shift/fast_1p32V_m40C: -0.029746 ns, rst_core_n to u_core_reset.stage1_q$_DFF_P_/D
   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
         macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions

The clock tree report of the routed database (slow corner, flow SPEF) gave clk_core flops at 2.29 ns mean with
0.33 ns skew, the SRAM clock pins 0.84 ns ahead of them, fanout 8 at most on every clock net, and the registers on
port paths within 0.19 ns of the mean.

The slew misses are nets from the centre column to the SRAM data pins, where a ``sg13g2_buf_2`` drives about 150 fF
of wire. The 20% margin of the repair was not enough once the wire was extracted at maximum RC. The hold miss is
the reset input into its synchronizer in shift mode, which times the resets as data. The flow did not repair it,
because the functional SDC cut the hold check on the reset inputs. The run that followed has a 40% slew margin and
keeps that hold check in the flow (the cut stays at sign-off), and its outline is recomputed for the frozen RTL's
scan netlist (46.3% of the old core).

Repair on the routed database
-----------------------------

A script repaired slew and hold on the routed database with the flow's extracted parasitics, destroyed the wires
of the 904 nets whose pins changed or moved, and routed them again (variant ``eco``). It made the result worse, so
it was dropped and is not in the repository:

.. code-block:: text

   FAIL  antenna      fail nets: 26 nets break an antenna rule
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 121 pins over; worst ...bank[1]...A_ADDR[6] 1.258 ns
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.4581 ns, u_writer.head_entry[67]$_DFFE_PN0P_/Q to
                      u_engine.bank[5].u_bank_port.u_clock_gate.u_cell/GATE

Detailed placement after the repair moved cells by up to 173 um, and the nets routed again came out longer. A
repair of this kind needs the unchanged cells locked around the legalization, which was not tried.

The DRC extra rules were stopped after over 100 minutes on the first full pass and this run. They are left out
of every sign-off run (``[decks] extra_rules = false``), as the release bars leave them out above 10,000 cells.
