# Nara-OCC

Nara-OCC is the reprojected-depth occlusion culler of a headset GPU, one per eye, built as an ASAP7 hard macro
at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). At frame start it warps the previous frame's depth by the new head
pose into a conservative 64 x 64 grid of maximum depths, fills its holes, and then answers the binner's
occlusion queries on the cull port. It has two levels: the top `nara_occ`, with twelve SRAMs, and eight
hardened lane tiles `occ_tile`.

<img src="runs/img/r15_nara_occ_eco_final.png" width="260" alt="nara_occ release 1.2 routed: M2 to M7 of the top and its eight tiles, the SRAM band in the north">

**Status: release 1.2, run r18 at commit `8eec99a` on 8 cores and 23.5 GiB, and run r17 at `4dd65c6` (layout
stages unchanged since `efcfdca`).** Release 1.2 adds a programmable depth margin to the cull test
(`cull_margin`, register `control` bits 17:2) as an engineering change on release 1.1's routed top; release 1.1
lacks it. Run r17 is one `make signoff` from a clean checkout with an empty build folder on 7 threads
(runs/r17_clean_signoff.rst), with no step run by hand and no file seeded: it exited 0 with 0 of 28 steps
failed. It built both releases with run r15's layouts and figures, and **all three configurations read SIGNOFF
PASS: `occ_tile`, `nara_occ` (release 1.1) and `nara_occ_eco` (release 1.2)**, each on the record that
runs/signoff.csv holds, with every own check passing on both tops. `make signoff` now runs its steps after the
build side by side only as far as the machine's cores and free memory allow. Run r18
(runs/r18_signoff_8_cores.rst) is `make signoff` with the defaults (4 threads) on a machine held to 8 cores and
23.5 GiB without swap: it exited 0 with 0 of 28 steps failed, all three configurations SIGNOFF PASS on the
record and every own check passing, with r17's figures; the build took 4.0 hours and the steps after it 2.1
hours, whose summed resident memory peaked at 16.8 GiB.
The change's routing routes afresh the net on which the release's ECO rounds would stop
(`flow/nara_occ_eco/reroute_pins.txt`), and `mk/eco.mk` routes the change again and reruns the rounds by itself
when they stop on a pin not yet listed.

| Target | Required | Release 1.1 (r17, r18) | Release 1.2 (r17, r18) |
|---|---|---|---|
| Core clock at SS, tile | 943 ps, 28 ps setup uncertainty, 5% OCV | setup +8.7 ps, hold at FF +13.3 ps | the same tile |
| Core clock at SS, top | the same | setup +5.4 ps, hold at FF +4.1 ps, extracted | setup +6.8 ps, hold at FF +4.1 ps, extracted |
| Core clock, flat through both levels | the same | func setup +5.4 ps, hold at FF +4.1 ps (FLAT_TIMING PASS) | func setup +6.8 ps, hold at FF +4.1 ps (FLAT_TIMING PASS) |
| Scan shift at 100 MHz, hold from `scan_en` at the ring clock | setup and hold in every mode at SS and FF | 1,073 scan flops and 18 clock gates: +172.8 ps at SS, +87.2 ps at FF (SHIFT_ENABLE_HOLD PASS) | 1,137 scan flops and 18 clock gates: +170.0 ps at SS, +85.6 ps at FF (SHIFT_ENABLE_HOLD PASS) |
| Warp time of one eye | at most 8,300 cycles | 8,231 cycles | 8,231 cycles at margin 0 and at 0x200 |
| Top cells | 15,000 planned; 45,000 logic cells allowed | 41,911 in the routed top | 42,625 (1,260 added, 546 swept) |
| Change's own targets | cells added at most 1,500, start cells moved 0, nets rerouted at most 3,000 | | 1,260 added, 0 start cells moved, 2,977 nets rerouted, 117 resized (goals PASS, frozen PASS) |
| Clock insertion, skew | at most 595 ps, 100 ps | 576.1 ps, 94.7 ps over 34,624 flops | 575.3 ps, 91.8 ps over 34,672 flops; every arrival within r13's 481.4 to 576.1 ps |
| Clock slew | at most 60 ps at TT | top 31.3 ps, tile 50.3 ps | top 38.1 ps |
| Slew, capacitance | Liberty's and the constraints' limits | no pin over (worst 0.310 ns, 17.3 fF) | no pin over (worst 0.319 ns at SS, 17.5 fF at FF) |
| SLVT share | at most 28% of cells per level | tile 0.35%, top 0.45% | top 0.67% |
| Static IR drop | 0.4% tile, 2.6% top | tile 0.29%; top 2.32% | top 2.32% |
| Power over the workload's warp | reported | 223.7 mW with the eight tiles (SRAMs 126.6 mW, an estimate) | 223.7 mW with the eight tiles (SRAMs an estimate) |
| Scan shift | every chain flushes | 20 chains; top chains 2,152, 2,149, 2,147, 1,073 flops | 20 chains; top chains 2,184, 2,165, 2,147, 1,137 flops |
| Coverage, mutants | 90% of lines and branches | top 99.2% / 98.5%, no surviving mutant | 99.2% / 98.5% on the patched copy, no surviving mutant |
| Hand-off views | views match the layout; timing within a stated tolerance | release 1.1's views: HANDOFF PASS on r13's databases, with the earlier shift boundary | views written from the change's database: HANDOFF PASS, LEF equal to release 1.1's, every port within 2.0 ps of flat timing, least hold 14.1 ps at `src_tready` at FF, `scan_en` timed against both clocks |
| Sign-off | SIGNOFF PASS at every level | `occ_tile` and `nara_occ` SIGNOFF PASS in one clean `make signoff` (r17) and with the defaults on 8 cores and 23.5 GiB (r18), on the recorded figures | `nara_occ_eco` SIGNOFF PASS in the same calls, on the recorded figures; under `--release` SIGNOFF PASS in r15, before the shift change, not run again |

