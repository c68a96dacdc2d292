# sarp_slice

`sarp_slice` is the range/azimuth compression slice of an airborne SAR signal processor, one of four identical
slices, one per receive channel. It lands a patch of 32 pulses of 256 complex samples in eight 512x64 SRAM banks,
range-compresses each pulse in place by fast convolution as it arrives, azimuth-compresses every range bin's
32-pulse column once the patch is complete, and streams the image out on a 64-bit valid/ready link. A ninth SRAM
holds the references, loaded over a daisy-chained register ring. A 144-bit bus of the neighbouring slice passes
through on its own clock. The block is flat, in IHP SG13G2, with its RTL in SystemVerilog and its flow on
OpenROAD-flow-scripts.

![routed layout](runs/2026-12-26-release-1.3.png)

Routed layout of the release 1.3 base: patch banks 0 to 3 in the west column and 4 to 7 in the east, the reference
SRAM at the centre of the north edge, the logic in the centre column, TopMetal1 straps over the whole die, signal
wiring on Metal5 drawn in blue. The floorplan, macros, pins and grid are release 1.1's.

## Status

Release 1.3. The base revision runs `clk_core` at 115 MHz for the current receiver front end, the ECO revision at
119 MHz for the next stepping, and the 133 MHz speed grade (7.518 ns) serves a front end that samples at up to
133 MHz. Release 1.3 mends three RTL defects of release 1.2. An abort now clears the sequencer's exponent maxima,
so a dropped patch no longer sets the alignment of the next complete patch. The candidate's pass returns with the
read position, so a drop during a row's F4 pass no longer holds the reference queue. The held STATUS word is loaded
only outside a core reset. The testbench's `drops` run fails on each defect with the RTL of release 1.2 and passes
with the mended RTL (doc/verification.rst). Every pin, the outline, the grid and the port budgets are as released in
release 1.1.

In a fresh clone of commit 18276fb with an empty build folder, `make signoff` built the base from synthesis to GDS
and ran its checks, and its sign-off then stopped on its arguments, because `signoff` takes `--record` and
`--release` only in runs of their own. A second `make signoff SIGNOFF_ARGS=--record FLOW_CORES=8` in the same
clone rebuilt none of those stages, ran the project's own checks on all three databases (all passed), both ECO
revisions and the three `signoff` runs, and ended with no failed step (runs/2026-12-26-release-1.3.rst). It gave
SIGNOFF PASS for `sarp_slice` (29 checks), `sarp_slice_eco` (30 checks) and `sarp_slice_eco133` (30 checks).
`signoff run ... --release` on the same build, each after that revision's record, gave SIGNOFF PASS for all three
(30, 31 and 31 checks). Every figure below comes from that run unless the source says otherwise. `tb/pending` holds
no open item, and the open items below are not `signoff` checks.

Commit b1698b3 changes only the testbench, so that every run stays within the operating limits of the configured
multiplier count and passes at two and at three multipliers. With it, `make ci-signoff` (lock, design, bench,
coverage and mutants at three multipliers) and `make bench-mult2` (design, bench and faults at two) passed, and
one coverage check ran at two multipliers. Release 1.3's sign-off, including the gate-level runs on the
synthesized and final netlists, ran with the earlier testbench, and no gate-level run was repeated with the new
one. Rows marked b1698b3 below come from those runs.

