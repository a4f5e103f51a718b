r12: the release run, ``make signoff`` from a clean checkout
=============================================================

``make signoff`` ran once in a fresh clone of the repository with an empty build folder (``build`` linked to an
empty folder), on 7 threads (``THREADS=7``), from 03:10 to about 06:40. It started at commit ``6e61fd0``. While it
ran, commits that change only the scripts of stages it had not yet reached were pulled into the clone before each
of those stages began: the routing stage's marker rounds (``b61a58c``, ``245dcfe``) before the top's detailed
routing, the ECO's delay cell chain, 4 ps trigger and clock edge step (``20438d3``, ``5ef5d5b``, ``fb8b601``)
before the top's ECO, and the pending rows of the two near misses below (``74ae58b``) before the top's sign-off
run. So the layouts are those of the flow at commit ``fb8b601``. The tile's routing and ECO stages, whose scripts
those commits also touch, had run before them; run again on a copy of the tile's build folder with the scripts
of ``fb8b601``, they gave byte-identical routed and ECO databases (``5_route.odb``, ``5_2_eco.odb``), so
finishing and the views were kept. Every stage of the layouts therefore ran the scripts of ``fb8b601`` on the
inputs that a run of that commit from an empty folder gives it (checked by rerun for the tile's two stages).

The build of the top is byte for byte that of run r11b up to detailed routing (``4_cts.odb``,
``5_1_global_route.odb`` and ``5_route.odb`` compared), the top's ECO then followed the three ECO commits.

Results
-------

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - build, both levels to GDS
     - done (2 h 23 min: tile 38 min, top 1 h 45 min)
     - top detailed routing: 0 markers after 32 rounds
   * - ``signoff run signoff/occ_tile.toml``
     - SIGNOFF PASS (28 passed)
     - setup +8.7 ps, hold +13.3 ps, drop 0.29% / 0.24%, 10.6 mW over the warp
   * - ``signoff run signoff/nara_occ.toml``
     - SIGNOFF OPEN (28 passed; open: slack, clocks)
     - see below
   * - scan shift, tile and top
     - SCAN PASS, SCAN PASS
     - 20 chains at the top, 64 pattern bits each, in place
   * - SLVT share
     - VT PASS, VT PASS
     - tile 107 of 30,676 cells (0.35%), top 219 of 41,589 (0.53%); limit 28%
   * - clock tree through both levels
     - CLOCK_TREE PASS
     - 34,624 flops, insertion 572.1 ps (limit 595), skew 89.1 ps (limit 100); earliest 483.0 ps at
       ``g_lane[6].u_feed``, latest 572.1 ps in the crossbar's lane 4 FIFO
   * - flat timing of both levels
     - FLAT_TIMING FAIL
     - func: setup at SS +0.7 ps, hold at FF -0.4 ps at two SRAM inputs (the same two as sign-off); shift:
       setup +4,426.1 ps, hold -0.4 ps at the same endpoints
   * - register placement, tile
     - REGISTER COLUMNS PASS
     - 1,961 registers, worst 2.00 rows
   * - four-state reset simulation
     - XPROP PASS
     -
   * - hand-off views
     - built
     - ``build/handoff/MANIFEST``
   * - hand-off check
     - HANDOFF FAIL
     - views PASS (outline, 287 pins, obstructions, GDS labels, netlist links with only the SRAMs unresolved);
       timing against flat timing outside the 10 ps tolerance in all eight mode, corner and check runs:
       outputs' hold up to +80.8 ps optimistic at SS and +46.2 ps at FF (``cull_rsp_occluded``), outputs'
       setup 10.8 to 12.4 ps pessimistic at SS, scan ports up to 181.5 ps, ``scan_en`` 156.2 ps in shift at FF

The summary of ``make signoff`` printed "no verdict line" for the two sign-off runs and the views, since its
pattern wanted the verdict alone on its line; the verdicts above are the logs' last lines. The pattern is
mended in ``scripts/signoff_all.sh`` after the run.

The top's sign-off run::

    PASS  lock, size, design, structure, bench, equiv, crossings, coverage, placement, grid, electrical,
          parasitics, corners, macros, gatesim, routing, power, rtl, mutants, constrained, exceptions, sdc, lvs,
          ir, drc, levels, goals, record
    OPEN  slack   fail hold/func/FF: -0.000431 ns (at least 0), u_build_bank3/stage_address[3]$_DFF_P_/QN to
                  u_build_bank3/u_ram/u_macro/waddr_in[3]; 2 of 16666 endpoints miss, by 0.000758 ns in all
                  (and the same in shift)
    OPEN  clocks  fail slew/func/TT: 61.446 ps (at most 60), u_hole_fill/even_row[115]$_DFF_P_/CLK; 8 of 7521
                  pins over (and the same in shift)
    SIGNOFF OPEN nara_occ (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna,
                 rebuilt, faults

.. list-table:: The top, r10e against r12
   :header-rows: 1

   * - Figure
     - r10e
     - r12
   * - setup at SS / hold at FF, SS, TT
     - +0.3 / +2.2, +14.2, +11.9 ps
     - +0.7 / -0.43, +13.6, +10.1 ps
   * - clock slew at TT
     - 132.8 ps at 43 pins
     - 61.4 ps at 8 pins
   * - static drop, VDD / VSS
     - 3.76% / 4.29% (tiles)
     - 1.91% (tiles) / 2.32% (build bank 2's clock taps)
   * - clock tree check: insertion, skew
     - 574.6 ps, 107.2 ps
     - 572.1 ps, 89.1 ps
   * - cells placed (top), SLVT share
     - 41,527, 0.49%
     - 41,589, 0.53%
   * - wire length
     - 466,923 um
     - 468,631 um
   * - power over the warp (top with its eight tiles)
     - 223.15 mW
     - 223.45 mW

What stays open
---------------

- Hold at FF at two SRAM inputs, -0.43 ps at ``u_build_bank3``'s ``waddr_in[3]`` and -0.33 ps at ``u_cull_bank0``.
  Both kept more than the ECO's 4 ps trigger for a delay cell in the ECO's own session, which times the swaps on
  the routed wires before they are extracted again; the session that times the applied change reads them 4 to
  5 ps worse. A probe ran the ECO stage's script a second time on r12's ECO database (r12b, in a build folder
  of its own, with the flow of ``e838519``): its own session then read the two misses as they are, swapped 219
  cells and put 16 delay cells ahead of the endpoints left under 4 ps, and after finishing
  ``signoff run --only slack,clocks,electrical,routing`` read setup +5.2 ps and hold +4.5 ps at FF (slack passes
  but for the then stale pending row), electrical and routing PASS, and clock slew unchanged. The flow does not
  run that second round yet, and r12b's layout had no DRC, LVS or drop run; it is not the release.
- The hand-off views' timing: each output has one arc, from its latest path, for setup and hold alike, so the
  outputs' hold is optimistic, and the tiles' scan paths reach the top's views only through the tiles' views. The
  boundary SDC's flat shift hold at FF reads -3.7 ps at ``src_tready``.
- Clock slew at TT, 61.4 ps at the 8 registers of ``clknet_4_13__leaf_u_hole_fill/even_clock`` (9 loads over
  33.5 um from a BUFx16f, on the signal layers). The tree stage's split takes nets over 42 um; the ECO's SLVT swap
  of the driver took 1.0 ps off. A split threshold near 30 um at the tree stage is the next step; it was not run.

.. image:: img/r12_nara_occ_final.png
   :width: 400
