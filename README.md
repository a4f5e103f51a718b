# Nara-OCC

Nara-OCC is the reprojected-depth occlusion culler of a headset GPU, one per eye, built as an ASAP7 hard macro
at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). At frame start it warps the previous frame's depth by the new head
pose into a conservative 64 x 64 grid of maximum depths, fills its holes, and then answers the binner's
occlusion queries on the cull port. It has two levels: the top `nara_occ`, with twelve SRAMs, and eight
hardened lane tiles `occ_tile`.

<img src="runs/img/r13_nara_occ_final.png" width="260" alt="nara_occ routed: M2 to M7 of the top and its eight tiles, the SRAM band in the north">

**Status: release 1.1, signed off at both levels.** Every figure below comes from run r13, one `make signoff`
from a clean checkout with an empty build folder, whose stages all ran the scripts of commit `8746bf0` (see
runs/r13_release.rst), unless the table names another run. Both `occ_tile` and `nara_occ` read SIGNOFF PASS, and
every check of the project passes on that run's databases: flat timing of both levels, the clock tree through both
levels, scan shift, SLVT share, register placement, the four-state reset simulation and the hand-off views.
With the release bars (`signoff run signoff/NAME.toml --release`) both levels read SIGNOFF PASS as well
(occ_tile 28 passed, nara_occ 30 passed; run r13).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 943 ps, 28 ps setup uncertainty, 5% OCV | setup +8.7 ps, hold at FF +13.3 ps, extracted | r13 |
| Core clock at SS, top | the same | setup +5.4 ps; hold at FF +4.1 ps, at SS +16.5 ps, at TT +9.8 ps, extracted | r13 |
| Core clock, flat through both levels | the same | func: setup at SS +5.4 ps, hold at FF +4.1 ps; shift: setup +4,429.5 ps, hold +4.1 ps (FLAT_TIMING PASS) | r13 |
| Warp time of one eye | at most 8,300 cycles (about 8,200) | 8,231 cycles | r13, bench `+test=workload` |
| Evictions, workload | reported (DR-14) | 4,405 with 12 entries | r13, bench `+test=workload` |
| Tile cells | 24,000 planned; 72,000 logic cells allowed (1.5 times the `cells` setting of 48,000, buffers and ties aside) | 26,610 after synthesis, 30,676 in the routed tile | r13 |
| Top cells | 15,000 planned; 45,000 logic cells allowed (1.5 times the `cells` setting of 30,000, buffers and ties aside) | 30,595 after synthesis, 41,911 in the routed top, tiles excluded | r13 |
| Outline at RTL freeze | tile at most 6,929 um2, top at most 91,561 um2 | 6,928.4 um2, 91,560.1 um2 | r13 |
| Clock insertion delay | at most 595 ps from the corner pin | 576.1 ps over 34,624 flops of both levels, routed and extracted | r13 |
| Clock skew | at most 100 ps | 94.7 ps over the same flops (CLOCK_TREE PASS) | r13 |
| Clock slew | at most 60 ps at TT | top 31.3 ps, tile 50.3 ps, no pin over | r13 |
| SLVT share | at most 28% of cells per level | tile 0.35%, top 0.45% | r13 |
| Static IR drop | 0.4% tile, 2.6% top | tile 0.29% VDD, 0.24% VSS; top 1.91% VDD (tiles), 2.32% VSS (build bank 2's clock taps) | r13 |
| Power over the workload's warp | reported | tile 10.6 mW; top with its eight tiles 223.7 mW: the tiles 84.9 mW, the twelve SRAMs 126.6 mW (an estimate: their typical Liberty views' power plus the specification's 5 or 7 mW each), the top's own cells 12.1 mW | r13 |
| Register placement | each lane register within two rows of its site | 2.00 rows at worst, registers movable, on the routed tile; 3.0 rows without the bound (fails) | r13, r07e |
| Scan shift | every chain flushes | top: 20 chains (16 through the tiles, whose 2 chains have 1,761 flops each), 64 pattern bits each, in place; tile alone the same | r13 |
| Hand-off views | views match the layout; timing within a stated tolerance of flat timing | views PASS (outline, 287 pins, obstructions, GDS labels, netlist links with only the SRAMs unresolved); every port's setup and hold slack within 2.0 ps of flat timing at SS and FF in both modes (tolerance 10 ps, HANDOFF PASS) | r13 |
| Coverage, mutants | 90% of lines and branches | tile 100% / 100%, top 99.2% / 98.5%; no surviving mutant | r13 |
| Sign-off | SIGNOFF PASS at every level | `occ_tile` SIGNOFF PASS; `nara_occ` SIGNOFF PASS (30 passed) | r13 |

## What is closed and what is open

Closed: the specification and the reference model, the RTL of both levels (frozen, with the changes after run
r06d named in their commits), the bench (nine runs, which check the RTL's assertions on the crossbar's credits and
FIFOs and on the fill reads, but not the bound checkers that compare modules, since the design check forbids binds),
coverage and mutants at both levels, the constraints of the `func` and `shift` modes, the flow of both levels to
GDS with an ECO stage of two rounds after routing, and `make signoff` in one run from a clean checkout (r13). Both
levels are signed off, and the project's own checks pass on the same databases. The tile's lane registers move
within their two-row limit, and the register check fails when the bound is taken away. The hand-off views build
with `make handoff` and pass `make check-handoff` (see doc/integration.rst).

Open or thin:
- the SRAMs' timing and power rest on the platform's typical-only views and the specification's figures, so
  every SRAM path, the power and the drop are estimates, and LVS compares the SRAMs by their LEF pins;
- skew through both levels keeps 5.3 ps to its limit, and hold at FF 4.1 ps, less than the 10 ps margin that
  the closure aimed at;
- at the boundary, `src_tready` keeps 14.3 ps of hold at FF against the mean clock arrival, the least of any
  port, and the variation of the integrator's own clock branch must fit within it (r13's databases under the
  corrected hand-off SDC, whose outside registers sit at the mean arrival, see doc/integration.rst, Timing
  views);
