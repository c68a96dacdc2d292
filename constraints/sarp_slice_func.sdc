# core period, set to 8.403 by the ECO revision
if {![info exists ::PERIOD]} {
  set ::PERIOD [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.695}]
}
set fabric_period 6.666
set ring_period 40.0

# clocks
create_clock -name clk_core -period $::PERIOD [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# setup uncertainty is 3% of each period, rounded up to the picosecond
# The core clock keeps the base period's figure (0.261 ns) at the ECO period.
foreach {clock period} [list clk_core 8.695 clk_fabric $fabric_period clk_ring $ring_period] {
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# clock gate enables in the flow
# Sign-off extracts the slow corner at maximum RC, 12% over the flow's own
# extraction, and the enables of the bank ports' gates cross half the die
# from the crossbar. The flow keeps 0.7 ns more setup margin on every gate:
# 0.5 ns for the extraction, and 0.2 ns by which the clock tree of
# sg13g2_buf_4 and sg13g2_buf_8 moved the bank gates' clock further ahead
# of the registers that launch their enables (1.51 against 1.29 ns).
if {![info exists ::env(SIGNOFF_MODE)]} {
  set gate_uncertainty [expr {ceil(30.0 * 8.695) / 1000.0 + 0.7}]
  set_clock_uncertainty -setup $gate_uncertainty [get_pins -hierarchical *clock_gate.u_cell/CLK]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# The flow leaves scan_en free, so that the shift paths get their hold
# repair. Sign-off holds it low in this mode.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a picofarad
# library. The pins are held to the datasheet's 64 fF here instead.
set_max_capacitance 0.064 [get_pins -hierarchical *u_macro/A_DOUT*]

# A weak gate driving a long net to a clock gate's enable had a 1.6 ns slew,
# so every net is held to 1.5 ns.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set ring [at_mean_arrival clk_ring]

# samples from the down-converter
set samples [get_ports {smp_valid smp_start smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max [expr {ceil(404.6 * $::PERIOD) / 1000.0}] $samples
set_input_delay {*}$core -min 0.0 $samples

# image link and event strobes
set link_budget [expr {ceil(499.8 * $::PERIOD) / 1000.0}]
set_input_delay {*}$core -max $link_budget [get_ports img_ready]
set_input_delay {*}$core -min 0.0 [get_ports img_ready]
set link_outputs [get_ports {img_valid img_data[*] img_last img_exponent[*] evt_pulse_done evt_error}]
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# pass-through bus
set_input_delay {*}$fabric -max 3.6 [get_ports {pt_in[*]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$fabric -max 3.0 [get_ports {pt_out[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {pt_out[*]}]

# reference load ring
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports
# Chains 0 to 5 run on clk_core, chain 6 on clk_fabric and chain 7 on clk_ring.
# Their ports keep 40% of the period of their own clock in this mode too, so
# that every chain end has a bound.
foreach {bits arrival period} [list {0 1 2 3 4 5} $core $::PERIOD 6 $fabric $fabric_period 7 $ring $ring_period] {
  set budget [expr {0.4 * $period}]
  foreach bit $bits {
    set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$bit\]"]
  }
}

# scan enable in the flow
# The tester moves scan_en at 40% of the 20 ns shift period, which leaves
# 12 ns to the flops. The flow times it from each clock with those 12 ns,
# which is a negative input delay on the faster clocks, and cuts its launch
# from the other two clocks, since only a flop's own clock is real.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set clocks {clk_core clk_fabric clk_ring}
  foreach clock $clocks arrival [list $core $fabric $ring] period [list $::PERIOD $fabric_period $ring_period] {
    set_input_delay {*}$arrival -max [expr {$period - 12.0}] -add_delay [get_ports scan_en]
    set_input_delay {*}$arrival -min 0.0 -add_delay [get_ports scan_en]
    set others [get_clocks [lsearch -all -inline -not $clocks $clock]]
    set_false_path -from [get_clocks $clock] -through [get_ports scan_en] -to $others
  }
}

# asynchronous resets
# Each reset is asserted and released through the two-flop synchroniser of its
# domain, so the port only needs a bound of one period of the synchroniser's
# clock. rst_ring_n also feeds a synchroniser on clk_core, which resets the
# IDLE_LIMIT register, so its bound is the core period. Hold is not checked
# at sign-off, because the input is asynchronous to every clock. The flow
# times the hold from the port as the shift mode does, so that the
# synchroniser inputs get the hold repair that the shift mode needs.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $::PERIOD
set_max_delay -ignore_clock_latency -from [get_ports rst_fabric_n] $fabric_period
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] $::PERIOD
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n rst_ring_n}]
} else {
  set_input_delay {*}$core -min 0.0 [get_ports {rst_core_n rst_ring_n}]
  set_input_delay {*}$fabric -min 0.0 [get_ports rst_fabric_n]
  set_input_delay {*}$ring -min 0.0 -add_delay [get_ports rst_ring_n]
}

# ring and core crossing
# The ring bridge passes a request and an acknowledge through two-flop
# synchronisers and holds its data register steady until the far side has
# answered. Each crossing is bounded to one core period, which keeps the held
# data ahead of the synchronised request. Hold is not checked across it.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $::PERIOD
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $::PERIOD
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
