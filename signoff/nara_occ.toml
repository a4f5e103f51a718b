include = "signoff/nara_occ.limits.toml"
design = "designs/nara_occ.json"

[files]
synth = "build/nara_occ/1_synth.v"
odb = "build/nara_occ/6_final.odb"
gds = "build/nara_occ/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