- the bound checkers of the crossbar and fill reads (tb/occ_evict_check.sv) do not run in the sign-off bench,
  since its design check forbids binds. CI runs them in a Verilator build of the bench of its own, in all nine
  runs, on the released RTL and on release 1.2's patched copy (`make check-evict-binds-nara_occ`,
  `make check-evict-binds-nara_occ_eco`).

The steered bench case takes 13,458 cycles for its 8,192 beats after the crossbar change (16,289 before), and the
workload 8,231 cycles.

## Releases

Release 1.1 is the commit tagged `v1.1`. It holds the RTL, bench, constraints and flow with which run r13 built
and judged both levels, the run's record (runs/r13_release.rst), the integration notes (doc/integration.rst)
and the hand-off views' scripts. The views themselves are built, not committed: `make handoff` writes GDS, LEF,
Liberty of both modes at SS, TT and FF, the boundary SDC, the netlists and the SPEF of both levels into
`build/handoff/` from the routed databases. Both levels are signed off.

Release 1.0 (tag `v1.0`, run r12, runs/r12_release.rst) had the same RTL. Its top was not signed off: hold at FF
missed by 0.43 ps at two SRAM inputs and clock slew at TT by 1.4 ps at one hole fill leaf, and its hand-off views
gave each output one arc for setup and hold.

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
lock,design,bench,coverage,mutants` on both levels, the bench's nine runs with the bound eviction checkers on
the released RTL and on release 1.2's copy, the flow of both levels through detailed placement (the top on the
placed tile's abstract), the early sign-off of both levels on their placed databases, the floorplan and scan
check, and the scan shift simulation of both levels. It ends with a line `N passed, N failed`.

`make signoff` builds both levels to GDS from the checkout, runs `signoff run` on each level, the tile first,
then the project's own checks on the routed databases, and last writes and checks the hand-off views. It runs
outside CI: about 3.5 hours on 7 threads (runs r12, r13).

| Command | Result |
|---|---|
| `make occ_tile-detail_place` | tile synthesis, scan, floorplan, power grid, pins, placement in `build/occ_tile/` |
| `make occ_tile-abstract` | the tile's LEF and Liberty (SS, TT, FF) for the top, from the placed tile |
| `make occ_tile-finish`, `make occ_tile-views` | the tile's clock tree, global and detailed routing (`-global_route`, `-route`), GDS, netlist, SPEF, and its views from the routed tile |
| `signoff run signoff/occ_tile.toml` | the tile's whole sign-off run |
| `make nara_occ-detail_place`, `make nara_occ-finish` | the same for the top, on the routed tile's views |
| `make nara_occ-power-sources` | writes the top's bump feed points to `signoff/nara_occ.power.toml` |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes at SS, TT and FF, boundary SDC, netlists and SPEF of both levels, from the routed databases (`HANDOFF_DEPS="occ_tile-views nara_occ-finish"` builds those first) |
| `make check-handoff` | the views against the routed DEF, the GDS, release 1.1's LEF and flat timing, and every port's setup and hold under the boundary SDC (`HANDOFF_LEVEL=nara_occ_eco` for release 1.2's views, as for `make handoff`; it follows `TOP_LEVEL` unless given) |
| `make check-xprop`, `make check-scan-LEVEL`, `make check-vt LEVEL=... STAGE=...`, `make check-clock-tree`, `make check-flat-timing` | the project's own checks; the top's checks take `TOP_LEVEL=nara_occ_eco` for release 1.2, and the clock tree check takes `TOP_DATABASE=` for a database other than the routed one |
| `make check-evict-binds-LEVEL` | every bench run with the bound checkers of tb/occ_evict_check.sv, on the sources of `designs/LEVEL.json` (`nara_occ`, or `nara_occ_eco` on release 1.2's patched copy) |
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