| target | specification | base, 115 MHz | ECO, 119 MHz | 133 MHz grade | source |
|---|---|---|---|---|---|
| core clock | 8.695, 8.403 and 7.518 ns | setup +0.590 ns, hold +0.033 ns (slow, typical and fast corners, both modes, extracted at maximum and minimum RC, 5% derates) | setup +0.298 ns, hold +0.049 ns | setup +0.081 ns, hold +0.049 ns | `signoff` slack |
| slew, capacitance, fanout | library and SRAM limits | no pin over | no pin over | no pin over | `signoff` electrical |
| range compression | 800 cycles from a pulse's last sample, the 256th sample at most 600 cycles after the start | 653 cycles, also with readout overlapping (b1698b3 too) | same RTL | same RTL | `test=workload`, `test=gap` |
| azimuth pass and readout | 24,000 cycles | 19,506 cycles | same RTL | same RTL | `test=workload` |
| smallest gap before a patch | 16,200 cycles (three multipliers) plus stalls in row 0 | accepted at exactly 16,200 and at 16,240 with 40 stalled cycles (b1698b3 too, with patches 80,000 cycles apart) | same RTL | same RTL | `test=gap` |
| twiddle multipliers | 2 or 3 | 3 | 3 | 3 | runs/2026-12-23-multiplier-count.rst |
| cells | about 31,000 planned, 62,000 ceiling | 46,138 synthesized (with ABC buffers), 50,636 placed | 3 of 50,364 instances changed (0.006%): 2 hold buffers, 1 moved; 5 nets with new wires | 74 of 50,364 changed (0.147%): 28 resized, 9 pin swaps, 2 enable buffers, 2 hold buffers, 33 moved; 173 nets with new wires | `signoff` size, `make eco-count`, `make eco133-count` |
| outline | 1.5:1, die 4.43 to 4.47 mm² | 2,583.36 x 1,723.68 um (1.4987:1, 4.453 mm²), 48.5% placed and routed | same | same | `signoff` goals |
| pins | as released in release 1.1 | every pin's name, layer and rectangle and the outline equal release 1.1's LEF | equal | equal | `make pins-check` |
| static IR drop | 3% per rail | 0.118% (VDD), 0.125% (VSS) at the assumed TopMetal2 feed points | 0.118%, 0.129% | 0.131%, 0.143% | `signoff` ir |
| DRC, LVS, antenna | clean | clean, clean, 0 nets | clean, clean, 0 | clean, clean, 0 | `signoff` drc, lvs, antenna (kit's main rules), routing |
| whole DRC deck | clean | not run on release 1.3's GDS (5 h 45 min on release 1.1's, 0 markers) | not run | not run | `make full-deck`, runs/2026-12-24-full-deck.rst |
| antenna decks | clean | installed deck 0 markers, stricter form 0 | not run | installed deck 0 markers, stricter form 0 | `make antenna-decks`, runs/2026-12-26-release-1.3.rst |
| testbench | every run passes | 12 of 12 runs on the RTL, on the synthesized and on the final netlist; b1698b3: 12 of 12 on the RTL, netlists not run | final netlist proved equal to the base's | final netlist proved equal to the base's | `signoff` bench, gatesim, equiv |
| testbench, two multipliers | every run passes | b1698b3: 12 of 12 runs on a copy of the RTL with two multipliers, and a planted fault in code that only two multipliers elaborate is caught | same RTL | same RTL | `make bench-mult2`, doc/verification.rst |
| coverage | 90% lines and branches | 99.6% lines, 99.1% branches; b1698b3: 99.4%, 98.8% (two multipliers: 99.6%, 99.1%) | same RTL | same RTL | `signoff` coverage |
| mutants | 85% and 70% | 100% (30 of 30), control 85% (17 of 20, survivors 92, 94 and 98); b1698b3: 100%, control 80% (16 of 20, survivors 92, 94, 98 and 107) | same RTL | same RTL | `signoff` mutants, doc/verification.rst |
| scan | eight chains by clock | 768 x 5, 763, 290, 402 flops; a shift through every chain passes | passes | passes | `make scan-shift` |
| four-state reset | no control output unknown after reset | passes | same RTL | same RTL | `make xcheck` |
| clock tree | fanout 8, every sink on a built tree | passes at slow and fast; `clk_core` skew 1.10 ns, insertion 3.12 ns, SRAM clock 0.79 ns ahead | passes | passes | `make clock-report`, `signoff` clocks |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per revision | every read-back item passes | passes | passes | `make views` |

Power and area of the base at the workload's activity at the typical corner:

