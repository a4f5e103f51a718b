# Lane tile, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 943 [get_ports clk]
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
# A timing view is written without drivers, because write_timing_model would add the driver to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Registered ports
# Every port except scan_en meets a register just inside the edge, so 560 ps of each cycle is left to the
# top's wiring and the tile keeps 383 ps for a pin buffer and setup. Input and output budgets add up to
# more than a period, so a path through the tile without a register fails here.
set sample_inputs [get_ports {smp_valid smp_depth[*] smp_sof}]
set pose_inputs [get_ports {pose_valid pose_index[*] pose_data[*] lane_id[*]}]
set eviction_inputs [get_ports evt_credit]
set test_inputs [get_ports {rst_n scan_in[*]}]
set registered_inputs [concat $sample_inputs $pose_inputs $eviction_inputs $test_inputs]
set_input_delay {*}$outside -max 560 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# The top clocks its capture registers up to 70 ps after the tile's registers at FF (run r06d), so every
# output holds for 80 ps past the tile's mean clock arrival. The derivation is in the plan, section Tile hold
# budgets.
set registered_outputs [get_ports {smp_credit evt_valid evt_cell[*] evt_depth[*] evt_last scan_out[*]}]
set_output_delay {*}$outside -max 560 $registered_outputs
set_output_delay {*}$outside -min -80 $registered_outputs

# Scan enable
# Functional operation holds scan_en low. Its own paths, for shift and for capture, are timed in the shift
# mode at the 100 MHz test clock.
set_case_analysis 0 [get_ports scan_en]
