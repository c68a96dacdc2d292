# sarp_slice

`sarp_slice` is the range/azimuth compression slice of an airborne SAR signal processor, one of four identical
slices, one per receive channel. It lands a patch of 32 pulses of 256 complex samples in eight 512x64 SRAM banks,
range-compresses each pulse in place by fast convolution as it arrives, azimuth-compresses every range bin's
32-pulse column once the patch is complete, and streams the image out on a 64-bit valid/ready link. A ninth SRAM
holds the references, loaded over a daisy-chained register ring. A 144-bit bus of the neighbouring slice passes
through on its own clock. The block is flat, in IHP SG13G2, with its RTL in SystemVerilog and its flow on
OpenROAD-flow-scripts.

![routed layout](runs/2026-12-24-release.png)

Routed layout of the release 1.0 run: patch banks 0 to 3 in the west column and 4 to 7 in the east, the reference
SRAM at the centre of the north edge, the logic in the centre column, TopMetal1 straps over the whole die, signal
wiring on Metal5 drawn in blue. Release 1.1 rebuilt the same layout for the base revision.

## Status

Release 1.1. The base revision runs `clk_core` at 115 MHz for the current receiver front end, the ECO revision at
119 MHz for the next stepping, and the 133 MHz speed grade (7.518 ns) serves a front end that samples at up to
133 MHz; all three are signed off. `make signoff SIGNOFF_ARGS=--record FLOW_CORES=8` built commit d30179c from an
empty build folder in a clean checkout in 2 hours 45 minutes, ran the project's own checks on all three databases
(all passed), and gave SIGNOFF PASS for `sarp_slice` (29 checks), `sarp_slice_eco` (30 checks) and
`sarp_slice_eco133` (30 checks). `signoff run ... --release` on the same build gave SIGNOFF PASS for all three (30,
31 and 31 checks). Every figure below comes from that run (runs/2026-12-25-release-1.1.rst) unless
the source says otherwise. `tb/pending` lists no open item.

