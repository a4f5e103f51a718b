# Nara-OCC top, functional mode

source /opt/signoff/sdc.tcl

# Core and ring clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views are typical-only, so their delays take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Drivers and loads
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Source stream from the L2 agent
set source_inputs [get_ports {src_tvalid src_tdata[*] src_tuser src_tlast}]
set_input_delay {*}$core_outside -max 470 $source_inputs
set_input_delay {*}$core_outside -min 0 $source_inputs
set_output_delay {*}$core_outside -max 470 [get_ports src_tready]
set_output_delay {*}$core_outside -min 0 [get_ports src_tready]

# Cull port to the binner
set cull_inputs [get_ports {cull_req_valid cull_req_x[*] cull_req_y[*] cull_req_wide cull_req_tall
                            cull_req_depth[*] cull_rsp_ready}]
set cull_outputs [get_ports {cull_req_ready cull_rsp_valid cull_rsp_occluded cull_grid_valid}]
set_input_delay {*}$core_outside -max 330 $cull_inputs
set_input_delay {*}$core_outside -min 0 $cull_inputs
set_output_delay {*}$core_outside -max 330 $cull_outputs
set_output_delay {*}$core_outside -min 0 $cull_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_node_id[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan pins
# They carry no function in this mode and get 300 ps, room for the run from the far lanes to the west edge.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 300 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 300 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 300 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# Scan enable
# Functional operation holds scan_en low. Its own paths, for shift and for capture, are timed in the shift
# mode at the 100 MHz test clock.
set_case_analysis 0 [get_ports scan_en]

# Resets
# Each reset pin feeds only the first stage of a two-flop synchronizer, so it is bounded to one core period
# from its pin and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossing
# Pose and status words cross in a four-phase handshake through two-flop synchronizers and stay stable
# while the request is seen, so the data is bounded to one core period and its hold checks are removed.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
