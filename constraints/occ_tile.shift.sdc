# Lane tile, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Scan chains
# The tester's scan pins get 40% of the 100 MHz shift cycle on each side.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets, so that hold at the edge is judged in shift too.
set functional_inputs [get_ports {rst_n smp_valid smp_depth[*] smp_sof pose_valid pose_index[*] pose_data[*]
                                  lane_id[*] evt_credit}]
set_input_delay {*}$outside -max 560 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {smp_credit evt_valid evt_cell[*] evt_depth[*] evt_last}]
set_output_delay {*}$outside -max 560 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Scan enable
# scan_en is left free in this mode, so that shift and capture paths are both timed at the test clock. The
# tester drives it with the same 40% of the cycle as the scan pins.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
