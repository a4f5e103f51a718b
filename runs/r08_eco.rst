r08: clock and hold change on the routed top
==============================================

.. note::

   The figures of r08c do not stand. The stage wrote ``5_2_eco.odb`` from the session in which it had extracted
   the routed wires, and the database so written holds about half of the routes: written as DEF, r06d's
   ``5_route.odb`` takes 51.6 MB and r08c's ``5_2_eco.odb`` 27.4 MB, with the same 40,968 routed nets. The same
   fault broke the tile's routing check in run r07d. The stage now applies its swaps to the routed database in a
   session of its own (run r07e). r08c has not been run again.

The routed top of run r06d misses hold at every corner and the clock tree check's skew through both levels.
``flow/eco.tcl`` (``make nara_occ-eco``) now runs between detailed routing and finishing on ``5_route.odb``. It
extracts the routed wires as finishing does, reads them at SS, TT and FF, changes the clock tree and the hold
paths, and writes ``5_2_eco.odb``, which ``flow/finish.tcl`` reads. The top's own part is
``flow/nara_occ/eco.tcl``. The tile has no clock part, and its stage repairs hold only where the tile misses it,
so a clean tile passes through unchanged: on the routed tile of r06d (``make -o occ_tile-route occ_tile-eco``,
84 s) hold was met at every corner (+14.4 ps at FF), nothing was changed and the extracted nets stayed at 30,399.

Hold misses of r06d
-------------------

``scripts/flow/hold_classes.tcl``, in the stage's first report (``5_2_eco_before.hold_classes_FF.tsv``), sorts
the failing hold endpoints at FF. The lead is the capture clock's late arrival less the launch clock's early
one, both derated, at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Capture later by (ps)
   * - crossbar lane FIFO entries, data
     - 262
     - -14.5
     - 60 to 100
   * - scan shift into the crossbar FIFOs
     - 73
     - -13.7
     - 60 to 100
   * - scan shift, other top registers
     - 10
     - -16.3
     - 60 to 80
   * - scan shift in the ring node (``transfer_enables`` to ``last_enables``)
     - 4
     - -24.4
     - 20 to 60
   * - hole fill, data
     - 2
     - -6.0
     - 60 to 80
   * - tile boundary, SRAM
     - 0
     -
     -

At TT 82 endpoints missed (worst -18.7 ps) and at SS 27 (-20.9 ps). The crossbar FIFOs were the latest branch
of the tree (587.9 ps at SS against 495 ps for the eviction stage that feeds them), so most misses came from
clock skew and not from short paths.

Change
------

Every change is a swap of threshold voltage, because such cells keep their outline and pins:

* the clock cells nearest the registers later than 572 ps (mean at SS) go to SLVT, a level a round, as long as
  every register below the cell stays later than the earliest top register: 204 cells in four rounds;
* the cells that feed only one tile's clock pin go to RVT, one at a time, until the pin is reached at 318 ps:
  7 cells;
* on each path that misses hold by less than 8 ps at any corner, the cell nearest the endpoint whose output keeps
  50 ps of setup slack goes to RVT: 328 cells in three rounds.

A first version (r08a) added 1,720 hold buffers (``repair_timing -hold``, 15 ps margin) and split six clock nets
with a slow edge at TT, then routed the 3,299 touched nets again. The incremental detailed route took up every
net of the top::

    [INFO DRT-0184] Done with 204290 vertical wires in 11 frboxes and 156102 horizontal wires in 12 frboxes.
        Completing 60% with 860328 violations.

It was stopped after 14 minutes on 4 threads. A second version (r08b) kept the incremental global route around
the swaps, and ``global_route -end_incremental`` dropped the detailed wires of the 1,242 nets on swapped cells
(the SPEF of ``5_2_eco.odb`` held 39,726 nets against 40,968). The stage now leaves the router out at the top
(``eco_new_cells 0``) and stops if a cell is made or resized there.

Results
-------

r08c: ``make -o nara_occ-route nara_occ-eco THREADS=4`` on r06d's ``5_route.odb``, 189 s, no cell added and no
net routed again. Slack from the stage's own extraction (``reports/5_2_eco_before.rpt``, ``5_2_eco.rpt``); the
clock figures are the mean latency at SS and the clock tree check's figures estimated from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06d
     - r08c
   * - setup SS (ps)
     - -215.3
     - -230.0
   * - setup TT (ps)
     - -25.3
     - -37.8
   * - hold SS (ps)
     - -20.9 (27)
     - +5.1 (0)
   * - hold TT (ps)
     - -18.7 (82)
     - -6.1 (3)
   * - hold FF (ps)
     - -24.4 (351)
     - -17.1 (36)
   * - top registers at SS (ps)
     - 510.9 to 587.9
     - 510.9 to 571.9
   * - tile clock pins at SS (ps)
     - 310.0 to 330.6
     - 319.0 to 330.6
   * - clock check, estimate (ps)
     - 593.3 / 108.3
     - 577.3 / 85.2

Finishing (``make -o nara_occ-eco -o occ_tile-finish nara_occ-finish``, 86 s) reads the same figures from its own
extraction (``6_final``: setup -230.0 ps, hold -17.1 ps, top registers 510.9 to 571.9 ps at SS). Then
``make check-clock-tree`` and
``signoff run signoff/nara_occ.toml --only slack,clocks,electrical --out build/signoff_r08 -j 4``:

.. list-table::
   :header-rows: 1

   * - Check
     - r06d
     - r08c
   * - ``make check-clock-tree``
     - FAIL: 593.3 ps, skew 107.2 ps
     - PASS: 577.9 ps, skew 85.8 ps (earliest 492.1 ps at ``g_lane[2].u_feed``, latest in the crossbar FIFO)
   * - setup/func/SS
     - -215.3 ps, 82 endpoints
     - -230.0 ps, 83 endpoints
   * - setup/func/TT
     - -25.3 ps
     - -37.8 ps, 1 endpoint
   * - hold/func/SS
     - -20.9 ps
     - passes
   * - hold/func/TT, hold/shift/TT
     - -18.7 ps
     - -6.1 ps, 3 endpoints
   * - hold/func/FF, hold/shift/FF
     - -24.4 ps, 350 endpoints
     - -17.1 ps, 36 endpoints
   * - clocks, slew at TT
     - 79.7 ps at 38 pins
     - unchanged
   * - electrical, slew at SS
     - 7 pins over
     - unchanged

The worst setup path (``g_lane[1].u_fifo/read_slot[5]`` to ``g_bank[2].update[21]``) lost 14.7 ps, because the
bank update registers are among the late branches whose clock now comes earlier. That path waits for the
crossbar change in the RTL. The four ring node paths keep the worst hold miss: their launch flops were swapped to
RVT and the shift path from ``QN`` to ``SI`` has no other cell, so only a delay cell can mend them, which needs
the router.

Open and not checked
--------------------

* Hold at TT and FF still misses (ring node scan paths, and 32 paths without a cell that has 50 ps of setup slack
  to spare). Hold buffers need an incremental detailed route that keeps the untouched wires, which r08a did not get.
* The slow clock edges at TT (38 pins) need the split clock nets, which need the router too.
* Setup at SS lost 14.7 ps on the crossbar path; the target of a few picoseconds is missed.
* Not run: DRC and the other sign-off checks, flat timing (``make check-flat-timing``), the scan check and the
  SLVT share check on the changed netlist (0.79% SLVT by the flow's count), and the tile's finishing and views
  from ``5_2_eco.odb``.
* No net was routed again, so the detailed route's markers are those of r06d (0).