Every layout figure of r17 and r18 equals runs r16's and r15's, and release 1.1's equal run r13's (setup +5.4 ps, hold
+4.1 ps, 576.1/94.7 ps, 41,911 cells). The counts of excepted endpoints (release 1.1 16,662, release 1.2 16,950)
include `scan_en` launched by `ring_clk` reaching the top's `clk` scan flops and clock gates through the
asynchronous crossing, whose hold exception removes those paths while the same pins keep their hold check from
the `clk` launch (runs/r16_shift_enable.rst).

## What is closed and what is open

Closed: the specification of release 1.2 and the reference model, the RTL of both levels (release 1.1, locked)
with release 1.2's patches in `eco/` (RTL, model and cases, bench), the bench (twelve runs on the patched copy,
nine on release 1.1), coverage and mutants on both, the constraints of the `func` and `shift` modes, the flow of
both levels to GDS, the change's flow on the routed top (`mk/eco.mk`, `flow/nara_occ_eco/`, `scripts/eco/`),
and `make signoff` for both releases in one build folder, in one call from an empty folder (r17), and with the
defaults within 8 cores and 23.5 GiB (r18), its steps started within the machine's cores and free memory, and
the bound checkers' runs held to processor time rather than wall-clock time. The shift constraints time `scan_en`
against both clocks, so its hold is checked at every scan flop and clock gate, and the clock-to-clock hold
exceptions cover only the crossings that their reasons name. Release 1.1 is signed off at both levels in r17
as in r13, with r13's figures. Release 1.2 is signed off in r17: `nara_occ_eco` SIGNOFF PASS with its frozen
table and its own goals, and the own checks on its database (scan shift, SLVT share, clock tree and clock
ranges through both levels after placement and routing, flat timing, hold from `scan_en` at the ring clock,
reset simulation, bound checkers) pass.
An independent bench written from the specification found no fault in the change (doc/design_review.rst,
Release 1.2). The boundary SDC of the hand-off views places the integrator's registers at the mean clock
arrival, and `make check-handoff` fails on any port that misses setup or hold. The bound checkers of
tb/occ_evict_check.sv run in CI on release 1.1 and on the patched copy (`make check-evict-binds-LEVEL`).

Open or thin:
- the ECO stage's loop (route the change again when the release's ECO rounds list a new pin) has run on the
  real layout only on a clone whose committed pin list had been emptied (r17b), where it routed again and
  listed the same pin; its second rounds were killed there for memory beside r17's sign-off runs and ran
  through when started again. A clean `make signoff` needs it only if the rounds stop on a pin that the
  committed list lacks;
- r18's build ran as the build step's own command at `f960e4c` and its `make signoff` at `8eec99a` kept those
  stages (their inputs are equal), so the two were not one call; `make signoff` was not tried on less than
  23.5 GiB, nor on a machine of that size rather than this host held to it by a cpuset and a memory control
  group; the steps' table was set from r18's peaks after r18 had run on its first figures;
- the change's nets rerouted stand at 2,977 of its own limit of 3,000 (r14 2,865, probe r15p 2,966): the router
  rips up about 1,100 neighbours of the 1,869 nets that the change routes, and little margin is left;
- `u_ring_node/place3123/A` reads 0.319 ns of slew at SS against 0.32 ns in release 1.2;
- the margin that the enables-only transfer brings after a core reset cannot be seen at the ports, so neither
  bench checks it there;
- the SRAMs' timing and power rest on typical-only views and the specification's figures, so every SRAM path,
  the power and the drop are estimates, and LVS compares the SRAMs by their LEF pins;
- release 1.1's skew keeps 5.3 ps to its limit and hold at FF 4.1 ps; release 1.2's hold at FF 4.1 ps;
- `src_tready` keeps about 14 ps of hold at FF against the mean clock arrival at the boundary, and the
  integrator's own clock branch must fit in it.

## Releases

