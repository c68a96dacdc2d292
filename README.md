# sarp_slice

`sarp_slice` is the range/azimuth compression slice of an airborne SAR signal processor, one of four identical
slices, one per receive channel. It lands a patch of 32 pulses of 256 complex samples in eight 512x64 SRAM banks,
range-compresses each pulse in place by fast convolution as it arrives, azimuth-compresses every range bin's
32-pulse column once the patch is complete, and streams the image out on a 64-bit valid/ready link. A ninth SRAM
holds the references, loaded over a daisy-chained register ring. A 144-bit bus of the neighbouring slice passes
through on its own clock. The block is flat, in IHP SG13G2, with its RTL in SystemVerilog and its flow on
OpenROAD-flow-scripts.

![routed layout](runs/2026-12-25-release-1.2-clean.png)

Routed layout of the release 1.2 base: patch banks 0 to 3 in the west column and 4 to 7 in the east, the reference
SRAM at the centre of the north edge, the logic in the centre column, TopMetal1 straps over the whole die, signal
wiring on Metal5 drawn in blue. The floorplan, macros, pins and grid are release 1.1's.

## Status

Release 1.3 is being built. It mends three RTL defects: a dropped patch's exponent maxima set the alignment of the
next complete patch, a drop during a row's F4 pass held the reference queue until the next patch, and the held
STATUS word was reloaded during a core reset. The testbench's `drops` run fails on each of them with the RTL of
release 1.2 and passes with the mended RTL (doc/verification.rst). The clean run of commit 0f0c060 signed off the
new base (setup +0.590 ns, hold +0.032 ns, 38.46 mW) and the 119 MHz revision, and its 133 MHz round stopped with
RSZ-0074. The round of commit 18276fb closed in a trial on that base (+0.081 ns), and the release run of 18276fb
had not finished when this was written (runs/2026-12-26-release-1.3.rst). Until it lands, the figures below are
release 1.2's (commit 8b14680), whose RTL has the three defects.

Release 1.2. The base revision runs `clk_core` at 115 MHz for the current receiver front end, the ECO revision at
119 MHz for the next stepping, and the 133 MHz speed grade (7.518 ns) serves a front end that samples at up to
133 MHz. Release 1.2 recovers power in the base: 31 more clock gates on idle register groups, a clock tree of
`sg13g2_buf_4` and `sg13g2_buf_8` in place of `sg13g2_buf_16`, and smaller slew and capacitance margins in
placement repair, with every pin, the outline, the grid and the port budgets as released in release 1.1. The base
draws 38.46 mW at the workload (55.95 mW in release 1.1), its clock network 8.50 mW (20.93 mW), on 762,805 um2 of
standard cells (826,652 um2). `make signoff SIGNOFF_ARGS=--record FLOW_CORES=8` of commit 8b14680 in a fresh clone
with an empty build folder (runs/2026-12-25-release-1.2-clean.rst) ran the whole flow, ran the project's own checks
on all three databases (all passed), ended with no failed step, and gave SIGNOFF PASS for `sarp_slice` (29 checks),
`sarp_slice_eco` (30 checks) and `sarp_slice_eco133` (30 checks). `signoff run ... --release` on the same build gave
SIGNOFF PASS for all three (30, 31 and 31 checks). Every figure below comes from that run unless the source says
otherwise. `tb/pending` lists no open item; control mutant 98 survives and is listed in doc/verification.rst, and
the open items below are not `signoff` checks.

