include = "signoff/occ_tile.limits.toml"
design = "designs/occ_tile.json"

# Power over the warp of the bench's sustained workload run
power.workload = "test=workload"
power.from_ns = "frame_start_ns"
power.to_ns = "grid_valid_ns"

[files]
synth = "build/occ_tile/1_synth.v"
odb = "build/occ_tile/6_final.odb"
gds = "build/occ_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/occ_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_tile.shift.sdc"]

# Inputs come from the top's registers, outputs go to the top's registers, and 560 ps of each cycle is left
# to the top's wiring
[[timing.port]]
name = "*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The tester's scan pins take 40% of the 100 MHz shift cycle on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Memories of the top, simulated around the tile in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
