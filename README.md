# sarp_slice

`sarp_slice` is the range/azimuth compression slice of an airborne SAR signal processor, one of four identical
slices, one per receive channel. It lands a patch of 32 pulses of 256 complex samples in eight 512x64 SRAM banks,
range-compresses each pulse in place by fast convolution as it arrives, azimuth-compresses every range bin's
32-pulse column once the patch is complete, and streams the image out on a 64-bit valid/ready link. A ninth SRAM
holds the references, loaded over a daisy-chained register ring. A 144-bit bus of the neighbouring slice passes
through on its own clock. The block is flat, in IHP SG13G2, with its RTL in SystemVerilog and its flow on
OpenROAD-flow-scripts.

![routed layout](runs/2026-12-24-release.png)

Routed layout of the release run: patch banks 0 to 3 in the west column and 4 to 7 in the east, the reference SRAM
at the centre of the north edge, the logic in the centre column, TopMetal1 straps over the whole die, signal wiring
on Metal5 drawn in blue.

## Status

Release 1.0. Both revisions are signed off. The base revision runs `clk_core` at 115 MHz for the current receiver
front end, and the ECO revision at 119 MHz for the next stepping. `make signoff SIGNOFF_ARGS=--record` built commit
737b0fd from an empty build folder, ran the project's own checks on both databases, and gave SIGNOFF PASS for
`sarp_slice` (29 checks) and for `sarp_slice_eco` (30 checks). `signoff run ... --release` on the same build then
gave SIGNOFF PASS for both (30 and 31 checks). `signoff/pending` is empty. Every figure below comes from that run
(runs/2026-12-24-release.rst) unless the source says otherwise.