| target | specification | base, 115 MHz | ECO, 119 MHz | 133 MHz grade | source |
|---|---|---|---|---|---|
| core clock | 8.695, 8.403 and 7.518 ns | setup +0.540 ns, hold +0.049 ns (slow, typical and fast corners, both modes, extracted at maximum and minimum RC, 5% derates) | setup +0.248 ns, hold +0.049 ns | setup +0.057 ns, hold +0.049 ns | `signoff` slack |
| slew, capacitance, fanout | library and SRAM limits | no pin over | no pin over | no pin over | `signoff` electrical |
| range compression | 800 cycles from a pulse's last sample, the 256th sample at most 600 cycles after the start | 653 cycles, also with readout overlapping | same RTL | same RTL | `test=workload`, `test=gap` |
| azimuth pass and readout | 24,000 cycles | 19,506 cycles | same RTL | same RTL | `test=workload` |
| smallest gap before a patch | 16,200 cycles (three multipliers) plus stalls in row 0 | accepted at exactly 16,200 and at 16,240 with 40 stalled cycles | same RTL | same RTL | `test=gap` |
| twiddle multipliers | 2 or 3 | 3 | 3 | 3 | runs/2026-12-23-multiplier-count.rst |
| cells | about 31,000 planned, 62,000 ceiling | 46,370 synthesized (with ABC buffers), 50,635 placed | 0 of 50,339 instances changed | 41 of 50,339 changed (0.081%): 35 resized, 6 pin swaps; 120 nets with new wires | `signoff` size, `make eco-count`, `make eco133-count` |
| outline | 1.5:1, die 4.43 to 4.47 mm² | 2,583.36 x 1,723.68 um (1.4987:1, 4.453 mm²), 48.5% placed and routed | same | same | `signoff` goals |
| pins | as released in release 1.1 | every pin's name, layer and rectangle and the outline equal release 1.1's LEF | equal | equal | `make pins-check` |
| static IR drop | 3% per rail | 0.144% (VDD), 0.112% (VSS) at the assumed TopMetal2 feed points | 0.144%, 0.112% | 0.144%, 0.112% | `signoff` ir |
| DRC, LVS, antenna | clean | clean, clean, 0 nets | clean, clean, 0 | clean, clean, 0 | `signoff` drc, lvs, antenna (kit's main rules), routing |
| whole DRC deck | clean | not run on release 1.2's GDS (5 h 45 min on release 1.1's, 0 markers) | same layout as the base | not run on release 1.2's GDS | `make full-deck`, runs/2026-12-24-full-deck.rst |
| antenna decks | clean | installed deck 12 markers (2 gates, ratios 201.0 and 203.3 against 200), stricter form 48: open, see below | same layout as the base | 12 markers on the same two gates, stricter form 48 | `make antenna-decks`, runs/2026-12-25-release-1.2-clean.rst |
| testbench | every run passes | 11 of 11 runs on the RTL, on the synthesized and on the final netlist | final netlist proved equal to the base's | final netlist proved equal to the base's | `signoff` bench, gatesim, equiv |
| coverage | 90% lines and branches | 99.6% lines, 99.1% branches | same RTL | same RTL | `signoff` coverage |
| mutants | 85% and 70% | 100% (30 of 30), control 90% (18 of 20, survivors 92 and 98) | same RTL | same RTL | `signoff` mutants, doc/verification.rst |
| scan | eight chains by clock | 767 x 5, 764, 290, 402 flops; a shift through every chain passes | passes | passes | `make scan-shift` |
| four-state reset | no control output unknown after reset | passes | same RTL | same RTL | `make xcheck` |
| clock tree | fanout 8, every sink on a built tree | passes at slow and fast; `clk_core` skew 0.81 ns, insertion 3.12 ns, SRAM clock 0.83 ns ahead | passes | passes | `make clock-report`, `signoff` clocks |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per revision | every read-back item passes | passes | passes | `make views` |

Power and area of the base against release 1.1, at the workload's activity at the typical corner:

| figure | goal | release 1.1 (d30179c) | release 1.2 (8b14680) |
|---|---|---|---|
| power | at most 47.5 mW | 55.95 mW | 38.46 mW |
| clock network | at most 12.5 mW | 20.93 mW | 8.50 mW |
| registers | | 17.64 mW | 14.69 mW |
| combinational | | 13.43 mW | 11.32 mW |
| SRAMs | | 3.95 mW | 3.95 mW |
| standard-cell area | at most 826,652 um2 | 826,652 um2 | 762,805 um2 |
| power, 119 MHz revision | | 57.20 mW | 39.24 mW |
| power, 133 MHz grade | | 61.53 mW | 41.93 mW (clock network 9.58 mW) |

