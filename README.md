# Nara-OCC

Nara-OCC is the reprojected-depth occlusion culler of a headset GPU, one per eye, built as an ASAP7 hard macro
at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). At frame start it warps the previous frame's depth by the new head
pose into a conservative 64 x 64 grid of maximum depths, fills its holes, and then answers the binner's
occlusion queries on the cull port. It has two levels: the top `nara_occ`, with twelve SRAMs, and eight
hardened lane tiles `occ_tile`.

<img src="runs/img/r10_nara_occ_final.png" width="260" alt="nara_occ routed: M2 to M7 of the top and its eight tiles, the SRAM band in the north">

**Status: not signed off.** Figures are from commit `6299c0f` (runs r10a to r10e), built from an empty build
folder, unless the table names an older run. The lane tile `occ_tile` passes its whole sign-off run (SIGNOFF PASS,
run r10a, whose layout is byte for byte that of run r07e). The top `nara_occ` with the RTL changes after run r06d is routed, and after its ECO it meets setup and
hold at every corner and the slew limits (run r10e). Its whole sign-off run still fails on clock slew at TT and
on the static drop at the tiles, and the clock tree check through both levels fails on skew. Each miss is in
`signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 943 ps, 28 ps setup uncertainty, 5% OCV | setup +8.7 ps, hold at FF +13.3 ps, extracted | r10a |
| Core clock at SS, top | the same | setup +0.3 ps, hold at FF +2.2 ps, at SS +14.2 ps, at TT +11.9 ps, extracted | r10e |
| Core clock, flat through both levels | the same | func: setup at SS +0.3 ps, hold at FF +0.5 ps; shift: setup +4,414 ps, hold at FF +0.5 ps (FLAT_TIMING PASS) | r10e |
| Warp time of one eye | at most 8,300 cycles (about 8,200) | 8,231 cycles | bench `+test=workload` |
| Evictions, workload | reported (DR-14) | 4,405 with 12 entries | bench `+test=workload` |
| Tile cells | 24,000 planned; 72,000 logic cells allowed (1.5 times the `cells` setting of 48,000, buffers and ties aside) | 26,610 after synthesis, 30,676 in the routed tile | r10a |
| Top cells | 15,000 planned; 45,000 logic cells allowed (1.5 times the `cells` setting of 30,000, buffers and ties aside) | 30,595 after synthesis, 41,527 in the routed top, tiles excluded | r10e |
| Clock insertion delay | at most 595 ps from the corner pin | 574.6 ps, both levels routed and extracted | r10e |
| Clock skew | at most 100 ps | 107.2 ps over 34,624 flops of both levels, missed (earliest in tile u_lane6) | r10e |
| Clock slew | at most 60 ps at TT | 132.8 ps at 43 of 7,521 top clock pins, missed | r10e |
| SLVT share | at most 28% of cells per level | tile 0.28%, top 0.49% | r05a, r10e |
| Static IR drop | 0.4% tile, 2.6% top | tile 0.29% VDD, 0.24% VSS; top 3.76% VDD, 4.29% VSS at the tiles, missed (1.89% and 2.32% with a denser grid over the tiles on the same routes, an estimate) | r07e, r10e, r10 |
| Register placement | each lane register within two rows of its site | 2.00 rows at worst, registers movable, on the routed tile; 3.0 rows without the bound (fails) | r10a, r07e |
| Scan shift | every chain flushes | top: 20 chains, 64 pattern bits each, in place | r10e |
| Coverage, mutants | 90% of lines and branches | tile 100% / 100%, top 99.2% / 98.5%; no surviving mutant | r10a, r10e |
| Sign-off | SIGNOFF PASS at every level | `occ_tile` SIGNOFF PASS; `nara_occ` FAIL on clocks and ir | r10a, r10e |

## What is closed and what is open

Closed: the specification and the reference model, the RTL of both levels (frozen, with the changes after run
r06d named in their commits), the bench (nine runs, which check the RTL's assertions on the crossbar's credits and
FIFOs and on the fill reads, but not the bound checkers that compare modules, since the design check forbids binds),
coverage and mutants at both levels, the constraints of the `func` and `shift` modes, the flow of both levels to
GDS with an ECO stage after routing, the tile with a whole sign-off run that passes, and the top's routing, setup,
hold, data slew, crossings, levels, DRC and LVS, and flat timing through both levels (run r10e). The tile's lane
registers move within their two-row limit, and the register check fails when the bound is taken away. The hand-off views build with `make handoff` and are
checked by `make check-handoff` (see doc/integration.rst).

Open, each with its figure in `signoff/pending`:
- clock slew at TT on 43 top clock pins (132.8 ps), from leaf nets that spread over up to 45 x 57 um;
- the top's static drop at the tiles (3.76% and 4.29%). A denser M6 and M7 grid over the tiles reads 1.89% and
  2.32% on the same routes, but cost 32 ps of setup at global routing (run r10d);
- the clock tree check through both levels (skew 107.2 ps, the earliest registers in tile u_lane6);
- the hand-off check's timing comparison on r10e's views (outputs' hold up to 50.9 ps optimistic at FF, scan
  ports more, since each output has one arc); doc/integration.rst still gives run r06d's figures;
- `make signoff` in one run from a clean checkout, which has not been run; no release has been made.

The steered bench case takes 13,458 cycles for its 8,192 beats after the crossbar change (16,289 before), and the
workload 8,231 cycles.

## RTL freeze

The RTL is frozen from commit `49b14f5`. After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The outlines at the freeze, and how the 58% tile utilization gives them, are in
doc/plan.rst (sections Floorplan and RTL freeze): tile core 57.24 x 114.48 um, die 59.40 x 116.64 um; top core
286.20 x 315.36 um, die 288.36 x 317.52 um.

## Using it

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS from that command counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-checks, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the flow of both levels through detailed placement (the top
on the placed tile's abstract), the early sign-off of both levels on their placed databases, the floorplan and
scan check, and the scan shift simulation of both levels. It ends with a line `N passed, N failed`.

`make signoff` builds both levels to GDS from the checkout, runs `signoff run` on each level, the tile first,
then the project's own checks on the routed databases, and last writes and checks the hand-off views. It takes hours and runs outside CI.

| Command | Result |
|---|---|
| `make occ_tile-detail_place` | tile synthesis, scan, floorplan, power grid, pins, placement in `build/occ_tile/` |
| `make occ_tile-abstract` | the tile's LEF and Liberty (SS, TT, FF) for the top, from the placed tile |
| `make occ_tile-finish`, `make occ_tile-views` | the tile's clock tree, global and detailed routing (`-global_route`, `-route`), GDS, netlist, SPEF, and its views from the routed tile |
| `signoff run signoff/occ_tile.toml` | the tile's whole sign-off run |
| `make nara_occ-detail_place`, `make nara_occ-finish` | the same for the top, on the routed tile's views |
| `make nara_occ-power-sources` | writes the top's bump feed points to `signoff/nara_occ.power.toml` |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes at SS, TT and FF, boundary SDC, netlists and SPEF of both levels, from the routed databases (`HANDOFF_DEPS="occ_tile-views nara_occ-finish"` builds those first) |
| `make check-handoff` | the views against the routed DEF, the GDS and flat timing |
| `make check-xprop`, `make check-scan-LEVEL`, `make check-vt LEVEL=... STAGE=...`, `make check-clock-tree`, `make check-flat-timing` | the project's own checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Each stage keeps a database in `build/LEVEL/` and runs again only when the content of one of its inputs has
changed. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation plan, design review, integration notes |
| `rtl/`, `sim/` | RTL, one module per file, and the simulation models of the SRAMs and the clock-gate cell |
| `tb/` | the self-checking bench `nara_occ_tb` |
| `model/`, `tests/cases/` | the reference model, its case generator and the generated cases |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, flow stages and settings by level, own checks |
| `signoff/`, `designs/` | sign-off configurations (the limits are the specification's) and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
