133 MHz grade, round 1, 2026-12-24
==================================

``eco133/round1.tcl`` ran as the flow variant ``eco133`` on a copy of the routed base database (``make eco133
FLOW_CORES=8`` on the build of commit 737b0fd's flow, with the round procedure of commit e88152f). The same round
ran again inside the release run of release 1.1 (runs/2026-12-24-release-1.1.rst), where it changed the same
instances and gave the same figures.

Starting point
--------------

``signoff run signoff/sarp_slice_eco133.toml --only slack,electrical -D grade=.../base --out
build/signoff/eco133-start`` timed the routed base at 7.518 ns with sign-off's constraints and corners in both
modes. Only functional setup at the slow corner fails:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 158 s
         fail setup/func/slow_1p08V_125C: -0.20824 ns (at least 0), u_writer.head_entry[67]$_DFFE_PN0P_/Q to
         u_engine.bank[5].u_bank_port.u_clock_gate.u_cell/GATE; 12 of 11259 endpoints miss, by 1.508 ns in all
   PASS  electrical   19 of 19 items passed, 158 s

.. list-table:: Failures of the routed base at 7.518 ns, by class
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack
   * - setup, register to register
     - 10
     - -0.168 ns (``read_pass[0]`` of the sequencer to ``read_address[9]`` of the crossbar)
   * - setup, clock gate enables
     - 2
     - -0.208 ns (bank 5), -0.205 ns (bank 6), both from ``u_writer.head_entry[67]``
   * - setup, SRAM inputs and outputs
     - 0
     - above +0.3 ns
   * - setup, input ports
     - 0
     - +0.19 ns (``img_ready``, whose budget scales with the period)
   * - setup, output ports
     - 0
     - +2.263 ns
   * - hold
     - 0
     - +0.029 ns (fast corner)
   * - slew, capacitance, fanout
     - 0
     - no pin over a limit

Two start points drive all twelve. The queue head of the sample writer reaches the bank 5 and bank 6 clock gate
enables through a ``sg13g2_buf_4`` and an ``sg13g2_or2_2`` that drive 187 fF and 349 fF of wire across the
die, with a 1.11 ns slew at the gate. The sequencer's pass counter reaches the crossbar's read address through 25
levels with several ``_1`` gates and buffers on 30 to 57 fF.

Round timer against sign-off
----------------------------

The round times each mode at the slow and fast corner in sessions of its own, on its own extraction scaled as
sign-off scales it and with the modes' SDC as sign-off reads it (Timing ECO, Round procedure). Worst setup and hold
slack in ns:

.. list-table::
   :header-rows: 1

   * - database
     - mode
     - corner
     - setup, round
     - setup, sign-off
     - hold, round
     - hold, sign-off
   * - routed base
     - func
     - slow
     - -0.208
     - -0.2082
     - +0.082
     - +0.0822
   * - routed base
     - func
     - fast
     - +2.216
     - +2.2158
     - +0.029
     - +0.0293
   * - routed base
     - shift
     - slow
     - +5.152
     - +5.1518
     - +0.082
     - +0.0822
   * - routed base
     - shift
     - fast
     - +8.945
     - +8.9453
     - +0.029
     - +0.0293
   * - after round 1
     - func
     - slow
     - +0.063
     - +0.0631
     - +0.082
     - +0.0822
   * - after round 1
     - func
     - fast
     - +2.216
     - +2.2158
     - +0.029
     - +0.0293
   * - after round 1
     - shift
     - slow
     - +5.152
     - +5.1518
     - +0.082
     - +0.0822
   * - after round 1
     - shift
     - fast
     - +8.945
     - +8.9454
     - +0.029
     - +0.0293

Every pair agrees within 1 ps. The shift mode's worst setup figure is a recovery check of the reset inputs. The
repair's own session, with both corners loaded and the flow's SDC, read -0.208 ns of setup and TNS -1.508 ns at
the slow corner, as sign-off did.

The round
---------

``repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer,split" -skip_gate_cloning
-skip_buffer_removal`` sized up the drivers on both paths and swapped like pins. It tried to buffer two nets and
gave up on them (RSZ-0075), so it added no buffer. The hold repair found nothing below 0.02 ns.

.. code-block:: text

   [INFO RSZ-0094] Found 25 endpoints with setup violations.
       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.208 | ... | u_engine.bank\[5\].u_bank_port.u_clock_gate.u_cell/GATE
   final  |  0 | 13 | 0 | 0 | 5 | +0.0% |  0.105 | ... | u_engine.u_bank_xbar.read_address\[9\]$_DFFE_PN0P_/D
   [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 5 instances.
   [INFO RSZ-0033] No hold violations found.
   route repair: 0 cells added, 12 resized, 0 moved, 0 removed; 39 nets to route again
   route repair: 53061 wires held
   route repair: wire check 1: 0 nets marked, 0 of them given the router's wire
   route repair: 39 nets with new wires: 39 routed again and 0 moved beside them

One instance was sized twice, so the resizer reports 13 sizings of 12 instances. The buffers on the long wire to
the bank 5 and bank 6 gates went from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and from ``sg13g2_buf_2`` to
``sg13g2_buf_8``, and ten ``_1`` gates and buffers on both paths went to their ``_2`` size. All twelve lie in the
logic column between x = 904 and 1,240 um and y = 378 and 594 um. Legalization moved them by at most 7.2 um, and no
other cell moved.

.. code-block:: text

   resized                      12   0.023%  _43228_
   buffers added                 0   0.000%
   other cells added             0   0.000%
   pins swapped                  5   0.009%  _43760_
   moved                         0   0.000%
   removed                       0   0.000%
   changed                      17   0.032%
   ECO COUNT PASS: 0.032% of 52773 instances changed, within the 4% limit

The detailed router rewrote every net, as it always does, and every net that the round did not change then got its
own wire back. The router's checker, run in the routing session, found no marker on the result, so 39 nets have new
wires, all of them nets of the resized or swapped cells. Sign-off's ``frozen`` check agrees (``nets_rerouted`` 39
in the release run). That checker, though, read the router's own copy of the wiring, and sign-off's routing, DRC
and LVS checks found that six restored neighbours short the new wires (runs/2026-12-24-release-1.1.rst). The wire
check now runs in a process of its own. With it the round marked 13 nets, gave 6 restored neighbours the router's
wires again, and left 45 nets with new wires, which sign-off's ``nets_rerouted`` also gives; routing, DRC and LVS
then passed on a development build. The release run of commit d30179c rebuilt the round from a clean checkout with
the same 45 nets, and the grade's whole sign-off and its ``--release`` run passed (runs/2026-12-25-release-1.1.rst).

Equivalence with the base's final netlist passed (``equiv``, 6 of 6 items). The frozen check passed on ports,
logic, clock tree, pins, pin order and outline, and ``eco_changed_pct`` was 0.042 (12 resized and 10 of them moved,
counted apart).

Before and after
----------------

Sign-off at 7.518 ns, routed base (before) and the grade's database (after). TNS is 0 after the round in every mode
and corner. Worst slack of all setup and recovery checks, in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - TNS before
     - hold before
     - hold after
   * - func
     - slow
     - -0.2082
     - +0.0631
     - -1.508
     - +0.0822
     - +0.0822
   * - func
     - typical
     - +1.4915
     - +1.4915
     - 0
     - +0.0604
     - +0.0604
   * - func
     - fast
     - +2.2158
     - +2.2158
     - 0
     - +0.0293
     - +0.0293
   * - shift
     - slow
     - +5.1518
     - +5.1518
     - 0
     - +0.0822
     - +0.0822
   * - shift
     - typical
     - +7.5913
     - +7.5914
     - 0
     - +0.0603
     - +0.0603
   * - shift
     - fast
     - +8.9453
     - +8.9454
     - 0
     - +0.0293
     - +0.0293

The new worst setup path is the bank 7 clock gate enable at +0.063 ns, from the same queue head. Hold stays at
+0.029 ns, above the grade's 0.020 ns, and no pin is over a slew, capacitance or fanout limit. Power at the workload
run at 7.518 ns is 61.53 mW.

One round was enough, so equivalence round by round is the grade's own equivalence check. The round's margin of
0.1 ns at the resizer's estimate left +0.063 ns once the new wires were extracted.