## ECO rounds

Each ECO revision is a flow variant whose rounds run on a copy of the routed base database (doc/eco.rst): `eco`
with `eco/round1.tcl` at 8.403 ns, and `eco133` with `eco133/round1.tcl` at 7.518 ns. A round times each mode at
the slow and fast corner in sessions of its own, which agree with sign-off within 1 ps. Its detailed router runs
only when a net lost its wires, and every net that the round did not change gets its own wire back.

| revision, round | instances changed | nets with new wires (round, sign-off) | WNS before | WNS after | TNS before | TNS after | hold before | hold after |
|---|---|---|---|---|---|---|---|---|
| 119 MHz, 1 | 0 of 50,339 (0.000%) | 0, 0 | +0.248 ns | +0.248 ns | 0 | 0 | +0.049 ns | +0.049 ns |
| 133 MHz, 1 | 41 of 50,339 (0.081%): 35 resized, 6 pin swaps | 120, 120 | -0.637 ns | +0.057 ns | -7.018 ns | 0 | +0.049 ns | +0.049 ns |

WNS and TNS are the slow corner in functional mode, hold the fast corner. The figures before a round are the
round's own timer, which agreed with sign-off within 1 ps on release 1.1's base, and the figures after it are
sign-off's. At 7.518 ns the release 1.2 base failed 42 register paths, the worst into the block exponent's bits
(-0.637 ns), then the crossbar's read addresses, the bank 5 clock gate's enable and the read candidate's row
shift. The new tree clocks the registers 0.74 ns later than release 1.1's, and the gated trees moved further ahead
of the registers that launch their enables, so the grade started 0.43 ns lower than release 1.1's (-0.208 ns). The
round sized up the drivers on those paths and swapped like pins. The router routed those 106 nets and the 2 that
global route's incremental step had left without a wire, and 13 neighbours that it had moved kept its wire. Every
other net kept its own. The round's count of nets with new wires now compares each net's wire before and after, and
it equals sign-off's `nets_rerouted` (120). The records are runs/2026-12-25-power-run2.rst (the grade's trial on the
base before) and runs/2026-12-25-release-1.2-clean.rst.

## Closed and open

Closed in release 1.2 (commit 8b14680, runs/2026-12-25-release-1.2-clean.rst): one `make signoff` from a clean
checkout with an empty build folder; the power goals of the base (38.46 mW against 47.5, clock network 8.50 mW
against 12.5, 762,805 um2 against 826,652); sign-off and `--release` of the base, the 119 MHz revision and the
133 MHz grade, the grade on the new base (41 of 50,339 instances changed by `make eco133-count`, 0.107% by
sign-off's formula, equivalent to the base's final netlist, with frozen ports, logic, tree, pins and outline, and
its `nets_rerouted` equal to the round's own count of 120); the pins and outline of every revision's LEF view equal
to release 1.1's (`make pins-check`, which fails as it must on a LEF with one pin moved by a track,
`make pins-check-bad`); the testbench, coverage and mutation bars on the gated RTL; scan shift, four-state reset,
clock tree report and feed points on all three databases. Each gate, its registers, enable and duty stand in the
specification (Clock gating), the tree's buffers by level in the physical design manual (Clock buffers), the start
record in runs/2026-12-25-power-start.rst, and the review of the change in doc/design_review.rst (P1 to P6).

Open or left out:
- Control mutants 98 (execute stage valid stuck at 1) and 94 (the candidate's azimuth flag stuck at 1 where
  `pair_shift` is loaded) survive beside mutant 92 on the mended RTL. No run was written for them, and the
  argument, by reasoning and not by proof, that they change no output is in doc/verification.rst.
