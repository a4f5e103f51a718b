r03: divider steps flattened, scan enable buffered
=================================================

A check of slew, capacitance and fanout on the placed r02 tile, in both modes, found two nets that repair had
left alone::

    u_divide/coordinate[0].u_column_first/_582_/B  320.00 1110.63 -790.63 (VIOLATED)
    driver u_divide/_6082_/L TIELOx1_ASAP7_75t_L, loads 414

and ``scan_en`` on one driver with its 3,500 loads (a slew of 60 ns at global route). Repair skips nets that
are constant, and both were: the tie net always, and ``scan_en`` under the functional case analysis. The tie net
also showed the larger cause. Synthesis kept every divider digit step as a module of its own, so the constants
that reach the steps through their ports were never folded into their logic.

Three changes followed. Synthesis flattens the digit steps into the divider's stages, repair runs once more with
``scan_en`` free, and the register-column script places each lane register on the nearest site that is free of
taps and of the registers placed before it, because the smaller core packed the columns so that stepping past a
tap landed on the next bit (DPL-0033).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02b
     - r03
   * - tile cells after synthesis
     - 29,637
     - 26,610
   * - tile cell area after synthesis
     - 4,060 um2
     - 3,559 um2
   * - tile core
     - 61.02 x 122.04 um
     - 57.24 x 114.48 um
   * - top die
     - 303.5 x 333.7 um
     - 288.4 x 318.6 um
   * - tile WNS at SS, placed
     - +100.0 ps
     - +76.5 ps
   * - top WNS at SS, placed
     - +5.2 ps
     - -27.0 ps (TNS -249 ps)
   * - slew, capacitance and fanout violations in the tile, func and shift
     - 414 pins and ``scan_en``
     - none

The top's worst path is the crossbar's grant loop, as in r02, and moved from +5.2 ps to -27.0 ps with the
smaller die. It runs from a lane FIFO's read pointer through the head's bank decode, the round-robin arbiter of
bank 7 and the grant back to another lane's read pointer, about 15 gates in one cycle. It is within 5% of the
period but will not survive routing. A first attempt held each FIFO's head in a register of its own, loaded
through a 2:1 mux by the pop. The bench passed (``warp_cycles`` 8,229), but placed timing got worse, -46.3 ps,
because the pop then drives 30 mux selects in each lane and synthesis merged the mux into the slot select
behind it. The attempt was not kept. The loop needs the grant itself registered, with a head that may be
granted only every second cycle or a second head register, and that costs throughput that has to be
measured first.

The lane registers are still held fixed through repair and detailed placement, so the register-column check
(``REGISTER COLUMNS PASS``, 1,961 registers, worst move 0 rows) cannot fail at this stage.

.. image:: img/r03_occ_tile_place.png
   :width: 160

.. image:: img/r03_nara_occ_place.png
   :width: 360

Not checked in this run: hold, the FF corner, the clock tree, routing, IR drop.
