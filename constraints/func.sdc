# CLOCKS
create_clock -name clk -period 941.176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the test mode low, which closes
# the clock gates' test enables and the reset synchronizer's bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# FFT STREAMS
set fft_inputs [get_ports {fft0_* fft1_* fft2_* fft3_*}]
set_input_delay {*}$compute -max 376 $fft_inputs
set_input_delay {*}$compute -min 0 $fft_inputs

# SUM BEAM
set_output_delay {*}$compute -max 423 [get_ports sum_*]
set_output_delay {*}$compute -min 0 [get_ports sum_*]

# STEERING
set_output_delay {*}$compute -max 518 [get_ports steer_*]
set_output_delay {*}$compute -min 0 [get_ports steer_*]

# AHB
# hresetn is released synchronously by the fabric, so it is timed with the
# AHB inputs.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS
# No flop takes its scan input while scan_en is low, and scan_out carries
# only the last flop of a chain. Both get half a compute period.
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute -max 470 $compute_scan_inputs
set_input_delay {*}$compute -min 0 $compute_scan_inputs
set_output_delay {*}$compute -max 470 $compute_scan_outputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs
set_input_delay {*}$fabric -max 470 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 470 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS RESET
# rst_n asserts asynchronously and is released through the two-flop reset
# synchronizer, so its paths are bounded by one compute period and get no
# hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends on a two-flop
# synchronizer or on held data qualified by one, so it is bounded by one
# compute period and gets no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