- The kit's antenna deck, which `make signoff` does not run, finds two gates over the Ant.b ratio on the base GDS
  (12 markers over Metal5, TopMetal1 and TopMetal2, ratios 201.0 and 203.3 against 200, and 48 in the stricter
  form), where release 1.1's GDS had none. Both are delay cells (`hold27016` on `pt_in[79]` and `hold27027` on
  `pt_in[63]`, `sg13g2_dlygate4sd3_1`) that the hold repair after the clock tree put on the port's own net, which
  has no diode, beside the west edge. Sign-off's antenna check passes them. Release 1.1's base also had 181 delay
  cells on input port nets, none of them over the ratio. A trial that holds the input port nets during the tree
  step's and global route's repair put no delay cell on a port net, and the kit's deck found 0 markers on its base
  GDS, which signed off. The 133 MHz round then stopped on that base with RSZ-0074 in a buffer move, and with sizing,
  swaps and load splits only it left the bank 5 clock gate's enable at -0.198 ns (runs/2026-12-25-port-hold-trial.rst),
  so the change is not in release 1.2. On the base of commit 0f0c060, which has the mended RTL and is release 1.3's
  base, the deck finds 0 markers in both forms (155 delay cells on input port nets, none over a ratio).
- The whole DRC deck (extra rules, about 5 hours 45 minutes) did not run on release 1.2's GDS; release 1.1's GDS
  were clean under it (runs/2026-12-24-full-deck.rst). The kit's antenna deck ran on the base's and the grade's GDS.
- Sign-off holds only the flops' clock pins to 150 ps of slew at the typical corner. The bank 0 clock gate's `CLK`
  sees 0.374 ns at the slow corner (0.176 ns at the fast one), which no check judges.
- `signoff` does not check density, and the block's GDS holds no fill: fill and its density checks are left to the
  chip.
- The new tree clocks `clk_core`'s registers 0.74 ns later and with 0.81 ns of skew (release 1.1: 0.30 ns), because
  the tree builder pads the register tree with delay buffers to balance the gated trees. Port skew stays within its
  bar (0.42 ns against 0.5 ns), and the grade closes, but this is the closest margin of the release.
- OpenROAD crashed in the 119 MHz round of the run of d5edf5e (segmentation fault in the timer's arrival search,
  on the first timing after reading the database), as once before in a development run. The round ran clean in the
  release runs of d3b2012 and 8b14680.
- Each `signoff` run of this design holds 7 to 8.5 GB at its peak. Four of them beside four KLayout deck runs
  exhausted the machine's 48 GiB in the release run, and the kernel stopped a hand-started duplicate of the grade's
  `--record` run, which is not counted (runs/2026-12-25-release-1.2-clean.rst).
- `make views-check-bad`, `make antenna-decks-bad`, `make eco-count-bad` and `make gds-equal-bad` are not part of
  `make signoff`. Each was run by hand on an earlier build and failed its bad inputs as required.

## Release 1.2

Release 1.2 is commit 8b14680: its `make signoff` from a clean checkout and its `--release` runs
(runs/2026-12-25-release-1.2-clean.rst) sign off the power-recovered base at 115 MHz, the ECO revision at 119 MHz
and the 133 MHz speed grade, all rebuilt on the new base by their round scripts. Later commits change only
documents, run records and `runs/signoff.csv`, so `make signoff` on the latest commit builds the same three
databases. An earlier run of the same release (commit d3b2012, runs/2026-12-25-release-1.2.rst) rebuilt the flow
from global route on an earlier run's placement and clock tree, and its route repair and ECO rounds did not yet
hold the input port nets or count the nets with new wires by comparison. Its runs before it are
runs/2026-12-25-power-trial.rst (410b909) and runs/2026-12-25-power-run2.rst (d5edf5e).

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
| `tests/cases/` | test cases generated by `model/make_cases.py` |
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
lock,design,bench,coverage,mutants`, both ECO configurations' lock and design checks, and the flow through global
placement with the placement checks and `signoff run --early` on the placed database.

`make signoff` builds the base flow to GDS from a clean checkout, runs the project's own checks (`make scan-shift`,
`make xcheck`, `make clock-report`, `make power-sources-check`), writes the base's hand-off views, compares its LEF view's pins and outline with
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
