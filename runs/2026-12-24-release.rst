Release run, both revisions signed off, 2026-12-24
==================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` built commit 737b0fd from an empty build folder in a clean
checkout. The base flow reached GDS in 52 minutes (detailed routing 35 of them). The project's own checks, the ECO
variant, the views of both revisions and both ``signoff`` runs followed, and the whole target took 1 hour and
34 minutes. Its ``runs/signoff.csv`` rows are committed. Both revisions give SIGNOFF PASS.

.. image:: 2026-12-24-release.png

.. code-block:: text

   SCAN SHIFT PASS                                  (base and ECO, chains of 767 x 5, 764, 290, 402 flops)
   XCHECK PASS
   clock report slow: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most ...)
   clock report fast: PASS (...)                    (base and ECO)
   VIEWS CHECK PASS                                 (base and ECO, 48 of 48 each)
   ECO COUNT PASS: 0.000% of 52773 instances changed, within the 4% limit
   SIGNOFF PASS sarp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarp_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - base, 8.695 ns
     - ECO, 8.403 ns
   * - setup slack (slow corner, maximum RC)
     - +0.777 ns
     - +0.631 ns
   * - hold slack (worst of every mode and corner)
     - +0.029 ns (fast)
     - +0.030 ns (fast)
   * - pins over a slew, capacitance or fanout limit
     - 0
     - 0
   * - antenna violations, DRC, LVS, router violations
     - 0, clean, clean, 0
     - 0, clean, clean, 0
   * - static IR drop (VSS, VDD)
     - 0.156%, 0.137%
     - 0.162%, 0.137%
   * - power at the workload (typical corner)
     - 55.95 mW
     - 57.20 mW
   * - standard-cell area, utilization
     - 826,652 um\ :sup:`2`, 49.94%
     - 826,652 um\ :sup:`2`, 49.94%
   * - clock skew, port skew (``clk_core``)
     - 0.295 ns, 0.194 ns
     - 0.297 ns, 0.194 ns

Closure by class
----------------

**Slew at the SRAM inputs and hold, one cause.** In the run of commit d6db4de a data pin of bank 1 read 0.611 ns
against the macro's 0.595 ns at sign-off, and hold closed at +0.001 ns. The flow repaired at nominal RC while
sign-off extracts the slow corner at maximum RC (capacitance 1.12 times) and the fast corner at minimum RC (0.88).
The flow now estimates each corner with that scaling (``flow/setRC.tcl``), a ``sg13g2_buf_2`` drives each of the
668 driven SRAM inputs from beside its pin (``flow/sram_inputs.tcl``), and after detailed routing the design is
extracted with the kit's rules, scaled per corner, and repaired for hold and setup with a 0.05 ns margin
(``flow/route_repair.tcl``). In this run that last repair read 0.021 ns of hold at the fast corner and added five
hold buffers, which took it to 0.053 ns. Sign-off then read 0.029 ns, so its extraction is 24 ps more pessimistic
on that path than the flow's own.

.. code-block:: text

   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO RSZ-0098] No setup violations found
   slew/func/slow_1p08V_125C | 0 pins over; worst u_engine.u_ref_store.u_sram.u_macro/A_CLK 0.2916 ns (at most 0.5952)

``scripts/sram_pin_slew.tcl`` on sign-off's slow-corner parasitics gives the worst slew of each SRAM input kind:
``A_DIN`` 0.100 ns (bank 2), ``A_ADDR`` 0.118 ns, ``A_WEN`` 0.105 ns, ``A_REN`` 0.101 ns, ``A_MEN`` 0.083 ns,
``A_BM`` 0.013 ns and ``A_CLK`` 0.292 ns, all against 0.595 ns.

**Supply pins of the SRAM input buffers.** In the run of commit 8548534 (build not kept) sign-off's grid check
failed and its IR-drop analysis stopped, because ``global_connect`` passes over ``dont_touch`` cells and the 668
buffers left 1,336 supply pins on no net. The buffers are now joined to VDD and VSS where they are made. Here grid
reports "0 supply pins are on no net of their kind".

**Clock fanout.** In the same run two gated ``clk_core`` branches of the butterfly came out of the tree builder with
one buffer driving 16 registers, over the library's fanout limit of 8, which failed the clock tree report and
sign-off's fanout item. ``flow/clock_fanout.tcl`` splits any clock net above 8 loads between copies of its driver
after the tree is built. Both clock reports now give a largest fanout of 8, and sign-off's worst fanout is 7.

**Antenna.** The net ``u_engine.bank[7].u_bank_port.read_data[11]`` broke the Metal2 ratio at the scan input of
``read_data[13]`` after detailed routing, 208.62 in the run of commit 8548534 and 207.87 in the run of commit
7716208, against 200. A 30% ratio margin on the antenna repair after global routing (commit fdd4abf) cleared every
violation there but not this one. The router reached the scan input by a 234 um Metal2 run and joined the six
diodes that repair placed beside it on Metal3, where they don't count for the gate's Metal2 ratio. The routed repair
now splits such a net at its driver: a ``sg13g2_buf_4`` at the driver takes over every load but the violating gate
and the diodes, so the long run hangs on the buffer's output.

.. code-block:: text

   route repair: antenna split: net u_engine.bank\[7\].u_bank_port.read_data\[11\], violating
     u_engine.bank\[7\].u_bank_port.read_data\[13\]$_DFF_PN0_/SCD, buffer antenna_split_0 drives its 1 other loads
   route repair: 6 cells added, 0 resized, 0 moved, 0 removed; 12 nets to route again
   [INFO ANT-0002] Found 0 net violations.
   antenna | nets | 0 nets break an antenna rule

.. list-table:: Before and after, by class
   :header-rows: 1

   * - class
     - before
     - run
     - now
   * - SRAM input slew, worst at maximum RC
     - 0.611 ns (1 pin over 0.595)
     - d6db4de
     - 0.100 ns on ``A_DIN``, 0.292 ns on ``A_CLK``
   * - hold slack at sign-off
     - +0.001 ns
     - d6db4de
     - +0.029 ns
   * - supply pins on no net
     - 1,336
     - 8548534
     - 0
   * - clock net fanout, largest
     - 16
     - 8548534
     - 8
   * - antenna nets
     - 1 (207.87 against 200)
     - 7716208
     - 0
   * - setup slack at sign-off
     - +0.513 ns
     - d6db4de
     - +0.777 ns

**Mutant 109.** The testbench run ``switch`` (case ``range_switch``) queues a range reference word while the last
F4 group of a row waits on a bank conflict, and checks the image against the model's. It kills mutant 109. The
mutation check gives 100% of the design mutants and 95% (19 of 20) of the control mutants. Mutant 92 (the ring
bridge's status request) survives as a control mutant, with its argument in the Verification manual.

Worst endpoints
---------------

From ``scripts/worst_endpoints.py`` on the base sign-off folder.

.. list-table:: Five worst setup endpoints, slow corner, maximum RC
   :header-rows: 1

   * - slack (ns)
     - mode
     - endpoint
   * - 0.7773
     - func
     - ``u_reader.img_data[24]$_DFFE_PN0P_`` (from ``img_ready``)
   * - 0.8875
     - func
     - ``u_reader.queue[3][66]$_DFFE_PP_``
   * - 0.8922
     - func
     - ``u_reader.img_data[6]$_DFFE_PN0P_``
   * - 0.8990
     - func
     - ``u_reader.img_data[22]$_DFFE_PN0P_``
   * - 0.8991
     - func
     - ``u_reader.img_data[44]$_DFFE_PN0P_``

.. list-table:: Five worst hold endpoints, fast corner, minimum RC
   :header-rows: 1

   * - slack (ns)
     - mode
     - endpoint
   * - 0.0293
     - func
     - ``u_engine.multiplier[0].u_twiddle_mult.carry_i_reg[4]$_DFF_PN0_`` (``SCD`` from ``scan_in[5]``)
   * - 0.0293
     - shift
     - the same
   * - 0.0521
     - func
     - ``u_engine.multiplier[2].u_twiddle_mult.carry_q_reg[5]$_DFF_PN0_``
   * - 0.0522
     - shift
     - the same
   * - 0.0533
     - func
     - ``u_engine.u_ref_store.queue_data[22]$_DFFE_PN0P_``

Where the area went
-------------------

``scripts/area_breakdown.tcl`` on each stage's database. Cells are counted by the name that each step gives them,
so a cell of synthesis that was resized stays in the first row.

.. list-table:: Standard cells by origin (um\ :sup:`2`)
   :header-rows: 1

   * - origin
     - floorplan
     - placed
     - clock tree
     - routed (final)
   * - synthesis and scan
     - 40,734 / 652,368
     - 40,726 / 653,605
     - 40,726 / 653,629
     - 40,726 / 653,712
   * - SRAM input buffers
     - 0
     - 668 / 6,060
     - 668 / 6,060
     - 668 / 6,060
   * - port buffers
     - 0
     - 290 / 2,223
     - 290 / 2,223
     - 290 / 2,223
   * - clock tree
     - 0
     - 0
     - 1,778 / 66,951
     - 1,778 / 66,951
   * - hold repair
     - 0
     - 0
     - 191 / 3,119
     - 198 / 3,233
   * - setup, slew and capacitance repair
     - 0
     - 9,049 / 91,761
     - 9,053 / 91,890
     - 9,103 / 92,727
   * - antenna repair (diodes and the split buffer)
     - 0
     - 0
     - 0
     - 319 / 1,745
   * - total
     - 40,734 / 652,368
     - 50,733 / 753,649
     - 52,706 / 823,872
     - 53,082 / 826,652

Of the 174,284 um\ :sup:`2` (+26.7%) added after the scan netlist, repair during placement made 53%, the clock tree
38%, the SRAM and port buffers 5%, hold repair 2%, resizing of synthesized cells 1% and antenna repair 1%. The
setup, slew and capacitance repair is made during placement (9,049 of its 9,103 cells), under the 50% slew margin
and the 0.25 ns setup margin that the flow keeps. No margin was given up.

The base at 119 MHz
-------------------

``signoff run signoff/sarp_slice_eco.toml --only slack,electrical`` with the ECO database path set to the base's
gave slack PASS (42 of 42) and electrical PASS (19 of 19) at 8.403 ns: setup +0.631 ns (``img_ready`` to
``u_reader.img_data[24]``), the worst register-to-register setup +0.676 ns at the clock gate of bank 5, hold
+0.029 ns, no pin over a slew, capacitance or fanout limit. No class fails, so the ECO round has nothing to fix
(runs/2026-12-24-eco-round1.rst).

Not checked or open
-------------------

- The kit's extra DRC rules are left out (``[decks] extra_rules = false``), because they did not finish in over
  100 minutes on this die.
- The stricter antenna deck that counts only diodes wired below the checked layer was not run on the GDS.
  Sign-off's antenna check and OpenROAD's ``check_antennas`` both read 0.
- The flow's hold at the fast corner after its last repair (0.053 ns) is 24 ps better than sign-off's (0.029 ns).
  The 0.05 ns margin covers it here, with 9 ps to spare over the 0.020 ns goal.
- Mutant 92 survives as a control mutant.

Release runs
------------

Both release runs are ``signoff run ... --release -j 6 -D work=build/flow/work`` on this build, each with its own
``--out``, run after the ``make signoff`` above.

.. code-block:: text

   SIGNOFF PASS sarp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS sarp_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
