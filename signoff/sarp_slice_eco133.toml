include = ["signoff/sarp_slice.limits.toml", "signoff/power_sources.toml"]
name = "sarp_slice_eco133"
design = "design.json"
patience = 4

[vars]
work = "build/flow/work"
base = "$work/results/ihp-sg13g2/sarp_slice/base"
grade = "$work/results/ihp-sg13g2/sarp_slice/eco133"

# The ECO is compared with the base revision's final netlist, which already
# holds the scan chains.
[files]
synth = "$base/6_final.v"
odb = "$grade/6_final.odb"
gds = "$grade/6_final.gds"

# routed base revision
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The SRAM views state A_DOUT's max_capacitance as 6.4e-14 in a library whose
# capacitance unit is the picofarad, a limit that no load meets. The SDC holds
# these pins to 0.064 pF, the datasheet's 64 fF.
[[timing.macro_pin]]
name = ["u_engine.bank*.u_bank_port.u_sram.u_macro/A_DOUT*", "u_engine.u_ref_store.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT max_capacitance 6.4e-14 in picofarads; the SDC holds the pins to 64 fF"

# 133 MHz core clock
[[mode]]
name = "func"
sdc = ["constraints/sarp_slice_func.sdc"]
vars = { PERIOD = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/sarp_slice_shift.sdc"]
vars = { PERIOD = "7.518" }

# scan ports in functional mode: the chains' end flops are real paths there, held to 40% of the fastest
# functional period (the fabric clock's) on every chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.666]
output_ns = [0.0, 2.666]

# The base revision's final netlist already holds the scan flops and chains,
# so equivalence compares them too.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chain stitching are added by the flow after synthesis, and the base's final netlist holds them"

# ring to core crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.message_req", "u_ring_bridge.message_ack", "u_ring_bridge.status_req", "u_ring_bridge.status_ack"]
reason = "request and acknowledge of the two handshakes between the ring and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.message_hold", "u_ring_bridge.status_hold"]
reason = "held message and status words, taken only once the synchronised request shows them stable"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n", "rst_ring_n"]
modes = ["func"]
reason = "reset inputs, asserted and released through a two-flop synchroniser of each clock they reach (rst_ring_n also on clk_core for IDLE_LIMIT)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers and the tester holds the resets inactive"

# The bench runs the core clock at design.json's 8.695 ns, so the workload
# for power and IR drop is given the grade's period. The first
# +period_ns on the command line is the one that the bench reads.
[power]
workload = "test=workload +period_ns=7.518"

# The kit's extra DRC rules take 5 h 45 min on this 4.4 mm2 die (make
# full-deck on the base GDS: the latch-up rules LU.c and LU.c1 alone took
# 5 h 41 min on one core), longer than make signoff itself, so they are left
# out here as the release bars leave them out above 10,000 cells. make
# full-deck runs them on their own.
[decks]
extra_rules = false

# grade targets
[[goal]]
figure = "period_ns"
max = 7.518

# Changed instances over the base revision's count. synth_cells counts the
# cells of files.synth, the base's final netlist, without the SRAMs and
# without fill, tap and antenna cells, as the frozen check's figures do. An
# instance that is both resized and moved counts twice here, and a swap of
# like pins does not show in these figures at all; scripts/eco_count.tcl
# counts each changed instance once, swaps included.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / synth_cells"
max = 4.0
