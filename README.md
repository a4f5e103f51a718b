# Nara-OCC

Nara-OCC is the reprojected-depth occlusion culler of a headset GPU, one per eye, built as an ASAP7 hard macro
at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). At frame start it warps the previous frame's depth by the new head
pose into a conservative 64 x 64 grid of maximum depths, fills its holes, and then answers the binner's
occlusion queries on the cull port. It has two levels: the top `nara_occ`, with twelve SRAMs, and eight
hardened lane tiles `occ_tile`.

<img src="runs/img/r02_nara_occ_place.png" width="260" alt="nara_occ after placement: eight tiles, the SRAM band in the north">

**Status: not signed off.** Both levels are synthesized at full size and placed at 943 ps. Clock trees,
routing, GDS and a whole sign-off run have not been made yet. The figures below come from the runs named in
the table, on commit `8980c35`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps, 28 ps setup uncertainty, 5% OCV | placed WNS: tile +100.0 ps, top +5.2 ps (estimated wires, ideal clocks) | r02 |
| Warp time of one eye | at most 8,300 cycles (about 8,200) | 8,229 cycles | bench `+test=workload` |
| Evictions, workload | none (DR-14: reported) | 4,405 with 12 entries | bench `+test=workload` |
| Tile cells | 24,000 planned, 48,000 limit | 29,637 after synthesis | r02 |
| Top cells | 15,000 planned, 30,000 limit | 28,699 after synthesis (tiles excluded) | r02 |
| Clock insertion delay | at most 595 ps from the corner pin | not measured, no clock tree yet | |
| Clock skew | at most 100 ps | not measured | |
| SLVT share | at most 28% of cells per level | 0% at both levels after placement | r02 |
| Static IR drop | 3% per rail (0.4% tile, 2.6% top) | not measured | |
| Register placement | each lane register within two rows of its site | largest move 0 rows (registers held fixed, see r02) | r02 |
| Sign-off | SIGNOFF PASS at every level | function checks pass (lock, design, bench, coverage, mutants); nothing later run | CI |

## What is closed and what is open

Closed: the specification and the reference model, the RTL of both levels, the bench (six runs, all pass),
line and branch coverage and mutants at both levels, constraints for the `func` and `shift` modes, and the
flow through detailed placement at both levels with the early sign-off checks passing.

Open: the clock trees, routing, GDS and hand-off views, a whole `signoff run` at each level, IR drop, and the
insertion-delay and skew targets. `signoff/pending` lists each known miss with its figure.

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
| `make occ_tile-abstract` | the tile's LEF and Liberty (SS, TT, FF) for the top |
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
