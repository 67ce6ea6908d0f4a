# Imager, functional mode
source /opt/signoff/sdc.tcl

# The core period is that of the 115 MHz grade unless the reader has set the
# global clk_period first, as synthesis, the flow and sign-off do for the
# 140 MHz grade (7.14 ns). A clk_period local to a proc is not seen here.
if {![info exists clk_period]} {
  set clk_period 8.70
}
set ring_period 50.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan shift is off in functional use, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in functional use, so resets go through the synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Pixel input, west edge
set clk_outside [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_valid pix_first pix_data[*] pix_strobe[*] pix_stamp[*]}]
set_input_delay {*}$clk_outside -max 3.9 $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs

# Result stream, east edge
set result_outputs [get_ports {res_valid res_height[*] res_albedo[*] res_last}]
set_input_delay {*}$clk_outside -max 5.65 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 5.65 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# Register ring, north edge
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, south edge, 40% of their clock outside
set scan_core_ports [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_core_ports
set_input_delay {*}$clk_outside -min 0.0 $scan_core_ports
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_core_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# Resets
# rst_n and ring_rst_n are asynchronous inputs. Each is asserted at any time and
# released through its own two-flop synchronizer, so it gets no port delay and
# only a bound on its wire to the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer takes care of removal, so the raw resets have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
# clk and ring_clk are asynchronous and every crossing goes through psi_sync or
# held data. Bound the core-to-ring wires by the core period instead of timing
# them as synchronous paths.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the ring-to-core wires.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