Release 1.2 is tagged `v1.2` at the commit that records run r15 (runs/r15_release12.rst). The tag first stood at
`a0142a0`, run r14's record, whose change failed two checks; it was moved once r15 signed the change off. Its
hand-off views come from the change's database, and its LEF equals release 1.1's. Its layout is unchanged
since, but its shift-mode views and boundary SDC at `v1.2` time `scan_en` against `clk` alone: take them from
`01c2fdf` (run r16), whose shift constraints time it against both clocks.

Release 1.1 (tag `v1.1`, run r13, runs/r13_release.rst) is signed off at both levels. It lacks `cull_margin`.
Release 1.0 (tag `v1.0`, run r12) had the same RTL; its top missed hold at FF by 0.43 ps and clock slew at TT by
1.4 ps.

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

`make signoff` builds both levels of release 1.1 to GDS from the checkout and then release 1.2's change on the
routed top (the build step), and then runs `signoff run` on the tile and on both tops, flat timing and hold
from `scan_en` on both tops, the project's other own checks on both tops, and writes and checks the hand-off
views from the change's database. After the build, `scripts/signoff_all.py` starts a step only when its peak
memory and cores, as its table of steps gives them, added to those of the steps already running, fit within the
cores that the process may use and the free memory: the smaller of MemAvailable and the headroom of any memory
control group above the process, less 1 GiB. A running step counts at least the peak that it has reached, and a
step that does not fit on its own runs alone. Steps are offered a start in the table's order, and once one does
not fit, later ones start only within what would still be free with it started, so on 23.5 GiB the own checks
wait until both tops' runs have ended. Each sign-off run uses `THREADS` cores (`signoff run -j`). Each
step's result line gives its time, processor time and the peak of its processes' summed resident memory.

What `make signoff` needs: its largest steps are the tops' sign-off runs, whose processes' summed resident
memory peaked at 16.8 GiB (`nara_occ`, run r18; 15.0 GiB in probe r18p) and 15.4 GiB (`nara_occ_eco`, r18p;
14.9 GiB in r18), on 4 threads; the build's largest stage, the top's detailed routing, peaked at 10.4 GB (r18's router log). So it
needs about 18 GiB of free memory, with the tops' runs one after the other. It is recorded with the defaults
(`THREADS` 4) on 8 cores and 23.5 GiB without swap (run r18), where it took 6.1 hours: the build 4.0 hours
(2.6 hours on 15 cores with 7 threads, run r17), then the tile's run beside the hand-off views, the tops' runs
one after the other, flat timing and shift-enable hold, and the own checks, 2.1 hours. It runs outside CI. When the release's ECO rounds stop on a pin without access
point that `flow/nara_occ_eco/reroute_pins.txt` lacks, `mk/eco.mk` lists it, routes the change again and reruns
the rounds, at most three tries in all; each try adds the change's routing (about 1,530 s on 7 threads in r17b)
and the rounds up to their stop.

| Command | Result |
|---|---|
| `make occ_tile-detail_place` | tile synthesis, scan, floorplan, power grid, pins, placement in `build/occ_tile/` |
| `make occ_tile-abstract` | the tile's LEF and Liberty (SS, TT, FF) for the top, from the placed tile |
| `make occ_tile-finish`, `make occ_tile-views` | the tile's clock tree, global and detailed routing (`-global_route`, `-route`), GDS, netlist, SPEF, and its views from the routed tile |
| `signoff run signoff/occ_tile.toml` | the tile's whole sign-off run |
| `make nara_occ-detail_place`, `make nara_occ-finish` | the same for the top, on the routed tile's views |
| `make nara_occ_eco-finish` | release 1.2: the patched sources' copy, synthesis, the comparison with release 1.1's netlist, the change on the routed top, the release's ECO rounds and finishing, in `build/nara_occ_eco/` |
| `signoff run signoff/nara_occ_eco.toml` | the change's whole sign-off run, with its frozen table against release 1.1's routed top |
| `make nara_occ-power-sources` | writes the top's bump feed points to `signoff/nara_occ.power.toml` |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes at SS, TT and FF, boundary SDC, netlists and SPEF of both levels, from the routed databases (`HANDOFF_DEPS="occ_tile-views nara_occ-finish"` builds those first) |
| `make check-handoff` | the views against the routed DEF, the GDS, release 1.1's LEF and flat timing, and every port's setup and hold under the boundary SDC (`HANDOFF_LEVEL=nara_occ_eco` for release 1.2's views, as for `make handoff`; it follows `TOP_LEVEL` unless given) |
| `make check-xprop`, `make check-scan-LEVEL`, `make check-vt LEVEL=... STAGE=...`, `make check-clock-tree`, `make check-flat-timing`, `make check-shift-enable-hold` | the project's own checks; the top's checks take `TOP_LEVEL=nara_occ_eco` for release 1.2, and the clock tree check takes `TOP_DATABASE=` for a database other than the routed one |
| `make check-evict-binds-LEVEL` | every bench run with the bound checkers of tb/occ_evict_check.sv, on the sources of `designs/LEVEL.json` (`nara_occ`, or `nara_occ_eco` on release 1.2's patched copy), each run within the design file's 40 s of processor time |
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