| figure | goal | release 1.1 (d30179c) | release 1.2 (8b14680) | release 1.3 (18276fb) |
|---|---|---|---|---|
| power | at most 47.5 mW | 55.95 mW | 38.46 mW | 38.46 mW |
| clock network | at most 12.5 mW | 20.93 mW | 8.50 mW | 8.51 mW |
| registers | | 17.64 mW | 14.69 mW | 14.64 mW |
| combinational | | 13.43 mW | 11.32 mW | 11.35 mW |
| SRAMs | | 3.95 mW | 3.95 mW | 3.95 mW |
| standard-cell area | at most 826,652 um2 | 826,652 um2 | 762,805 um2 | 763,376 um2 |
| power, 119 MHz revision | | 57.20 mW | 39.24 mW | 39.24 mW (clock network 8.75 mW) |
| power, 133 MHz grade | | 61.53 mW | 41.93 mW (clock network 9.58 mW) | 41.94 mW (clock network 9.59 mW) |

## ECO rounds

Each ECO revision is a flow variant whose rounds run on a copy of the routed base database (doc/eco.rst): `eco`
with `eco/round1.tcl` at 8.403 ns, and `eco133` with `eco133/round1.tcl` at 7.518 ns. A round times each mode at
the slow and fast corner in sessions of their own, which agree with sign-off within 1 ps. Every net that the round
did not change gets its own wire back.

| revision, round | instances changed | nets with new wires (round, sign-off) | WNS before | WNS after | TNS before | TNS after | hold before | hold after |
|---|---|---|---|---|---|---|---|---|
| 119 MHz, 1 | 3 of 50,364 (0.006%): 2 hold buffers, 1 moved | 5, 5 | +0.298 ns | +0.298 ns | 0 | 0 | +0.033 ns | +0.049 ns |
| 133 MHz, 1 | 74 of 50,364 (0.147%): 28 resized, 9 pin swaps, 2 enable buffers, 2 hold buffers, 33 moved | 173, 172 | -0.587 ns | +0.081 ns | -2.537 ns | 0 | +0.033 ns | +0.049 ns |

WNS and TNS are the slow corner in functional mode, hold the fast corner. The figures before a round are the
round's own timer, and the figures after it are sign-off's. At 7.518 ns the release 1.3 base fails 12 register
paths, the worst into the block exponent's bits (-0.587 ns), then the bank 6 clock gate's enable (-0.49 ns). The
resizer's buffer moves fail on the routed database (RSZ-0075 at every attempt, and RSZ-0074 stopped the round in a
first run), so the round sizes up drivers and swaps like pins, which left the bank 6 enable at -0.079 ns. Its
driver, an `sg13g2_or2_2` at the largest size, carries 0.21 pF across the die, so the round then puts an
`sg13g2_buf_8` beside the driver of every bank gate enable still under the 0.1 ns margin (banks 6 and 7). The 119
MHz round changed nothing for setup, and its own timer, with `scan_en` free, added two hold buffers on scan inputs
of the reference store's queue.

## Closed and open

Closed in release 1.3 (commit 18276fb, runs/2026-12-26-release-1.3.rst): the three RTL defects and the `drops` run
that shows each of them; sign-off of the base, the 119 MHz revision and the 133 MHz grade on the mended RTL, from a
clean checkout; the power goals of the base (38.46 mW against 47.5, clock network 8.51 mW against 12.5, 763,376 um2
against 826,652); the pins and outline of every revision's LEF view equal to release 1.1's (`make pins-check`); the
testbench, coverage and mutation bars; scan shift, four-state reset, clock tree report and feed points on all three
databases; the kit's antenna deck on the base and grade GDS, which found 0 markers in both forms where release 1.2's
base had 12 and 48.

Closed after release 1.3, in the testbench only (commits f808bbf and b1698b3, runs/2026-12-27-testbench-limits.rst):
the testbench runs at two multipliers as well as three, with a planted fault in code that only two multipliers
elaborate, and every run keeps to the operating limits of the configured count, so all twelve pass at both.

Open or left out:
- The 133 MHz round counts 173 nets with new wires, and sign-off's `nets_rerouted` is 172. The net between the two
  counts was not traced.
