set shift_period 20.0

# clocks
# Every clock port carries its own 50 MHz shift clock from the tester, and the
# three stay asynchronous.
foreach clock {clk_core clk_fabric clk_ring} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
  set_clock_uncertainty -setup [expr {ceil(30.0 * $shift_period) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# The tester holds scan_mode and scan_en high for the whole shift, which
# selects the scan inputs and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# tester strobes
# Every port is driven and strobed at 40% of the shift period, against the
# clock of the chain or interface behind it. The resets are held inactive by
# the tester and reach every flop directly while scan_mode bypasses the
# synchronisers, so they are timed like data here.
set budget [expr {0.4 * $shift_period}]
set core_inputs [get_ports {rst_core_n smp_valid smp_start smp_i[*] smp_q[*] img_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {img_valid img_data[*] img_last img_exponent[*] evt_pulse_done evt_error scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_inputs [get_ports {rst_fabric_n pt_in[*] scan_in[6]}]
set fabric_outputs [get_ports {pt_out[*] scan_out[6]}]
set ring_inputs [get_ports {rst_ring_n ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
foreach {arrival inputs outputs} [list $core $core_inputs $core_outputs $fabric $fabric_inputs $fabric_outputs $ring $ring_inputs $ring_outputs] {
  set_input_delay {*}$arrival -max $budget $inputs
  set_input_delay {*}$arrival -min 0.0 $inputs
  set_output_delay {*}$arrival -max $budget $outputs
  set_output_delay {*}$arrival -min 0.0 $outputs
}

# ring and core crossing
# The bridge's synchronisers and held data register still join the two
# domains, and their clocks stay asynchronous while shifting. The crossing
# keeps a bound of one shift period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $shift_period
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $shift_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
