r10: the top routed with the RTL changes and the new grid
===========================================================

Both levels were built from an empty build folder, the tile from the files of
commit ``8c018e0`` and the top from ``e1207e7`` onwards. The tile came out as in run r07e, byte for byte at
each stage, and passes its whole sign-off run again (setup +8.7 ps, hold +13.3 ps).

Clock tree and global routing
-----------------------------

Run r09 had stopped at global routing. Two things kept it from converging there: 4,612 hold buffers from the
tree stage, and the router giving up the non-default rules of the hole fill's gated roots one at a time, each
time starting its overflow rounds again (``GRT-0273``). The tree is now built with leaf clusters of at most
20 um, repaired clock nets and no non-default rule on the trees' roots (the trunk keeps its own route).

.. list-table::
   :header-rows: 1

   * - Stage
     - r09 (tile r07a views)
     - r10a (tile r07e views)
   * - hold buffers from the tree stage
     - 4,612
     - 2,176
   * - tree stage, setup / hold
     - +7.1 / +1.1 ps
     - +4.8 / -1.9 ps
   * - global routing
     - 109 M6 overflow after 100 rounds, GRT-0116
     - no overflow after 18 rounds
   * - after repair on the global routes, setup / hold
     - not reached
     - -24.9 / -8.1 ps
   * - detailed routing
     - not reached
     - 0 violations, 36 minutes on 10 threads

A global-route probe on a top built on the placed tile's views (``TILE_VIEW_STAGE=abstract``, the tree settings
of r09) still left 136 M6 overflow after 30 rounds over the cull banks' pin gaps, where the cull port's read
data leave the banks. With
the new tree settings and the cull banks also flipped north to south, the same probe converged in 20 rounds. The
flip was not kept, since the tree settings alone converge.

ECO
---

The first ECO (r10a) swapped 75 cells to SLVT for setup and 527 to RVT for hold, and left seven hold
misses at FF (-3.8 ps), each a register driving a scan input directly, with its capture clock 70 to 94 ps
later. Its apply session had stopped first on an escaped instance name (``g_lane[1].u_feed/pose_data[0]``);
the swap list is now written as Tcl lists. The whole sign-off run on r10a's database::

    FAIL  gatesim      0 of 18 items passed
            fail synth/test=workload: ... Assertion failed in nara_occ_tb.dut.u_u_lane1.u_evict: tile evict:
            14 credits, 1 returning and 1 in the output register, more than 8
    OPEN  electrical   fail slew/func/SS: 5 pins over; worst u_src_ingress/_3824_/A 0.3638 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -0.003802 ns, g_lane[1].u_feed/smp_credit to u_pose_cdc/pose_coef[99]/SI
    OPEN  clocks       fail slew/func/TT: 132.82 ps (at most 60), g_lane[3].u_feed/pose_data[14]/CLK; 43 of 7521 pins over
    OPEN  ir           fail drop/VDD: 3.7566 % (at most 2.6), 26.3 mV at u_lane6
                       fail drop/VSS: 4.294 % (at most 2.6), 30.1 mV at u_lane0
    PASS  drc, lvs, routing, power, placement, grid, equiv, bench, coverage, mutants, sdc, constrained

The gate simulations start their registers random or all ones, and the tile's new credit assertion fired at
time 0, before the tile's synchronized reset arrived; the bench now holds the design's assertions off for its
first 32 clock edges. The crossings check passes with the entries added after run r06d.

The ECO stage then gained three steps, each at a cause that r10a showed:

- the earliest branches are delayed by RVT swaps nearest the trunk, while the latest register below stays 8 ps
  under the target: one tap's tree (``clktap_top6``, behind three balancing buffers) had clocked 116 registers
  at 482 to 490 ps, 20 ps ahead of the rest;
- drivers of pins over the slew limit are swapped to SLVT, where hold allows (four drivers);
- a hold miss that swaps leave gets a delay cell (BUFx2 RVT) ahead of its endpoint, placed and routed in the
  apply session after the swaps, and a session of its own times the result.

r10b also split the six clock nets with slow edges at TT by a copy of their driver. Hold at SS then fell to
-12.5 ps in the hole fill, since no hold repair follows the split, so the split is off in r10c.

.. list-table:: ECO results, extracted, at SS unless named
   :header-rows: 1

   * - Figure
     - before the ECO
     - r10a
     - r10b
     - r10c
   * - setup
     - -13.8 ps (29)
     - +0.3 ps
     - +0.3 ps
     - +0.3 ps
   * - hold at FF
     - -14.1 ps (95)
     - -3.8 ps (7)
     - -9.2 ps (25)
     - +2.2 ps
   * - hold at SS / TT
     - +1.7 / -6.4 ps
     - +14.2 / +8.2 ps
     - -12.5 / -7.7 ps
     - +14.2 / +11.9 ps
   * - top registers' clock
     - 482.1 to 572.6 ps
     - 482.1 to 569.5 ps
     - 500.2 to 581.8 ps
     - 500.2 to 569.5 ps
   * - clock tree check, estimate: insertion / skew
     - 578.0 / 114.7 ps
     - 574.9 / 111.6 ps
     - 587.2 / 105.8 ps
     - 574.9 / 93.5 ps