| target | specification | base, 115 MHz | ECO, 119 MHz | 133 MHz grade | source |
|---|---|---|---|---|---|
| core clock | 8.695, 8.403 and 7.518 ns | setup +0.777 ns, hold +0.029 ns (slow, typical and fast corners, both modes, extracted at maximum and minimum RC, 5% derates) | setup +0.631 ns, hold +0.029 ns | setup +0.063 ns, hold +0.029 ns | `signoff` slack |
| slew, capacitance, fanout | library and SRAM limits | no pin over; worst SRAM data pin 0.100 ns against 0.595 ns | no pin over | no pin over | `signoff` electrical, `scripts/sram_pin_slew.tcl` (base, release 1.0) |
| range compression | 800 cycles from a pulse's last sample | 653 cycles, also with readout overlapping | same RTL | same RTL | `test=workload`, `test=gap` |
| azimuth pass and readout | 24,000 cycles | 19,506 cycles | same RTL | same RTL | `test=workload` |
| smallest gap before a patch | 16,200 cycles plus stalls in row 0 | accepted at exactly 16,200 and at 16,240 with 40 stalled cycles | same RTL | same RTL | `test=gap` |
| twiddle multipliers | 2 or 3 | 3 | 3 | 3 | runs/2026-12-23-multiplier-count.rst |
| cells | about 31,000 planned, 62,000 ceiling | 49,496 synthesized (with ABC buffers), 40,734 in the scan netlist, 53,082 placed, 826,652 um² | 0 of 52,773 instances changed | 17 of 52,773 changed (0.032%): 12 resized, 5 pin swaps; 45 nets with new wires | `signoff` size, `make eco-count`, `make eco133-count` |
| outline | 1.5:1, die 4.43 to 4.47 mm² | 2,583.36 x 1,723.68 um (1.4987:1, 4.453 mm²), 49.9% placed and routed | same | same | `signoff` goals |
| static IR drop | 3% per rail | 0.156% (VSS), 0.137% (VDD) at the assumed TopMetal2 feed points | 0.162%, 0.137% | 0.181% (worst rail) | `signoff` ir |
| power | | 55.95 mW at the workload's activity, typical corner | 57.20 mW at 8.403 ns | 61.53 mW at 7.518 ns | `signoff` power |
| DRC, LVS, antenna | clean | clean, clean, 0 nets | clean, clean, 0 | clean, clean, 0 | `signoff` drc, lvs, antenna (kit's main rules), routing |
| whole DRC deck | clean | 0 markers, every extra rule included (5 h 45 min) | same layout as the base | 0 markers, every extra rule included (5 h 30 min) | `make full-deck` on GDS equal to the release run's, runs/2026-12-24-full-deck.rst |
| antenna decks | clean | installed and stricter deck: 0 markers each | same layout as the base | 0 markers each | `make antenna-decks` |
| testbench | every run passes | 11 of 11 runs on the RTL, on the synthesized and on the final netlist | final netlist proved equal to the base's | final netlist proved equal to the base's | `signoff` bench, gatesim, equiv |
| coverage | 90% lines and branches | 99.6% lines, 99.1% branches | same RTL | same RTL | `signoff` coverage |
| mutants | 85% and 70% | 100% (30 of 30), control 95% (19 of 20, survivor 92) | same RTL | same RTL | `signoff` mutants, doc/verification.rst |
| scan | eight chains by clock | 767 x 5, 764, 290, 402 flops; a shift through every chain passes | passes | passes | `make scan-shift` |
| four-state reset | no control output unknown after reset | passes | same RTL | same RTL | `make xcheck` |
| clock tree | fanout 8, every sink on a built tree | passes at slow and fast; `clk_core` skew 0.299 ns, SRAM clock 0.81 ns ahead | passes | passes | `make clock-report` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per revision | 48 of 48 read-back items pass | 48 of 48 | 48 of 48 | `make views` |

## ECO rounds

Each ECO revision is a flow variant whose rounds run on a copy of the routed base database (doc/eco.rst): `eco`
with `eco/round1.tcl` at 8.403 ns, and `eco133` with `eco133/round1.tcl` at 7.518 ns. A round times each mode at
the slow and fast corner in sessions of its own, which agree with sign-off within 1 ps. Its detailed router runs
only when a net lost its wires, and every net that the round did not change gets its own wire back.

| revision, round | instances changed | nets with new wires (round, sign-off) | WNS before | WNS after | TNS before | TNS after | hold before | hold after |
|---|---|---|---|---|---|---|---|---|
| 119 MHz, 1 | 0 of 52,773 (0.000%) | 0, 0 | +0.631 ns | +0.631 ns | 0 | 0 | +0.029 ns | +0.029 ns |
| 133 MHz, 1 | 17 of 52,773 (0.032%): 12 resized, 5 pin swaps | 45, 45 | -0.208 ns | +0.063 ns | -1.508 ns | 0 | +0.029 ns | +0.029 ns |

WNS and TNS are the slow corner in functional mode, hold the fast corner, all from sign-off. At 7.518 ns the routed
base failed 12 register paths, two of them into the bank 5 and bank 6 clock gate enables, all from the writer's queue
head and the sequencer's pass counter. The round sized up the drivers on those paths, among them the two buffers on
the long wire to the bank ports, and swapped like pins. The router rewired those 39 nets and 6 neighbours that it
had moved to make room for them; every other net kept its wire. The records are runs/2026-12-24-eco-round1.rst
(release 1.0), runs/2026-12-24-eco133-round1.rst and runs/2026-12-25-release-1.1.rst.

## Closed and open

Closed: sign-off of all three revisions from one clean `make signoff` and their `--release` runs (commit d30179c,
runs/2026-12-25-release-1.1.rst); timing in both modes at every corner; the 133 MHz grade's changes within 4%
(0.032%, or 0.042% by sign-off's formula) and proved equivalent to the base's final netlist; the round timer's
agreement with sign-off (within 1 ps); no router run in a round that changes nothing (`nets_rerouted` 0 for the
119 MHz revision) and only the changed nets and the neighbours that the router moved rewired in one that does (45
for the 133 MHz grade); the kit's antenna deck in both forms on the base GDS and on the signed-off 133 MHz GDS; every
extra DRC rule, LU.c and LU.c1 included, on the base GDS and the signed-off 133 MHz GDS, with 0 markers
(runs/2026-12-24-full-deck.rst). The 119 MHz GDS holds the base's layout (`make gds-equal`), so the base's deck runs
cover it.

Open or left out:
- The kit's extra DRC rules take 5 hours 45 minutes on this die, longer than `make signoff`, so the sign-off
  configurations keep `[decks] extra_rules = false` with that time as their reason, and `make full-deck` runs the
  whole deck outside `make signoff` and CI. Its last runs are clean on every GDS (runs/2026-12-24-full-deck.rst).
- `signoff` does not check density, and the block's GDS holds no fill: fill and its density checks are left to the
  chip.
- Mutant 92 (the ring bridge's status request) survives as a control mutant, with its argument in
  doc/verification.rst.
- The flow's own hold figure after its last repair (0.053 ns) is 24 ps better than sign-off's (0.029 ns) on the
  base. The 0.05 ns margin covers the gap.
- `make views-check-bad`, `make antenna-decks-bad`, `make eco-count-bad` and `make gds-equal-bad` are not part of
  `make signoff`. Each was run by hand on an earlier build and failed its bad inputs as required.
- OpenROAD crashed once (segmentation fault in the timer's arrival search) in a development run of the 119 MHz round,
  on its first timing after extraction; the same round ran clean on a second start and in the release runs.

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
| `scripts/` | the project's own checks (placement, scan shift, four-state reset, clock tree, IR feed points, views, ECO count) and reporting scripts |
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
