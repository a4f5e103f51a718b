r13: both levels signed off from one ``make signoff``
======================================================

Run r13 is ``make signoff`` in a fresh clone of the repository with an empty build folder, on 7 threads
(``THREADS=7``). Both levels read SIGNOFF PASS, and every check of the project passes on the run's databases:
flat timing of both levels, the clock tree through both levels, scan shift, SLVT share, register placement, the
four-state reset simulation and the hand-off views.

Three changes after run r12 close its open items. They were judged first in probe r13p, which ran the flow of
``e8ce085`` from the tree stage on r12's placement (``3_place.odb`` of r12 and of r13 are byte for byte the same).

- The tree stage splits clock nets that drive registers over 28 um of half-perimeter (42 um before): 100 nets
  and 120 copies of their drivers, against 33 and 49 in r12. The hole fill leaf of r12 (9 registers over
  33.5 um, 61.4 ps at TT) is split, and the worst clock pin reads 31.3 ps at TT.
- The ECO stage runs in two rounds at the top, each in sessions of its own. The second round reads the database
  that the first wrote with its own extracted wires, so the delay cells that the first round's estimate
  missed are added there (r12's two SRAM inputs, -0.43 and -0.33 ps at FF).
- The ECO puts delay cells ahead of hold paths from input ports that keep less than 14 ps. Probe r13p showed
  why: its sign-off run read hold +4.0 ps at FF and no clock pin over the slew limit (it failed only on the two
  pending rows, which nothing failed under any more), but flat timing of both levels read -3.5 ps at 11 cull
  port inputs (``cull_req_depth[11]`` worst). The port budgets count from the register nearest the mean clock
  arrival. Over both levels that register is a tile register (``u_lane4/u_pose/...value_q[15]``, 316.4 ps at
  FF), and over the top alone a crossbar register (323.9 ps), so flat timing sees each input path 7.5 ps
  shorter. No register or tile path moved.

The hand-off views are now written from flat timing of both levels, with an earliest clock-to-output group per
output (doc/integration.rst, section Timing views).

How the run went
----------------

The run started at 07:27 at commit ``e8ce085``. The tile was built by 08:03 and the top routed by 08:47. Commit
``65ef3c1`` (the hand-off scripts and the pending rows) was pulled into the clone before the stages that read it.
At 09:12, during the top's ECO, the run was stopped (its own process group) to take the port margin of
``a94ed2b``, which r13p's flat timing had asked for. Run again in the same folder, the ECO stopped after 149 s on
a Tcl error of that commit (the path search overwrote the stage's start time), mended in ``8746bf0``, and the run
was started again at 09:19. ``make`` kept every stage whose inputs' content was unchanged: the tile through its
views (its ECO ran again, since its script changed, and finishing kept its output) and the top through detailed
routing. So every stage ran the scripts of ``8746bf0`` on the inputs that an empty folder gives them. The top's
ECO took 35 minutes, and the sign-off runs, own checks and views followed from 09:56.

Results
-------

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - build, both levels to GDS
     - done
     - top ECO: round 1 swapped 721 cells and added 100 delay cells, round 2 added 4
   * - ``signoff run signoff/occ_tile.toml``
     - SIGNOFF PASS
     - setup +8.7 ps, hold +13.3 ps, drop 0.29% / 0.24%, 10.6 mW over the warp
   * - ``signoff run signoff/nara_occ.toml``
     - SIGNOFF PASS (30 passed)
     - see below
   * - scan shift, tile and top
     - SCAN PASS, SCAN PASS
     - 20 chains at the top, 64 pattern bits each, in place
   * - SLVT share
     - VT PASS, VT PASS
     - tile 107 of 30,676 cells (0.35%), top 190 of 41,911 (0.45%); limit 28%
   * - clock tree through both levels
     - CLOCK_TREE PASS
     - 34,624 flops, insertion 576.1 ps (limit 595), skew 94.7 ps (limit 100); earliest 481.4 ps at
       ``g_lane[7].u_feed``, latest 576.1 ps in the crossbar's lane 4 FIFO
   * - flat timing of both levels
     - FLAT_TIMING PASS
     - func: setup at SS +5.4 ps, hold at FF +4.1 ps; shift: setup +4,429.5 ps, hold +4.1 ps
   * - register placement, tile
     - REGISTER COLUMNS PASS
     - 1,961 registers, worst 2.00 rows
   * - four-state reset simulation
     - XPROP PASS
     -
   * - hand-off views
     - built (19 minutes)
     - ``build/handoff/MANIFEST``
   * - hand-off check
     - HANDOFF PASS
     - views PASS; every port within 2.0 ps (setup) and 1.7 ps (hold) of flat timing at SS, 0.9 and 0.8 ps at
       FF, in both modes (tolerance 10 ps); flat timing under the hand-off SDC reads hold -10.1 ps at
       ``src_tready`` at FF (doc/integration.rst, Timing views)

After the run, with the pending file empty, ``signoff run signoff/occ_tile.toml --release`` and
``signoff run signoff/nara_occ.toml --release`` ran on the same databases, each with an output folder of its
own: SIGNOFF PASS on both (occ_tile 28 passed, nara_occ 30 passed), with the same figures.

The top's sign-off run::

    PASS  lock, size, structure, design, bench, equiv, crossings, coverage, placement, grid, parasitics,
          electrical, slack, corners, gatesim, macros, routing, rtl, power, mutants, lvs, constrained, clocks,
          exceptions, sdc, ir, drc, levels, goals, record
    slack setup/func/SS   0.005376 ns, u_hole_fill/high_word[19]$_DFF_P_/QN to u_hole_fill/across_max[90]$_DFF_P_/D
    slew/func/TT          31.286 ps (at most 60), u_hole_fill/across_max[36]$_DFF_P_/CLK; 0 of 7521 pins over
    ir drop/VDD           1.9061 % (at most 2.6), 13.3 mV at u_lane3
    ir drop/VSS           2.3167 % (at most 2.6), 16.2 mV at clktap_u_build_bank2_u_ram_u_macro_rclk
    SIGNOFF PASS nara_occ: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: The top, r12 against r13
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - setup at SS / hold at FF, SS, TT
     - +0.7 / -0.43, +13.6, +10.1 ps
     - +5.4 / +4.1, +16.5, +9.8 ps
   * - clock slew at TT
     - 61.4 ps at 8 pins
     - 31.3 ps, no pin over
   * - flat timing, hold at FF
     - -0.4 ps
     - +4.1 ps
   * - clock tree check: insertion, skew
     - 572.1 ps, 89.1 ps
     - 576.1 ps, 94.7 ps
   * - static drop, VDD / VSS
     - 1.91% / 2.32%
     - 1.91% / 2.32%
   * - cells placed (top), SLVT share
     - 41,589, 0.53%
     - 41,911, 0.45%
   * - wire length
     - 468,631 um
     - 466,726 um
   * - power over the warp (top with its eight tiles)
     - 223.45 mW
     - 223.65 mW
   * - verdict
     - SIGNOFF OPEN (slack, clocks)
     - SIGNOFF PASS

What is left
------------

- Skew through both levels is 94.7 ps against 100 ps, 5 ps less margin than r12 and short of the 10 ps that
  the closure aimed at. The latest register (the crossbar's lane 4 FIFO) is 4.0 ps later and the earliest
  1.6 ps earlier than in r12. This was not traced.
- Hold at FF has 4.1 ps at the top in sign-off and in flat timing, which the ECO's 4 ps trigger leaves.
- The SRAMs' timing and power rest on their typical-only views, so every SRAM path, the power and the drop are
  estimates.
- DRC ran on 186 of the die's 928 windows, as the sign-off command samples them.

.. image:: img/r13_nara_occ_final.png
   :width: 400
