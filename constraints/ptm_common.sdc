# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports -filter "direction == output" {rd*_rsp_* rd*_req_ready}]
set_load 10 [get_ports {hreadyout hresp hrdata* irq}]
set_load 5 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# stream input
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core -max 364 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 364 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# read ports
set read_inputs [get_ports -filter "direction == input" {rd0_* rd1_* rd2_* rd3_*}]
set read_outputs [get_ports -filter "direction == output" {rd0_* rd1_* rd2_* rd3_*}]
set_input_delay {*}$core -max 455 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 455 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs

# ahb-lite and interrupt
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$bus -max 1100 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1100 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# test ports, chains 0 to 7 on clk and chain 8 on hclk
set_input_delay {*}$core -max 455 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$bus -max 455 [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 455 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$bus -max 455 [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[8]}]
# scan_en and test_mode settle long before a shift or capture edge, so they arrive at the edge
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$bus 0 -add_delay [get_ports {scan_en test_mode}]

# core reset
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asynchronous and feeds only the reset synchronizer, so it is bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1_reg/D}]
# the synchronizer samples rst_n at any time, so a hold check on it has no meaning
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1_reg/D}]

# clk and hclk crossings
# configuration crosses as a held word qualified by a synchronized toggle, and the word must
# settle within one core period so that it is stable before the toggle arrives
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# status crosses back the same way, bounded to the same period to keep the word's skew small
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hclk is asynchronous to clk, so a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk is asynchronous to hclk, so a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
