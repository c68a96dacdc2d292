include = "signoff/sarp_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/work/results/ihp-sg13g2/sarp_slice/base/1_2_yosys.v"
odb = "build/flow/work/results/ihp-sg13g2/sarp_slice/base/6_final.odb"
gds = "build/flow/work/results/ihp-sg13g2/sarp_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sarp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarp_slice_shift.sdc"]

# scan is inserted by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis"
