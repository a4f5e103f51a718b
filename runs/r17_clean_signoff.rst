r17: one make signoff from a clean checkout
===========================================

Run r17 is one ``make signoff`` on 7 threads in a fresh clone of ``4dd65c6`` with an empty build folder,
started at 21:02 and ended at 00:55, with no step run by hand and no file seeded. It exited 0, with ``0 of 28
steps failed``, and every figure that runs/signoff.csv records matched without writing the record again.

The ECO stage
-------------

In a clean run on the present inputs, the release's ECO rounds' router stops on
``u_ring_node/status_shadow\[42\]$_SDFFE_PN0P_/SE`` without an access point (DRT-1231) unless the change's
routing has routed that net afresh. Since ``4dd65c6``:

- ``flow/nara_occ_eco/reroute_pins.txt`` holds that pin, so the change's routing routes its net afresh from the
  start.
- ``mk/eco.mk`` runs the change's routing again when the rounds list a new pin, with that pin's net routed
  afresh, and then the rounds again, up to three times in all (``ECO_REROUTE_TRIES``). A stop that lists no new
  pin fails the stage at once. The rounds' pins go to ``build/nara_occ_eco/eco_rounds_pins.txt``, and the
  routing stage's list is the union of it and the committed file.

The loop was first tried with a stub stage runner in place of ``scripts/flow/run_stage.sh``: one listed pin
routes again and passes, a pin listed in each of three tries fails after the third, and a stop that lists no
pin fails after the first.

The loop on the real layout (run r17b)
--------------------------------------

To see the loop itself work, a second clone of ``4dd65c6`` with the pin line removed from
``flow/nara_occ_eco/reroute_pins.txt`` (its comments kept, the change not committed) took a copy of r17's
release 1.1 build folders (``occ_tile`` and ``nara_occ``) once release 1.1 had been built, and ran ``make
nara_occ_eco-finish`` on 7 threads beside r17's own change and sign-off runs:

.. list-table::
   :header-rows: 1

   * - Step
     - What it printed
   * - change's routing
     - ``eco_patch: 0 nets routed afresh``; try 1 stopped on ``u_evict_xbar/arrive_data[97]$_DFF_P_/SE``
       (DRT-1231), try 2 routed with that net held (1,526 s)
   * - ECO rounds
     - ``rounds: round 1 stopped on a pin without access point,
       u_ring_node/status_shadow\[42\]$_SDFFE_PN0P_/SE; listed for the change's routing``
   * - loop
     - ``nara_occ_eco eco: the rounds listed u_ring_node/status_shadow\[42\]$_SDFFE_PN0P_/SE; routing the
       change again``
   * - change's routing again
     - ``eco_patch: 1 nets routed afresh``, try 2 routed (1,533 s)
   * - ECO rounds again
     - the session that applies the first round's swaps was killed by the kernel for want of memory, since r17's
       two sign-off runs, flat timing, own checks and hand-off views were running beside it; the stop listed no
       pin, so the stage failed at once, as it should
   * - ``make nara_occ_eco-finish`` again
     - routing kept (inputs unchanged), both rounds ran through (1,951 s), finishing done

Its change's routed database (``5_route.odb``) is byte for byte r17's, and its routed DEF, every report of the
change's build folder and its SPEF, but for the date line, equal r17's. Its ``5_2_eco.odb`` and
``6_final.odb`` have r17's size but differ in content from byte 14,254,951 on; that difference was not traced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - sign-off command in ``make signoff``
     - ``occ_tile`` SIGNOFF PASS (28 passed); ``nara_occ`` SIGNOFF PASS (30 passed)
     - ``nara_occ_eco`` SIGNOFF PASS (31 passed)
   * - setup at SS; hold at FF (sign-off)
     - tile +8.7 ps, +13.3 ps; top +5.4 ps; +4.1 ps
     - +6.8 ps; +4.1 ps
   * - hold from ``scan_en`` at the ring clock, shift mode
     - 1,091 pins, +172.8 ps at SS, +87.2 ps at FF (SHIFT_ENABLE_HOLD PASS)
     - 1,155 pins, +170.0 ps at SS, +85.6 ps at FF (SHIFT_ENABLE_HOLD PASS)
   * - flat timing
     - func setup +5.4 ps, hold +4.1 ps; shift setup +4,301.8 ps, hold +4.1 ps (FLAT_TIMING PASS)
     - func setup +6.8 ps, hold +4.1 ps; shift setup +4,304.7 ps, hold +4.1 ps (FLAT_TIMING PASS)
   * - clock tree through both levels
     - 576.1 ps insertion, 94.7 ps skew, 34,624 flops (CLOCK_TREE PASS)
     - 575.3 ps, 91.8 ps, 34,672 flops (CLOCK_TREE PASS); CLOCK_RANGE PASS after placement, after routing
       and against r13's range
   * - scan, SLVT share, register columns, reset simulation, bound checkers
     - SCAN, VT, REGISTER COLUMNS, XPROP, EVICT_BINDS PASS
     - SCAN, VT, XPROP, EVICT_BINDS PASS
   * - hand-off views
     - not written
     - HANDOFF PASS; shift mode at FF: least hold 14.1 ps at ``src_tready`` in the view, 14.0 ps flat, every
       port within 0.9 ps of flat timing; at SS within 2.0 ps; ``scan_en`` +4,480.5 ps setup at SS

All 52 figures of runs/signoff.csv (wire, power, setup and hold slack, excepted endpoints, cells, bench figures
and the rest, for the three configurations) equal r17's within 0.1%, and the record check passed on each. The
picture of release 1.2's routed top that ``scripts/gds_png.py`` drew from r17's GDS, and the picture of the
change's new cells, are byte for byte r15's, so r15's files stand for both.

The build step took 9,408 s: release 1.1 from 21:02 to 22:44, the change to about 23:40; the hand-off views
took 4,543 s beside the sign-off runs (1,869 s for the two tops side by side).

Thread count
------------

``make signoff`` without ``THREADS`` runs on the Makefile's default of 4 threads, while the recorded runs used
7. A third clone of ``4dd65c6`` built the tile through finishing (``make occ_tile-finish THREADS=4``) beside
r17: every one of the tile's 54 reports equals r17's (7 threads), the synthesized netlist and the databases up
to the clock tree are byte for byte the same, and the databases from global routing on differ in 128 to 134
bytes, which were not traced. The top was not built on 4 threads.

What was not run, and what stays open
-------------------------------------

- ``signoff run --release`` was not run again; it read SIGNOFF PASS in r15.
- Release 1.1's hand-off views were not written again (r13's views stand for release 1.1).
- The top and the change were not built on 4 threads.
- The ECO stage's loop on the real layout ran in r17b on a clone whose pin list had been emptied by hand, and
  its second rounds had to be started again after the kernel killed them for memory.
