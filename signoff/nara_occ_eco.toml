# Release 1.2: the cull margin as an engineering change on release 1.1's routed top
include = ["signoff/nara_occ.limits.toml", "signoff/nara_occ.power.toml", "build/nara_occ_eco/frozen_removed.toml"]
name = "nara_occ_eco"
design = "designs/nara_occ_eco.json"

# Power over the warp of the bench's sustained workload run
power.workload = "test=workload"
power.from_ns = "frame_start_ns"
power.to_ns = "grid_valid_ns"

[files]
synth = "build/nara_occ_eco/1_synth.v"
odb = "build/nara_occ_eco/6_final.odb"
gds = "build/nara_occ_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nara_occ.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nara_occ.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Every port, in both modes: scan pins get 300 ps of the core cycle in func and 4 ns of the 10 ns test
# cycle in shift, and the functional ports keep their budgets from the specification in shift too
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Lane tiles, hardened at their own level
[[macro]]
name = "occ_tile"
lef = "build/occ_tile/occ_tile.lef"
gds = "build/occ_tile/6_final.gds"
lib = { slow = "build/occ_tile/occ_tile_SS.lib", typical = "build/occ_tile/occ_tile_TT.lib", fast = "build/occ_tile/occ_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Clock-domain crossings between the core clock and the ring clock, and the two reset inputs (specification,
# sections Clocks and resets, Pose transfer)
[[crossing]]
scheme = "synchroniser"
from = ["u_pose_cdc.pose_ack", "u_pose_cdc.status_req", "u_ring_node.pose_req", "u_ring_node.status_ack"]
reason = "four-phase request and acknowledge of the pose and status transfers, each a register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_pose", "u_ring_node.transfer_enables", "u_ring_node.transfer_margin", "u_ring_node.transfer_coef", "u_ring_node.transfer_clear_error"]
to = ["u_pose_cdc.slot_pose", "u_pose_cdc.pose_enables", "u_pose_cdc.pose_margin", "u_pose_cdc.pose_coef", "u_pose_cdc.pose_clear_error"]
reason = "the ring node holds its transfer register from the request until the acknowledge has fallen; the core takes it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_pose_cdc.status_data"]
to = ["u_ring_node.status_shadow"]
reason = "the core holds the status word from the request until the acknowledge has fallen; the ring node loads it when the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "core reset, asynchronous to the core clock, into its reset synchronizer; assertion is synchronized too"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
reason = "ring reset, asynchronous to the ring clock, into its reset synchronizer; assertion is synchronized too"

# The change against release 1.1's routed top before fill, which is also the change's start
# The gates that the change sweeps from the old cones are listed under except by the change's own script, in
# build/nara_occ_eco/frozen_removed.toml, since their names come from the start database.
[frozen]
start = "build/nara_occ/5_2_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds the cull margin to release 1.1's routed top and keeps its boundary and every placed cell"

# The change's own targets, set before its first run on the released database
# About 110 registers and 500 gates of new logic, with the release's rounds for timing and hold, in a top of
# 41,911 cells and 42,800 nets.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
