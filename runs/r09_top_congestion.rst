r09: the top with the RTL changes and the new grid, to global route
====================================================================

These runs build the top from synthesis with the RTL changes after run r06d (the fill's read register beside
each build bank, the crossbar's input and head registers), on the views of tile r07a, with the power grid of the
plan's IR drop section. They stop at global routing, which did not converge with the first grid.

Placement and clock tree
------------------------

Synthesis gives 30,615 cells without the tiles. Placed, the top has +1.8 ps of setup slack with ideal clocks, at
73.0% utilization. The clock tree stage (416 s) on placement estimates::

    4_cts:
    setup_wns_ps 7.1
    hold_wns_ps 1.1
    clk_SS_latency_ps 492.8 549.2 mean_ps 531.1 skew_ps 56.4 registers 6448
    cells 40780
    utilization_pct 74.1
    [INFO RSZ-0032] Inserted 4612 hold buffers.

The tree stage inserted 4,612 hold buffers, against 6,190 in run r06a.

Global routing
--------------

r09a routed with 100 overflow rounds and failed (``GRT-0116``) after about 20 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1164436        184923           15.88%             3 /  0 / 109
    Total          5900680       1081105           18.32%             3 /  0 / 109

The congestion report puts every overflow on M6 over and beside cull bank 1 (x 115 to 123 um, y 266 to 304 um),
in gcells of 0.57 um with a capacity of 6 tracks and a usage of 7. The nets there are the build banks' read data,
the hole fill's and the cull port's. Over the banks the signals that run east and west must use M6, because
the macros block M1 to M4 and M6 is the only horizontal layer above them. The grid's SRAM mesh put M6 straps over every bank
at a 4.32 um pitch.

r09b let the router go on after 30 rounds (``-allow_congestion``), but each time it gave up a clock net's
non-default rule (``GRT-0273``, first ``clknet_0_u_hole_fill/low_clock``) it started another 30 rounds. After
four such restarts and 45 minutes it was stopped.

r09c keeps M6 straps over the build banks only and gives the cull banks M6 straps at 10.8 um, and drops the
doubled M6 straps in the band's rows (their VSS drop is now served by the M5 straps that the 1 um halo keeps).
After 30 rounds it too gave up the hole fill's clock rule and started again, so the straps are not the main
cause; it was stopped at that point.

The placement shows why (clock tree stage, cells coloured by module). The hole fill (brown) is packed into the
strip north of the cull banks, between the four build banks of each side, and its read data from the build
banks and its writes to the cull banks cross the cull banks on M6. The crossbar (red) is spread along the
channel between the band and the north tile row and down the middle channel, not gathered beside the banks.
The next step is in the floorplan: a region for the hole fill's window logic beside each build bank pair, or a
lower placement density in the strip, judged at global route.

.. image:: img/r09_nara_occ_cts.png
   :width: 400

Power grid
----------

The grid is judged with ``signoff run --only ir`` on run r06d's routed database with its grid rebuilt by
``flow/nara_occ/pdn.tcl``, since the check extracts routed nets for its power and cannot run on a placed one.

.. list-table:: Static drop on r06d's routes, limit 2.6%
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - r06d as routed
     - 8.38%
     - 7.61%
   * - SRAM mesh on M5 to M7, band M8 at 6 um, M9 3.2 um wide
     - 2.20%
     - 3.15%
   * - the same with M5 at 5.4 um in the core
     - 1.28%
     - 3.15%
   * - SRAM M6 at 4.32 um, doubled M6 in the band's rows, 1 um SRAM halo (r09a, r09b)
     - 1.18%
     - 2.26%
   * - M6 at 10.8 um over the cull banks, no doubled band M6 (r09c)
     - 1.29%
     - 2.41%

The worst VSS drop of the last grid is 16.8 mV at build bank 3's clock tap. These figures rest on r06d's signal
routes and on the SRAM power of the limits, which the kit's SRAM models also count once more in their own
internal power; they are estimates until a top is routed with this grid.

Not done
--------

Detailed routing, the ECO stage, finishing and sign-off of the top with these changes have not been run, so the
top's figures in the README are still those of run r06d.