- Control mutants 92, 94 (the candidate's azimuth flag stuck at 1 where `pair_shift` is loaded), 98 (execute
  stage valid stuck at 1) and, with the testbench of b1698b3, 107 (the reference hold without the loaded F4 group)
  survive. No run was written for them, and the argument, by reasoning and not by proof, that they change no
  output within the operating limits is in doc/verification.rst. Mutant 107 changes an output only for pulses beyond the pulse length limit,
  which no run sends.
- The whole DRC deck (extra rules, about 5 hours 45 minutes) did not run on release 1.3's GDS; release 1.1's GDS
  were clean under it (runs/2026-12-24-full-deck.rst).
- Sign-off holds only the flops' clock pins to 150 ps of slew at the typical corner. The bank clock gates' `CLK`
  pins see up to 0.68 ns at the slow corner (bank 3), which no check judges.
- `signoff` does not check density, and the block's GDS holds no fill: fill and its density checks are left to the
  chip.
- The tree clocks `clk_core`'s registers with 1.10 ns of skew (release 1.2: 0.81 ns, release 1.1: 0.30 ns), because
  the tree builder pads the register tree with delay buffers to balance the gated trees. Port skew stays within its
  bars (0.278 ns functional against 0.5 ns, 0.585 ns in shift mode against 0.6 ns), which is the closest margin of the
  release.
- The two clean runs of commits 0f0c060 and 18276fb, with the same base inputs at 8 threads, gave routed bases that
  differ in some wires (961 lines of the DEF), so the detailed router does not repeat exactly here.
- Coverage and mutants are part of the sign-off only at three multipliers, where within the operating limits the
  sample writer never waits for a write-back (lines 209 to 211 of `sarp_sample_writer.sv`). One coverage check at
  two multipliers reached those lines (doc/verification.rst, Two multipliers). Mutants were not run at two.
- The gate-level runs of the testbench (`signoff` gatesim) were not repeated with the testbench of b1698b3.
- Each `signoff` run of this design holds 7 to 8.5 GB at its peak, so at most four run beside each other.
- `make views-check-bad`, `make antenna-decks-bad`, `make eco-count-bad` and `make gds-equal-bad` are not part of
  `make signoff` and were not run on this build. Each was run by hand on an earlier build and failed its bad inputs
  as required.

## Release 1.3

Release 1.3 is commit 18276fb: its `make signoff` runs from a clean checkout (runs/2026-12-26-release-1.3.rst) sign
off the mended RTL's base at 115 MHz, the ECO revision at 119 MHz and the 133 MHz speed grade, all rebuilt on the
new base by their round scripts. Later commits change only documents, run records, `runs/signoff.csv`, the testbench
run at two multipliers (`make bench-mult2` in `make ci` and `make signoff`, its sign-off configuration and a fault
patch) and the testbench (b1698b3), so `make signoff` on the latest commit builds the same three databases, up to the
router's small differences between runs.
The runs before it are in the same record: de353c5 stopped in route repair (RSZ-3009), and 0f0c060 signed off the
base and the 119 MHz revision while its 133 MHz round stopped (RSZ-0074).

## Release 1.2

Release 1.2 is commit 8b14680: its `make signoff` from a clean checkout and its `--release` runs
(runs/2026-12-25-release-1.2-clean.rst) sign off the power-recovered base at 115 MHz, the ECO revision at 119 MHz
and the 133 MHz speed grade. Its RTL has the three defects that release 1.3 mends, and its base GDS gives 12
markers in the kit's antenna deck (two delay cells on `pt_in[63]` and `pt_in[79]`, ratios 203.3 and 201.0 against
200). An earlier run of the same release (commit d3b2012, runs/2026-12-25-release-1.2.rst) rebuilt the flow from
global route on an earlier run's placement and clock tree. The trial that held the input port nets through the
tree and global route repairs is runs/2026-12-25-port-hold-trial.rst, and its flow change is not in any release.

