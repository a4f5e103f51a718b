r02: 12-entry combining buffer and a registered tile reset
==========================================================

The combining buffer was set to 12 entries, the smallest depth at which the workload reaches its least eviction
count. The model gives these workload evictions by depth (``model/gen_cases.py --sweep``):

.. list-table::
   :header-rows: 1

   * - Entries
     - 8
     - 9
     - 10
     - 12
     - 16
     - 32
   * - Evictions
     - 14,537
     - 4,789
     - 4,405
     - 4,405
     - 4,405
     - 4,405

The tile went from 30,125 to 29,637 cells. In r02a the tile then missed by 142.5 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_combine/oldest_q[10]$_SDFFE_PN0P_
            -142.50   slack (VIOLATED)

The tile's ``rst_n`` port fed about 120 reset flops directly, after the 560 ps that the port budget leaves to the
top. The r01 tile had passed only by chance of placement. The tile now registers the reset at its edge, as it
does every other port, which adds one cycle to the reset pipeline and stays within the 32-cycle minimum. In
r02b both levels meet at placement. The worst path of the top runs from an eviction FIFO head through a bank
arbiter back to the FIFO's read pointer, the one-cycle grant loop of the crossbar, at +5.2 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - r02a WNS
     - r02b WNS
     - Starting utilization
   * - occ_tile
     - -142.5 ps
     - +100.0 ps
     - 58.0%
   * - nara_occ
     - (not run)
     - +5.2 ps
     -

The same run checked the floorplan and scan targets of both levels (``FLOORPLAN CHECK PASS``, tile 2 chains of
3,563 flops, top 4 chains of 6,765 flops) and the bench with 12 entries (``warp_cycles`` 8,229, evictions
4,405). The tile's core is 61.02 x 122.04 um.

.. image:: img/r02_occ_tile_place.png
   :width: 160

.. image:: img/r02_nara_occ_place.png
   :width: 360

In the tile picture the pipeline runs from the input FIFO (grey, south-east corner) and the multipliers (olive,
south) through the checks (red) and the dividers (brown) to the combining buffer (purple) and the eviction
register on the north edge. In the top picture the tiles and the twelve SRAMs are grey, and the crossbar (red)
and the hole fill (brown) fill the band and the middle channel. The ingress (cyan) sits at the middle of the
south strip and reaches the source pins at its west end over about 120 um, which the next floorplan should
move west.

Not checked in this run: hold, the FF corner, the clock tree, routing, IR drop.
