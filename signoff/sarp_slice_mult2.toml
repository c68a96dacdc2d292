# the testbench with two twiddle multipliers: make mult2-rtl writes the RTL copy and its design file
include = ["signoff/sarp_slice.limits.toml"]
design = "build/mult2-bench/design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# code that only two multipliers elaborate
[[fault]]
patch = "tests/cases/faults/mult2_pairs_index.patch"
build = "make mult2-rtl"
fails = "bench:run/test=workload"