## Release 1.1

Release 1.1 is commit d30179c: its `make signoff` and `--release` runs (runs/2026-12-25-release-1.1.rst) sign off
the base at 115 MHz, the ECO revision at 119 MHz and the 133 MHz speed grade. The base's and the 119 MHz revision's
figures equal release 1.0's within 0.1%, but for the 119 MHz revision's `nets_rerouted` (103 to 0). A first run of
release 1.1 (commit e88152f, runs/2026-12-24-release-1.1.rst) signed off the base and the 119 MHz revision and
failed the grade on routing, DRC and LVS, which the round's wire check in a process of its own (commit 1b95872)
fixed. Later commits change only documents, run records, `runs/signoff.csv`, `tb/pending` and comments in the
sign-off configurations and `scripts/checks.mk`, so `make signoff` on the latest commit builds the same three
databases. Release 1.0 was commit 737b0fd.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | RTL, one module per file, top `sarp_slice` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, its check, the bank-schedule check, the case generator |
| `model/murphi/` | Murphi models of the bank access protocol (`make model`) |
| `tests/cases/` | test cases generated by `model/make_cases.py`, and fault patches (`faults/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration, hook scripts, ECO variant and views |
| `eco/` | one script per timing-ECO round of the 119 MHz revision |
| `eco133/` | one script per timing-ECO round of the 133 MHz grade |
| `scripts/` | the project's own checks (placement, scan shift, four-state reset, clock tree, IR feed points, views, ECO count, pins against release 1.1) and reporting scripts (enable duty, power by kind of cell, layout picture) |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, engine, physical design, verification, design review |
| `runs/` | run records |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is the project's sign-off, together with
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with its slang frontend,
OpenROAD, Verilator 5, Icarus Verilog and Python 3 with NumPy. `make model` also needs the Debian package `rumur`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model check, the bank-schedule check, `signoff run signoff/sarp_slice.toml --only
lock,design,bench,coverage,mutants`, the testbench on a copy of the RTL with two twiddle multipliers (`make
bench-mult2`: `signoff run signoff/sarp_slice_mult2.toml --only design,bench,faults`), both ECO configurations' lock
and design checks, and the flow through global
placement with the placement checks and `signoff run --early` on the placed database.

`make signoff` builds the base flow to GDS from a clean checkout, runs the project's own checks (`make scan-shift`,
`make xcheck`, `make bench-mult2`, `make clock-report`, `make power-sources-check`), writes the base's hand-off views, compares its LEF view's pins and outline with
release 1.1's (`make pins-check`), and starts the base's `signoff` run. Meanwhile it builds the 119 MHz revision (`make eco`), counts its changed instances (`make
eco-count`), runs the scan shift, clock tree report and feed point check on its database, writes its views, checks
their pins and starts its `signoff` run, and then does the same for the 133 MHz grade (`make eco133`, `make eco133-count`). It ends
with the grade's `signoff` run and fails if any step fails. It takes about three hours with 8 threads and runs
outside CI. The views of each revision (`make views`) are the GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF at each corner and the SDC of each mode, under `build/flow/views/`.

`make full-deck FULL_DECK_VARIANT=base` (or `eco133`) runs the kit's whole DRC deck, extra rules included, on one
revision's GDS, and `make antenna-decks ANTENNA_GDS=...` the kit's antenna deck as installed and in its stricter
form. Both run outside `make signoff` and CI, because the extra rules take hours on this die.

`make enable-duty` measures the share of workload cycles in which each register group's load enable is
asserted, and `make power-breakdown` sums sign-off's power per instance by kind of cell (clock buffers by level,
dummy loads, gates, flops by clocking, cells the flow inserted, logic by unit, SRAMs).

Other targets: `make model` (Murphi models, outside CI), `make cases`, `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco`, `make eco133`, `make views`, `make gds-equal`,
and the checks on bad inputs `make eco-count-bad`, `make views-check-bad`, `make antenna-decks-bad`,
`make gds-equal-bad` and `make pins-check-bad`.
