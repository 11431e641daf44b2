# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift holds scan enable high
set_case_analysis 1 [get_ports scan_en]
# test mode enables every clock gate and holds the synchronized resets inactive
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports s_axis_tready]
set_load 10 [get_ports -filter "direction == output" {rd*_rsp_* rd*_req_ready}]
set_load 10 [get_ports {hreadyout hresp hrdata* irq}]
set_load 5 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# core clock ports
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast rd*_req_valid rd*_req_octave* rd*_req_col* rd*_req_row* rd*_req_last rd*_rsp_ready scan_en test_mode}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready rd*_req_ready rd*_rsp_valid rd*_rsp_data* rd*_rsp_last rd*_rsp_error}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ahb clock ports
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[8]}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq scan_out[8]}]
set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 2000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# core reset
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asynchronous and feeds only the reset synchronizer, so it is bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1_reg/D}]
# the synchronizer samples rst_n at any time, so a hold check on it has no meaning
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1_reg/D}]

# clk and hclk crossings
# the tester runs both clocks from separate sources, so the functional crossings stay bounded
# by the core period as in functional operation
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the tester runs both clocks from separate sources, so the functional crossings stay bounded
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
