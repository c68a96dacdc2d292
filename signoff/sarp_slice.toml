include = ["signoff/sarp_slice.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
work = "build/flow/work"
variant = "base"

[files]
synth = "$work/results/ihp-sg13g2/sarp_slice/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/sarp_slice/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/sarp_slice/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The SRAM views state A_DOUT's max_capacitance as 6.4e-14 in a library whose
# capacitance unit is the picofarad, a limit that no load meets. The SDC holds
# these pins to 0.064 pF, the datasheet's 64 fF.
[[timing.macro_pin]]
name = ["u_engine.bank*.u_bank_port.u_sram.u_macro/A_DOUT*", "u_engine.u_ref_store.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT max_capacitance 6.4e-14 in picofarads; the SDC holds the pins to 64 fF"

[[mode]]
name = "func"
sdc = ["constraints/sarp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarp_slice_shift.sdc"]

# scan ports in functional mode: the chains' end flops are real paths there, held to 40% of the fastest
# functional period (the fabric clock's) on every chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.666]
output_ns = [0.0, 2.666]

# scan is inserted by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis"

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

# power recovery of release 1.2, at the workload's activity: clock network 40%
# and total power 15% below release 1.1's signed-off base (20.93 and 55.95 mW),
# with no more standard-cell area than its 826,652 um2
[[goal]]
figure = "clock_power_mw"
max = 12.5

[[goal]]
figure = "power_mw"
max = 47.5

[[goal]]
figure = "cell_area_um2"
max = 826652

# The kit's extra DRC rules take 5 h 45 min on this 4.4 mm2 die (make
# full-deck on the base GDS: the latch-up rules LU.c and LU.c1 alone took
# 5 h 41 min on one core), longer than make signoff itself, so they are left
# out here as the release bars leave them out above 10,000 cells. make
# full-deck runs them on their own.
[decks]
extra_rules = false
