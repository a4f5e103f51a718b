r05: the tile's hold margin, the top's own clock trunk, and the crossbar's grant loop
=====================================================================================

r05a: the tile again, with 20 ps of hold margin
-----------------------------------------------

The r04b tile read +4.5 ps of hold at FF, and a block's hold paths read some ps worse in flat timing than alone.
The tile's hold repair margin went from 10 to 20 ps (``flow/occ_tile/cts.tcl``) and the tile was built again
from synthesis to GDS (``make occ_tile-views``), then run whole with ``--record``::

    PASS  ir           2 of 2 items passed, 343 s
    figures: ... cell_area_um2=4215.3 ... setup_slack_ns=0.024171 hold_slack_ns=0.014401 ...
    SIGNOFF PASS occ_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04b
     - r05a
   * - setup at SS, extracted
     - +29.2 ps
     - +24.2 ps
   * - hold at FF, extracted
     - +4.5 ps
     - +14.4 ps
   * - cell area
     - 4,054 um2
     - 4,215 um2
   * - clock at SS, min to max (flow's report)
     - 238.1 to 268.7 ps
     - 232.7 to 266.6 ps
   * - power on the workload
     - 6.09 mW
     - 6.17 mW

.. image:: img/r05_occ_tile_final.png
   :width: 160

The run without ``--record`` failed only ``record`` (cell area 4,215.3 against the recorded 4,054.3); the run
with it wrote the new figures to ``runs/signoff.csv``.

r05a: the top's clock trunk
---------------------------

The stock tree builder had brought the tiles' clock pins to 368-410 ps and the top's registers to 645-833 ps at
SS (trial in r04), so ``flow/nara_occ/cts.tcl`` now places the trunk itself (see the plan's Clocking section).
Four trials on the placed top, each read from the per-branch latencies at SS, gave the design:

* One tap for all the top's loads, gates included, spread the branches over 377-586 ps: the gated branches came a
  whole tree later than the registers, and SRAM clock pins hung on the nearest leaf net got 141 ps of wire from a
  leaf buffer 44 um away. Clock gates now have taps of their own, one level earlier, and each SRAM clock pin has a
  tap beside it.
* The tree builder's long-wire repair put four more buffers into the trunk's own wires; it is left off.
* A two-way means-and-medians trunk left the taps at uneven depths (311-386 ps). The trunk is four-way, with every
  tap at the same depth.
* The common balancing put each buffer at the instance's origin, which at an SRAM is far from its clock pin: a
  BUFx2 drove 35 fF with a 234 ps slew. The top's version puts it at the pin.

Balancing then delayed 52 taps with 214 BUFx2 and single branches with 178 more, toward the latest branch
(the hole fill's window gate, 608 registers, at 561 ps) capped at 540 ps. After timing repair:

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement estimates
     - stock tree (r04 trial)
     - own trunk, r05a
   * - top registers' clock, min to max
     - 645 to 833 ps
     - 511 to 552 ps
   * - skew among the top's registers
     - 188 ps
     - 40.7 ps
   * - setup, hold after repair
     - not repaired
     - +10.9 ps, +5.3 ps
   * - hold buffers
     - -
     - 3,272

Routing then stopped twice:

* Detailed routing found no access point for ``pose_data[0]`` of each south-row tile (DRT-0073). The tiles sat
  half a track off the top's M4 and M5 tracks; the floorplan now puts their origins and pitch on the tracks as
  well as on the site and row grid (channels 11.88 um across and 10.80 um up).
* At global route (no overflow; M2 25%, M3 25%, M6 15%, M7 2%) setup read -353.5 ps before repair and -139.4 ps
  after it, past the stage's limit of -20 ps, so detailed routing was not started. The worst paths were all the
  crossbar's grant loop, lane 3's FIFO read pointer through bank 7's arbiter to lane 2's read pointer, whose
  FIFOs sit near their lanes up to 260 um apart. Clock latency also rose to 554-634 ps with 80 ps of skew at
  global route, against 511-552 ps estimated on M6.

r05b: a registered grant
------------------------

The grant is now registered (``rtl/occ_evict_xbar.sv``): a head granted in one cycle is popped and written in
the next, and does not request while it waits, so a lane can be granted every other cycle. The bench gives
``bench_warp_cycles`` 8,241 (was 8,229, goal 8,300) with the same 4,405 evictions. The top's clock is routed on
M6 and M7 only, where the M6 estimate holds for both directions.

With the tiles on the tracks and the registered grant, the top placed with +73.0 ps (was -56.6 ps). The clock
tree stage gave setup +10.1 ps and hold +1.2 ps, with the top's registers at 508-564 ps. Global routing with the
clock on M6 and M7 alone ran 16 minutes of overflow passes without clearing them, and was stopped.

r05c: the clock on M5 to M7, estimated with the mean of M5 and M6
------------------------------------------------------------------

The clock went back to M5 to M7, and the top's clock wires were estimated with the mean resistance of M5 and M6
(15.6 ohm/um) in place of M6's (11.9 ohm/um). The latest branch, the hole fill's window gate, then read 588 ps
against the cap of 540 ps, so it stays later than the rest.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - after the tree, placement estimates
     - global route, before repair
   * - top registers' clock, min to max
     - 513 to 596 ps
     - 493 to 838 ps
   * - skew among the top's registers
     - 83.0 ps
     - 344.2 ps
   * - setup, hold
     - +5.5 ps, +1.2 ps
     - -761.6 ps, -255.1 ps
   * - overflow
     - -
     - 0 (after 39 extra passes, 18:49 of global routing)

Global routing cleared its overflow only by detours, and one trunk wire took most of it::

     4  122.25   14.99   48.42  163.22 ^ clktrunk_top/Y (BUFx16f_ASAP7_75t_L)
     4   36.29   34.18  268.46  431.67 ^ clktrunk_top2/Y (BUFx16f_ASAP7_75t_L)

That is 268 ps at FF for the wire from the top trunk's root node to one of its four first-level nodes. The
stage was stopped before repair, since the limit of -20 ps could not be met, and the top has no routed database.
A second global route of the same database, which kept its guides, repeated the 268 ps exactly. The guides of
the root node's net (``clktrunk_top_out``, four loads) run about 82 um on M3, 37 um on M4 and 17 um on M2 besides
376 um on M5, 152 um on M6 and 131 um on M7, although the clock's layers are M5 to M7, and their sum is about
800 um where the four wires need some 600 um. The trunk's long wires therefore need a route of their own on M6 and
M7 (routed ahead of the signals, or drawn by the script), before the next run.

.. image:: img/r05_nara_occ_cts.png
   :width: 260

The project's own checks on the r05c clock tree database, with the r05a tile:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock-tree TOP_STAGE=4_cts``
     - ``CLOCK_TREE PASS``: 33,940 flops, insertion 565.2 ps (limit 595), skew 97.2 ps (limit 100); the top's
       clock wires estimated on M6
   * - ``make check-flat-timing`` on the top's netlist with placement estimates
     - ``FLAT_TIMING FAIL``: func setup at SS -13.9 ps (9 endpoints), func and shift hold at FF -15.1 ps
       (110 endpoints), shift setup at SS +4,431 ps
   * - ``make check-vt``
     - ``VT PASS``: top 0.32%, tile 0.28%
   * - ``make check-scan-occ_tile SCAN_STAGE=6_final``, ``make check-scan-nara_occ SCAN_STAGE=4_cts``
     - ``SCAN occ_tile PASS``, ``SCAN nara_occ PASS``
   * - ``make occ_tile-register-check``
     - ``REGISTER COLUMNS PASS`` (registers held fixed)

Flat timing ran on the tiles' sign-off netlist and extracted parasitics and the top's clock tree netlist with
its placement estimates (``TOP_OUT``). The worst hold path runs from a tile's eviction register
(``u_lane6/u_evict/evt_depth_q[5]``) to the top's eviction stage, which the top's own run, timed through the
tile's view, read as met. The worst setup paths run from ``src_tvalid`` into the ingress (-13.9 ps to ``u_src_ingress/state[0]``): the
port budgets count from the mean clock arrival, which flat timing takes over the tiles' registers too.

With the core clock redefined at 600 ps
(``FLAT_EXTRA=tests/cases/checks/flat_timing_fast_clock.tcl``), the check fails as it must: func setup at SS
-356.9 ps over 18,547 endpoints.

After the steered bench run was added, the r05a tile ran whole again with it (gate-level simulation included)::

    SIGNOFF PASS occ_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The clock tree check first failed on this database because it took every cell named ``u_lane*`` for a tile,
and the top's tie cells carry such names; it now selects the tiles by their cell. Not run on the top: routing,
GDS, the whole sign-off run, flat timing on extracted wires, and IR drop.
