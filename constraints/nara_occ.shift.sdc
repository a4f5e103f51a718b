# Nara-OCC top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# Scan chains
# The tester's scan pins get 40% of the 100 MHz shift cycle on each side. Chain 19 is the ring chain.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# Functional ports
# They keep their functional budgets, so that hold at the edge is judged in shift too.
set core_inputs [get_ports {src_tvalid src_tdata[*] src_tuser src_tlast cull_req_valid cull_req_x[*] cull_req_y[*]
                            cull_req_wide cull_req_tall cull_req_depth[*] cull_rsp_ready}]
set core_outputs [get_ports {src_tready cull_req_ready cull_rsp_valid cull_rsp_occluded cull_grid_valid}]
set_input_delay {*}$core_outside -max 470 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 470 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_node_id[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Each reset pin feeds only the first stage of its two-flop synchronizer, which takes both assertion and
# release, so each is bounded to one shift period from its pin and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossing
# The clocks stay asynchronous in shift and chains never cross between them, so the functional crossing
# paths are bounded to one shift period and their hold checks are removed. scan_en is launched by both clocks
# below, so its paths into either clock's registers keep their hold checks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan enable
# scan_en is left free in this mode, so that shift and capture paths are both timed at the test clock. The
# tester drives it with the same 40% of the cycle as the scan pins. It reaches the scan flops and clock gates of
# both clocks, so it takes its delays against each.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
