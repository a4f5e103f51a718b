r01: first placement of both levels
===================================

Both levels were synthesized at full size, given scan flops, floorplanned and placed with
``make nara_occ-detail_place`` (16-entry combining buffer).

In r01a the only failing paths started at ``scan_en``, at both levels::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_combine/entry[8].cell_q[0]$_DFF_P_
     450.00  450.00   max_delay
            -343.44   slack (VIOLATED)

The functional SDC bounded ``scan_en`` to 450 ps inside the tile and to one core period at the top, and
``repair_design`` drove its 3,700 loads through a chain of seven BUFx2 buffers, about 700 ps. The worst path
between registers missed by 0.5 ps in the tile (from ``rst_n``) and passed by 8 ps at the top. The bound was
the cause, not the design: ``scan_en`` is low throughout functional operation and changes only at the test
clock. In r01b the functional mode holds it low by case analysis, and the shift mode leaves it free and times it
as an input at the 10 ns test clock, so shift and capture paths are both timed there.

.. list-table::
   :header-rows: 1

   * - Level
     - r01a WNS
     - r01b WNS
   * - occ_tile
     - -344.5 ps
     - +3.8 ps
   * - nara_occ
     - -382.5 ps
     - +16.9 ps

Not checked in this run: hold, the FF corner, the clock tree, routing. The register-column check passed with a
largest move of 0 rows, because the lane registers are held fixed from their scripted sites through repair
and detailed placement. When they were left free, three registers were pushed three rows by the pose input
registers beside them, so the check as run cannot fail at this stage and the cause is still open.
