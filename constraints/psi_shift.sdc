# Imager, scan shift mode
source /opt/signoff/sdc.tcl

set shift_period 50.0
set port_budget 20.0
# Functional period of the core, which bounds the crossings in both modes.
# As in the functional constraints, the reader sets clk_period for a grade
# other than the 115 MHz one.
if {![info exists clk_period]} {
  set clk_period 8.70
}

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset ports drive the registers past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core side ports, 20 ns outside
set clk_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n pix_valid pix_first pix_data[*] pix_strobe[*] pix_stamp[*] res_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {res_valid res_height[*] res_albedo[*] res_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $port_budget $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set_output_delay {*}$clk_outside -max $port_budget $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# Ring side ports, 20 ns outside
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Clock crossings
# Each chain stays in one clock, and the functional crossings still go
# through psi_sync or held data. Bound the core-to-ring wires by the core's
# functional period instead of timing them as synchronous paths.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the ring-to-core wires.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between the two clocks, which the tester runs apart.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
