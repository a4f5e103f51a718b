# Nara-OCC

Nara-OCC is the reprojected-depth occlusion culler of a headset GPU, one per eye, built as an ASAP7 hard macro
at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). At frame start it warps the previous frame's depth by the new head
pose into a conservative 64 x 64 grid of maximum depths, fills its holes, and then answers the binner's
occlusion queries on the cull port. It has two levels: the top `nara_occ`, with twelve SRAMs, and eight
hardened lane tiles `occ_tile`.

<img src="runs/img/r06_nara_occ_final.png" width="260" alt="nara_occ routed: M2 to M7 of the top and its eight tiles, the SRAM band in the north">

**Status: not signed off.** The lane tile `occ_tile` was rebuilt with hold budgets at its outputs, movable lane
registers and a swap-only ECO after routing, and passes its whole sign-off run (SIGNOFF PASS, run r07e, commit
`7f32351`). The top `nara_occ` was last routed in run r06d (`SIGNOFF FAIL`, commit `1f7af23`), before the RTL
changes that followed that run. With those changes and the new power grid it has been placed and clocked
(run r09), but its global routing does not converge: M6 over the cull banks stays congested, where the hole
fill's wiring crosses the band. The top's routed figures below are therefore still those of run r06d, and each miss
is in `signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 943 ps, 28 ps setup uncertainty, 5% OCV | setup +8.7 ps, hold at FF +13.3 ps, extracted | r07e |
| Core clock at SS, top | the same | routed, sign-off: setup -215.3 ps (82 endpoints), hold at FF -24.4 ps (350 endpoints) | r06d |
| Core clock, flat through both levels | the same | func: setup at SS -215.3 ps, hold at FF -28.1 ps (589 endpoints); shift setup +4,473 ps; both levels routed and extracted | r06d |
| Warp time of one eye | at most 8,300 cycles (about 8,200) | 8,231 cycles | bench `+test=workload` |
| Evictions, workload | reported (DR-14) | 4,405 with 12 entries | bench `+test=workload` |
| Tile cells | 24,000 planned; 72,000 logic cells allowed (1.5 times the `cells` setting of 48,000, buffers and ties aside) | 26,610 after synthesis, 30,676 in the routed tile | r07e |
| Top cells | 15,000 planned; 45,000 logic cells allowed (1.5 times the `cells` setting of 30,000, buffers and ties aside) | 30,615 after synthesis with the RTL changes after r06d (about 28,150 logic cells), tiles excluded | synthesis only |
| Clock insertion delay | at most 595 ps from the corner pin | 593.3 ps, both levels routed and extracted | r06d |
| Clock skew | at most 100 ps | 107.2 ps over 33,940 flops of both levels, missed (the clock ECO's 85.8 ps of run r08c rests on a database that lost routes) | r06d |
| SLVT share | at most 28% of cells per level | tile 0.28%, top 0.29% | r05a, r06d |
| Static IR drop | 0.4% tile, 2.6% top | tile 0.29% VDD, 0.24% VSS; top 8.39% VDD, 7.69% VSS routed (r06d), 1.29% and 2.41% with the new grid on r06d's routes (estimate, SRAM power estimated) | r07e, r06d, r09 |
| Register placement | each lane register within two rows of its site | 2.00 rows at worst, registers movable, on the routed tile; 3.0 rows without the bound (fails) | r07e |
| Coverage, mutants | 90% of lines and branches | tile 100% / 100%, top 99.1% / 98.5%; no surviving mutant | CI, commit `49b14f5` |
| Sign-off | SIGNOFF PASS at every level | `occ_tile` SIGNOFF PASS; `nara_occ` FAIL (7 checks pass) | r07e, r06d |

## What is closed and what is open

Closed: the specification and the reference model, the RTL of both levels (frozen, with the changes after run
r06d named in their commits), the bench (nine runs, which check the RTL's assertions on the crossbar's credits and
FIFOs and on the fill reads, but not the bound checkers that compare modules, since the design check forbids binds), coverage and mutants at both levels, the constraints of the `func` and `shift` modes, the flow of
both levels to GDS with an ECO stage after routing, and the tile with a whole sign-off run that passes (run
r07e). The tile's lane registers move within their two-row limit, and the register check fails when the bound
is taken away. The hand-off views build with `make handoff` and are checked by
`make check-handoff` (see doc/integration.rst).

Open, each with its figure in `signoff/pending`:
- the top's routing with the RTL changes and the new grid: global routing does not converge over the cull banks
  (run r09);
- the top's setup and hold at sign-off (r06d: setup -215.3 ps, hold at FF -24.4 ps), which the RTL changes
  address but no routed top has measured;
- the clock tree check through both levels (r06d: skew 107.2 ps). The clock ECO of run r08c read 577.9 ps and
  85.8 ps, but its database had lost about half of its routes when it was written (found in run r07), so those
  figures do not stand;
- the top's static IR drop (8.39% routed in r06d; 1.29% and 2.41% with the new grid on r06d's routes);
- clock slew at TT on 38 top clock pins, and slew on seven data pins (r06d);
- flat hold at the tile-to-top boundary (-28.1 ps in r06d), for which the tile now holds its outputs 80 ps
  (doc/plan.rst, section Tile hold budgets), not yet measured under a routed top;
- the top's whole sign-off run with the crossings and levels checks, the hand-off check's timing comparison, and
  `make signoff` from a clean checkout, which has not been run.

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
