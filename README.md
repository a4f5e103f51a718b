# Nara-OCC

Nara-OCC is the reprojected-depth occlusion culler of a headset GPU, one per eye, built as an ASAP7 hard macro
at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). At frame start it warps the previous frame's depth by the new head
pose into a conservative 64 x 64 grid of maximum depths, fills its holes, and then answers the binner's
occlusion queries on the cull port. It has two levels: the top `nara_occ`, with twelve SRAMs, and eight
hardened lane tiles `occ_tile`.

<img src="runs/img/r03_nara_occ_place.png" width="260" alt="nara_occ after placement: eight tiles, the SRAM band in the north">

**Status: not signed off.** The lane tile `occ_tile` is signed off on its own (SIGNOFF PASS, run r04b).
The top `nara_occ` is synthesized and placed at 943 ps, but its clock tree, routing, GDS and sign-off run have
not been made, so the macro as a whole is open. Figures come from commit `fa8a73f` and the runs named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 943 ps, 28 ps setup uncertainty, 5% OCV | setup +29.2 ps, hold at FF +4.5 ps, extracted | r04b |
| Core clock at SS, top | the same | placed WNS -27.0 ps (estimated wires, ideal clocks) | r03 |
| Warp time of one eye | at most 8,300 cycles (about 8,200) | 8,229 cycles | bench `+test=workload` |
| Evictions, workload | reported (DR-14) | 4,405 with 12 entries | bench `+test=workload` |
| Tile cells | 24,000 planned, 48,000 limit | 26,610 after synthesis, 28,416 placed | r04b |
| Top cells | 15,000 planned, 30,000 limit | 28,699 after synthesis, tiles excluded | r03 |
| Clock insertion delay | at most 595 ps from the corner pin | tile alone 253 ps from its pin; top tree not built | r04b |
| Clock skew | at most 100 ps | tile alone 35.7 ps; through both levels not measured | r04b |
| SLVT share | at most 28% of cells per level | tile 0.30%, top 0% (placed) | r04b, r03 |
| Static IR drop | 0.4% tile, 2.6% top | tile 0.22%; top not measured | r04b |
| Register placement | each lane register within two rows of its site | 0 rows, with the registers held fixed (r01) | r04b |
| Sign-off | SIGNOFF PASS at every level | `occ_tile` PASS; `nara_occ` not run | r04b |

## What is closed and what is open

Closed: the specification and the reference model, the RTL of both levels, the bench (six runs, all pass),
coverage and mutants at both levels, the constraints of the `func` and `shift` modes, the flow of both levels
through detailed placement, and the tile from RTL to GDS with a whole sign-off run that passes.

Open: the top's clock trunk from the corner pin (the stock tree misses the 595 ps insertion target, see
`flow/nara_occ/cts.tcl`), its routing, GDS and sign-off run, flat timing across both levels, the top's IR drop,
and the crossbar's one-cycle grant loop, which is 27 ps short at placement (r03). The lane registers are held
fixed through repair, so the two-row check cannot yet fail. No whole run of the top exists yet, so
no miss of it is listed in `signoff/pending`.

## Using it

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS from that command counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-checks, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the flow of both levels through detailed placement, the
early sign-off of both levels on their placed databases, the floorplan and scan check, and the scan shift
simulation of both levels. It ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make occ_tile-detail_place` | tile synthesis, scan, floorplan, power grid, pins, placement in `build/occ_tile/` |
| `make occ_tile-abstract` | the tile's LEF and Liberty (SS, TT, FF) for the top, from the placed tile |
| `make occ_tile-finish`, `make occ_tile-views` | the tile's clock tree, routing, GDS, netlist, SPEF, and its views from the routed tile |
| `signoff run signoff/occ_tile.toml` | the tile's whole sign-off run |
| `make nara_occ-detail_place` | the same for the top, with the tiles as hardened blocks |
| `make check-xprop`, `make check-scan-LEVEL`, `make check-vt LEVEL=... STAGE=...`, `make check-clock-tree` | the project's own checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Each stage keeps a database in `build/LEVEL/` and runs again only when the content of one of its inputs has
changed. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation plan, design review |
| `rtl/`, `sim/` | RTL, one module per file, and the simulation models of the SRAMs and the clock-gate cell |
| `tb/` | the self-checking bench `nara_occ_tb` |
| `model/`, `tests/cases/` | the reference model, its case generator and the generated cases |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, flow stages and settings by level, own checks |
| `signoff/`, `designs/` | sign-off configurations (the limits are the specification's) and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
