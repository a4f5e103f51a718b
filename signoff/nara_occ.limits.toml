# Nara-OCC top: limits from the Nara-OCC requirements
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis
[power.macro_mw]
fakeregfile_128x64 = 5.0
fakeram_256x64 = 7.0

# Core and ring clocks, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Source stream from the L2 agent
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Cull port to the abutting binner
[[timing.port]]
name = "cull_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Register ring, in and out, each with valid and ready
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Warp time of one eye
[[goal]]
figure = "bench_warp_cycles"
max = 8300

# Outline at RTL freeze: two rows of four tiles with channels of at most 12 um, the SRAM band and the south strip
[[goal]]
figure = "die_area_um2"
max = 91561
