# round 1: setup at 7.518 ns
# Sign-off's timing of the routed base at 7.518 ns fails 42 register paths,
# the worst into the block exponent's bits (-0.63 ns), then the crossbar's
# read addresses, the bank 5 clock gate's enable and the read candidate.
# Their drivers are weak gates on long wires, so they are sized up and
# buffered, and like pins are swapped. The 0.1 ns margin covers the change
# from the resizer's estimate to the extracted wires of the new nets. Gates
# are not cloned and buffers are not removed. Hold is repaired where an
# endpoint is below 0.02 ns.
set ::eco_previous eco_round0
set ::eco_stem eco_round1
source $::env(PROJECT_DIR)/flow/eco_open.tcl

::sarp::routed_repair eco_round1 {
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer,split" \
    -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.02 -verbose
}

source $::env(PROJECT_DIR)/flow/eco_close.tcl