| target | specification | base, 115 MHz | ECO, 119 MHz | source |
|---|---|---|---|---|
| core clock | 8.695 ns base, 8.403 ns ECO | setup +0.777 ns, hold +0.029 ns (slow, typical and fast corners, both modes, extracted at maximum and minimum RC, 5% derates) | setup +0.631 ns, hold +0.030 ns | `signoff` slack, 737b0fd |
| slew, capacitance, fanout | library and SRAM limits | no pin over; worst SRAM data pin 0.100 ns against 0.595 ns | no pin over | `signoff` electrical, `scripts/sram_pin_slew.tcl`, 737b0fd |
| range compression | 800 cycles from a pulse's last sample | 653 cycles, also with readout overlapping | same RTL | `test=workload`, `test=gap` |
| azimuth pass and readout | 24,000 cycles | 19,506 cycles | same RTL | `test=workload` |
| smallest gap before a patch | 16,200 cycles plus stalls in row 0 | accepted at exactly 16,200 and at 16,240 with 40 stalled cycles | same RTL | `test=gap` |
| twiddle multipliers | 2 or 3 | 3 | 3 | runs/2026-12-23-multiplier-count.rst |
| cells | about 31,000 planned, 62,000 ceiling | 49,496 synthesized (with ABC buffers), 40,734 in the scan netlist, 53,082 placed, 826,652 um² | 0 of 52,773 instances changed | `signoff` size, `make eco-count`, 737b0fd |
| outline | 1.5:1, die 4.43 to 4.47 mm² | 2,583.36 x 1,723.68 um (1.4987:1, 4.453 mm²), 49.9% placed and routed | same | `signoff` goals |
| static IR drop | 3% per rail | 0.156% (VSS), 0.137% (VDD) at the assumed TopMetal2 feed points | 0.162%, 0.137% | `signoff` ir, 737b0fd |
| power | | 55.95 mW at the workload's activity, typical corner | 57.20 mW at 8.403 ns | `signoff` power, 737b0fd |
| DRC, LVS, antenna | clean | clean, clean, 0 nets (kit's main rules; the extra rules are left out, see below) | clean, clean, 0 | `signoff` drc, lvs, antenna, 737b0fd |
| testbench | every run passes | 11 of 11 runs on the RTL, on the synthesized and on the final netlist | final netlist proved equal to the base's | `signoff` bench, gatesim, equiv |
| coverage | 90% lines and branches | 99.6% lines, 99.1% branches | same RTL | `signoff` coverage |
| mutants | 85% and 70% | 100% (30 of 30), control 95% (19 of 20, survivor 92) | same RTL | `signoff` mutants, doc/verification.rst |
| scan | eight chains by clock | 767 x 5, 764, 290, 402 flops; a shift through every chain passes | passes | `make scan-shift` |
| four-state reset | no control output unknown after reset | passes | same RTL | `make xcheck` |
| clock tree | fanout 8, every sink on a built tree | passes at slow and fast; `clk_core` skew 0.299 ns, SRAM clock 0.81 ns ahead | passes | `make clock-report` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per revision | 48 of 48 read-back items pass | 48 of 48 | `make views` |

## ECO rounds

One round, `eco/round1.tcl`, runs on a copy of the routed base database as the flow variant `eco`
(doc/eco.rst). Timed at 8.403 ns with sign-off's corners, the base failed no class: setup +0.631 ns, hold
+0.029 ns and no pin over a slew, capacitance or fanout limit. The round therefore changed nothing.

| round | instances changed | WNS before | WNS after | TNS before and after | hold before | hold after |
|---|---|---|---|---|---|---|
| 1 | 0 of 52,773 (0.000%) | +0.631 ns | +0.631 ns | 0 | +0.029 ns | +0.030 ns |

WNS is the slow corner in functional mode, hold the fast corner. The round's detailed route rewired 103 nets
although no net was changed. The record is runs/2026-12-24-eco-round1.rst.

## Closed and open

Closed: timing of both revisions in both modes at every corner, the SRAM input slew and the hold margin at
sign-off's RC corners, the SRAM buffers' supply pins, clock net fanout, the last antenna net, mutant 109, and the
hand-off views of both revisions (runs/2026-12-24-release.rst).

Open or left out:
- The kit's extra DRC rules did not finish in over 100 minutes on this die and are left out of every run
  (`[decks] extra_rules = false` in both sign-off configurations), as the release bars leave them out above 10,000
  cells.
- Mutant 92 (the ring bridge's status request) survives as a control mutant, with its argument in
  doc/verification.rst.
- The flow's own hold figure after its last repair (0.053 ns) is 24 ps better than sign-off's (0.029 ns). The
  0.05 ns margin covers the gap in this run.
- The stricter antenna deck that counts only diodes wired below the checked layer was not run on the GDS.
- `make views-check-bad` is not part of `make signoff`. It was run by hand on the base views of the release run and
  failed both bad copies as required.

## Release 1.0

Release 1.0 is commit 737b0fd: every figure of the release comes from its `make signoff` and `--release` runs. The
commits after it change only the documents, the run records, `runs/signoff.csv` with that run's figures, a
comment in `flow/views_model.tcl`, the class names of `scripts/area_breakdown.tcl`, two reporting scripts
(`scripts/timing_table.py`, `scripts/sram_pin_slew.tcl`) and the CI target `eco-lock`, so `make signoff` on the
latest commit builds the same databases.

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
| `eco/` | one script per timing-ECO round |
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
lock,design,bench,coverage,mutants`, the ECO configuration's lock and design checks, and the flow through global placement with the placement checks and
`signoff run --early` on the placed database.

`make signoff` builds the base flow to GDS from a clean checkout, runs the project's own checks (`make scan-shift`,
`make xcheck`, `make clock-report`, `make power-sources-check`) and the base's hand-off views, and starts the base's
`signoff` run. Meanwhile it builds the ECO revision (`make eco`), counts its changed instances (`make eco-count`),
runs the scan shift, clock tree report and feed point check on the ECO database and writes its views, and then
runs the ECO revision's `signoff`. It fails if any step fails. It takes about an hour and a half with 8 threads and
runs outside CI. The views of each revision (`make views`) are the GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF at each corner and the SDC of each mode, under `build/flow/views/`.

Other targets: `make model` (Murphi models, outside CI), `make cases`, `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco`, `make views`, `make eco-count-bad` and
`make views-check-bad` (the two checks on bad inputs).
