r07: the tile rebuilt with hold budgets, movable lane registers and swaps after routing
=======================================================================================

Run r06d failed flat hold by 28.1 ps on 589 paths from the tiles' eviction registers into the top's eviction
stage, while the top's own timing passed them, and the lane registers were held on their sites, so the
register check could not fail. These runs rebuild the tile from global placement.

Changes
-------

* The tile's registered outputs hold for 80 ps past its mean clock arrival (``set_output_delay -min -80``).
  The figure comes from r06d's worst boundary path, whose capture register in the top is clocked 196.5 ps after
  the tile's clock pin at FF; the derivation is in the plan, section Tile hold budgets.
* The lane registers are released after global placement. ``legalize`` (``flow/common/legalize.tcl``) lets the
  placer move them, and puts back on its scripted site any register moved more than two rows, since the placer
  takes no bound finer than a micron. Every legalization of the flow uses it.
* Clock balancing delays a branch only while its latest register stays within the clock's latest. The tile's
  balancing had raised its skew from 38.4 to 53.4 ps at SS, because the ungated registers, which no buffer
  delays, stayed early while gated branches were pushed past the latest register.
* Global routing repairs slew and capacitance with a 10% margin, and repairs scan_en's tree with its case
  analysis lifted (r07b).
* The ECO stage after detailed routing swaps the cells of setup misses to SLVT where hold keeps 20 ps (r07c),
  makes swaps alone (r07d), and applies them to the routed database in a session of its own (r07e).

Runs
----

r07a (commit ``f8c6326``) is the tile under the top of run r09. ``signoff run signoff/occ_tile.toml --record``::

    PASS  slack        30 of 30 items passed
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 25 pins over; worst u_pose/coefficient_word[8].u_gate/u_icg/SE 0.3279 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL occ_tile (not signed off): 26 passed; failed: electrical

Setup passed by 0.003 ps. r07b (commit ``0282748``) rebuilt the tile from global routing with the scan_en
repair: electrical passed, and setup missed by 3.0 ps at one endpoint
(``u_multiply/product[3].term_q[18]`` to ``u_check/column_numerator_q[34]``). r07c swapped four cells on that path
to SLVT (flow setup +10.7 ps), but the stage's incremental global route dropped the wires of their nets. r07d
made the same swaps without the router, and its routing check still failed with some 9,000 rule markers (6,928 of
them M2 minimum area): the database written after extraction in the ECO session had lost half of the DEF's
routes. In r07e (commit ``7f32351``) the stage lists its swaps and a fresh session applies them to
``5_route.odb``; the written DEF differs from the routed one only in the four swapped cells::

    eco: setup round 0: 3 paths under 5.0 ps, 3 cells to SLVT, worst setup 4.3 ps
    eco: setup round 1: 1 paths under 5.0 ps, 1 cells to SLVT, worst setup 8.7 ps
    eco_apply: 4 instances swapped, wrote build/occ_tile/5_2_eco.odb

``signoff run signoff/occ_tile.toml --record`` on r07e::

    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS occ_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +8.7 ps, hold +13.3 ps, static drop 0.29% on VDD and 0.24% on VSS, 10.6 mW over the workload's warp.

.. list-table:: Tile runs
   :header-rows: 1

   * - Figure
     - r05a
     - r07a
     - r07b
     - r07e
   * - setup at SS, sign-off (ps)
     - +24.2
     - +0.003
     - -3.0
     - +8.7
   * - hold at FF, sign-off (ps)
     - +14.4
     - +14.9
     - +13.3
     - +13.3
   * - register skew at SS, flow (ps)
     - 34.9
     - 43.7 (42.1 at the tree stage; 57.8 there before the balancing fix)
     - 44.5
     - 44.5
   * - scan_en slew at SS (ns)
     - passes
     - 0.3279
     - passes
     - passes
   * - lane registers, worst move
     - 0 (held)
     - 2.00 rows
     - 2.00 rows
     - 2.00 rows
   * - verdict
     - PASS
     - FAIL (electrical)
     - FAIL (slack)
     - PASS

Register check
--------------

On r07e's routed database (``DATABASE=build/occ_tile/6_final.odb make occ_tile-register-check``)::

    1961 registers, worst move 0.540 um (2.00 rows), limit 2 rows
    REGISTER COLUMNS PASS

Legalized without the bound, from the same repaired placement, one register moves three rows and the check
fails::

    FAIL u_divide/depth\[0\].sum_q\[0\]$_DFF_P_ moved 0.810 um, 3.0 rows
    REGISTER COLUMNS FAIL: 1 of 1961 registers off their sites

The bound returned that one register in detailed placement and none after the tree or global routing.

.. image:: img/r07_occ_tile_final.png
   :width: 300

Not done
--------

The top of run r09 was placed and timed on r07a's views. r07e's abstract is identical to r07a's (the LEF files
compare equal), but its Liberty views differ, so the top's stages will run again on them. Flat timing with r07e
under a routed top has not been run, so the hold budget's effect on the boundary is not yet measured. r07e was
built in a build folder of its own from the flow files of commit ``7f32351``; ``make`` rebuilds it from there.
