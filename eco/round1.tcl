# round 1: setup at 8.403 ns
# Only the setup misses that the base shows at the ECO period are repaired,
# by sizing, buffering and swapping like pins. Gates are not cloned and
# buffers are not removed. Hold is repaired where an endpoint is below
# 0.02 ns. repair_design is not run, because on a routed database it fails
# to build trees from the stale global routes (RSZ-0074).
set ::eco_previous eco_round0
set ::eco_stem eco_round1
source $::env(PROJECT_DIR)/flow/eco_open.tcl

::sarp::routed_repair eco_round1 {
  repair_timing -setup -setup_margin 0.03 -sequence "sizeup,sizedown,swap,buffer,split" \
    -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.02 -verbose
}

source $::env(PROJECT_DIR)/flow/eco_close.tcl
