# Lane tile settings

set design occ_tile

# Synthesis
set synth_vts {L}
set synth_clock_ps 943
set synth_blackboxes {}

# Scan
set scan_chains_by_clock {clk {0 1}}
set sync_first_stage {*/stage1$_DFF_P_}

# Floorplan
set core_utilization 0.58
set core_aspect 2.0
set core_margin 1.08
set min_layer M1
set min_signal_layer M2
set max_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set power_pin_layer M5
set strap_pitch 5.4

# Placement
set place_density 0.66
set repair_dont_use {*_SL}
set max_fanout 24
set register_column_limit_rows 2
