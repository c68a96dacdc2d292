# round 1: setup at 7.518 ns
# Sign-off's timing of the routed base at 7.518 ns fails 12 register paths,
# the worst into the block exponent's bits (-0.59 ns), then the bank 6 clock
# gate's enable (-0.49 ns), the bank 7 and bank 0 gates' enables and bank
# addresses. Their drivers are weak gates on long wires, so they are sized up
# and like pins are swapped. The resizer's buffer moves fail on this
# database (RSZ-0075 at every attempt, and RSZ-0074 stopped the round), so
# they are not used. The 0.1 ns margin covers the change from the resizer's
# estimate to the extracted wires of the new nets. Gates are not cloned and
# buffers are not removed. Hold is repaired where an endpoint is below
# 0.02 ns.
set ::eco_previous eco_round0
set ::eco_stem eco_round1
source $::env(PROJECT_DIR)/flow/eco_open.tcl

::sarp::routed_repair eco_round1 {
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" \
    -skip_gate_cloning -skip_buffer_removal -verbose

  # bank gate enables
  # Each bank port gate's enable comes from an or2 whose largest size drives
  # the wire across the die, so an enable still under the margin gets a
  # sg13g2_buf_8 beside that driver. The gate cell is dont_touch as a clock
  # driver in the round, which insert_buffer refuses for a load (RSZ-3017),
  # so it is free for the insertion alone.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [get_pins -hierarchical u_engine.bank*.u_bank_port.u_clock_gate.u_cell/GATE] {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$path eq "" || [get_property $path slack] >= 0.1} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    set bank [regsub {^u_engine\.bank\[([0-9])\].*$} [get_full_name $pin] {\1}]
    ::sarp::log "bank $bank gate enable at [format %.3f [get_property $path slack]] ns, buffered beside [$driver getName]"
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    $gate setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name eco_gate_enable_$bank -net_name eco_gate_enable_$bank
    $gate setDoNotTouch 1
  }
  repair_timing -hold -hold_margin 0.02 -verbose
}

source $::env(PROJECT_DIR)/flow/eco_close.tcl
