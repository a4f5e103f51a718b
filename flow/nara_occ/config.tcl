# Top settings

set design nara_occ

# Synthesis
set synth_vts {L}
set synth_clock_ps 943
set synth_blackboxes {occ_tile}

# Scan
set scan_chains_by_clock {clk {16 17 18} ring_clk {19}}
set sync_first_stage {*/stage1$_DFF_P_}

# Floorplan
set tile_master occ_tile
set build_bank_pattern {build_bank(\d+)}
set cull_bank_pattern {cull_bank(\d+)}
set tile_channel 12.0
set edge_margin 6.48
set south_strip 10.8
set band_height 60.48
set macro_gap 12.0
set macro_row_offset 8.64
set core_margin 1.08
set min_layer M1
set min_signal_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set power_pin_layer M9
set bump_pitch 40.0

# Placement
set place_density 0.60
set repair_dont_use {*_SL}
set max_fanout 24