Static drop at the tiles
------------------------

The drop analysis takes each tile's 10.6 mW (run r07e) through the tile's M5 supply pins, and on r10a its
currents converge on the M5 straps at the tile's middle row. Those straps are 0.12 um wide (about 4 ohm per um),
and with the core grid's M6 at 10.8 um and M7 at 21.6 um the nearest M6 strap was 4.5 um away. The channels
beside a tile read 0.6 to 1.1%. Each candidate grid below was built on r10a's routed database (its grid removed
and drawn again) and judged with ``signoff run --only ir``, with the tile's sign-off run in place; the same
procedure with the unchanged grid gives r10a's figures exactly.

.. list-table:: Static drop on r10a's routes, limit 2.6%
   :header-rows: 1

   * - Grid over the tiles
     - VDD
     - VSS
   * - core grid only (r10a)
     - 3.76% at u_lane6
     - 4.29% at u_lane0
   * - M6 at 5.4 um, M7 at 10.8 um
     - 2.32% at u_lane3
     - 2.47% at u_lane0
   * - M6 at 2.7 um, M7 at 5.4 um
     - 1.47% at a build bank's clock tap
     - 2.31% at a build bank's clock tap
   * - M6 at 5.4 um, M7 at 5.4 um
     - 1.89% at u_lane1
     - 2.32% at a build bank's clock tap

The last grid costs 12% of M6 and 24% of M7 over the tiles, where the top's signals leave M7 almost empty. Run
r10d built the top with it from the floorplan on. Its global routing converged after about 28 rounds (18
without it), but the crossbar's long wires over the tiles came out longer: after repair on the global routes
setup read -56.7 ps against r10a's -24.9 ps, and the latest register 583.3 ps against 567.3 ps. r10d was stopped
there, and the grid is not in the committed flow. A grid that adds M7 over the tiles and keeps M6 for the
signals, or straps that follow the tiles' own supply rows, is the next candidate.

Run r10e
--------

The last ECO (commit ``6299c0f``) adds a repeater halfway along each net still over the slew limit after the
SLVT swaps (two), and takes the tile offsets of tile r07e (148.4 to 219.6 ps after the clock pin, from r10c's
clock tree check), so that the tile pins are raised towards 337 ps by RVT swaps ahead of them. Six tiles reached
325 to 340 ps. u_lane6's own feed had no cell left to swap and stays at 318.9 ps, so the skew estimate stays at
107.6 ps. Timing is that of r10c. The whole sign-off run on r10e::

    PASS  slack, electrical, crossings (their pending rows are stale and were removed)
    PASS  gatesim, bench, coverage, mutants, equiv, design, rtl, power, routing, placement, grid, lvs, sdc
    OPEN  clocks       fail slew/func/TT: 132.82 ps (at most 60), g_lane[3].u_feed/pose_data[14]/CLK; 43 of 7521 pins over
    OPEN  ir           fail drop/VDD: 3.7566 % (at most 2.6), 26.3 mV at u_lane6
                       fail drop/VSS: 4.294 % (at most 2.6), 30.1 mV at u_lane0

The project's checks on r10e: SLVT share 0.49% (VT PASS), scan shift of all 20 chains (SCAN PASS), on the
tile the register check (2.00 rows, PASS), and flat timing of both levels (FLAT_TIMING PASS: func setup +0.3 ps
and hold +0.5 ps at FF, shift setup +4,414 ps and hold +0.5 ps). On r10c flat hold had missed by 2.9 ps at five
cull port inputs, whose budgets flat timing counts from the mean clock of both levels' registers; r10e's later
tile clocks moved that mean. The clock tree check reads 574.6 ps of insertion (limit 595) and 107.2 ps of skew
(limit 100, FAIL), the earliest register in u_lane6 at 467.4 ps.

Run r10c's whole sign-off run is not used for its power, drop or levels figures: the tile's own run was started
beside it and emptied the tile's report folder, so the top's run read the tiles' power as zero.

.. image:: img/r10_nara_occ_final.png
   :width: 400

Not done
--------

The hand-off views were rebuilt on r10e (``make handoff``). Their check passes the outline, pins, obstructions and
GDS labels, and fails the timing comparison as on r06d: outputs' hold up to 50.9 ps optimistic at FF and scan
ports up to 349 ps apart, since each output has one arc for setup and hold.

The clock slew at TT is not mended. The leaves of tap ``clktap_top8`` drive 16 to 21 lane feed registers over
up to 45 x 57 um from a BUFx16f, and the clock tree stage's 20 um clusters did not reach them. ``make signoff``
has not been run in one piece from a clean checkout.
