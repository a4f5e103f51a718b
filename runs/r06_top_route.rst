r06: the top's clock trunk on routed wires, and the top's first routed pass
=============================================================================

Run r05c left the top unrouted: global routing detoured the top trunk's four-load first-level net to 268 ps
at FF, and the clock read 493-838 ps. These runs rebuild the trunk, route it on its own, and take the top through
detailed routing, finishing and a whole sign-off run, however dirty, to learn every class of miss.

r06a: two-pin trunk wires from a hub
------------------------------------

``flow/nara_occ/cts.tcl`` (commit ``2af6fae``) changes the trunk:

* every long trunk wire is a two-pin net, with a repeater at least every 120 um; a node that feeds several
  wires drives a branch buffer beside it for each;
* a trunk node sits at the middle of its loads' bounding box, not at their mean: at the mean, the first node of
  the top trunk sat among the SRAMs' taps in the north, and the south taps' wires ran back past the head;
* the feed runs up the west channel to a hub in the channel between the tile rows; the north row's tile node sits
  beside it, the south row's on the south strip;
* the clock gates' taps hang on a trunk of their own, a level shallower than the registers' (the hole fill's
  window gate had been the latest branch, 48 ps past the balancing cap);
* an SRAM's clock pin is delayed at the input of its tap: a BUFx2 at the pin drove its 25 fF with a 160 ps slew
  and took 84 ps;
* the step that delayed the whole top trunk to the tiles' mean is gone: with the hub it put 45 ps ahead of every
  top tap and took the SRAMs past the cap.

The clock tree stage (``make nara_occ-cts``, 419 s where r05c took 44 minutes), on placement estimates::

    4_cts:
    setup_wns_ps 20.9
    hold_wns_ps 5.7
    clk_SS_latency_ps 509.4 555.7 mean_ps 534.6 skew_ps 46.3 registers 5764
    [INFO RSZ-0032] Inserted 6190 hold buffers.

A global route of the balanced tree before repair (a scratch session with the stage's settings) showed that the
two-pin wires mostly route straight, but that a few were still detoured by the router's overflow passes::

    net                       span (um)   guides (um)
    clktrunk_top1_br1_out        91.1        328.9     M7 167 M6 33 M5 72 M4 9 M3 30 M2 2
    clktrunk_top10_br1_out       93.0        274.2
    clktrunk_gate_br3_out        88.3        185.2
    gr_before: clk_SS_latency_ps 545.6 732.7 mean_ps 597.1 skew_ps 187.1, setup -673.7 ps

r06b: the trunk routed on its own
---------------------------------

``flow/trunk_route.tcl`` routes the 154 trunk nets alone (``set_nets_to_route``), on a copy of the database with
the same pin access points, and writes their segments; after the full global route, ``flow/global_route.tcl``
writes every net's segments, puts the trunk's own in place of theirs, reads the whole file back and writes the
guides in an empty incremental round. The trunk's buffers are held in place (FIRM) so that their routes stay
valid through repair.

A first version read back only the trunk's segments. ``read_global_route_segments`` then drops the routes of
every other net, so the figures it gave (the registers at 493-545 ps and setup +92.4 ps before repair, quoted in
the messages of commits ``2af6fae`` and ``289575b``) rest on unrouted signal nets and are not valid; repair
stopped on the first such net (RSZ-0074). Balancing the clock again at global route was tried and left out: its
delay buffers, made inside an incremental global route, stopped the router (a segmentation fault in
``GlobalRouter::addDirtyNet``) in a trunk-only test.

r06c: global route with the trunk's own routes
----------------------------------------------

Global routing (commit ``5fd3a22``) took 41 overflow passes and 17.6 minutes, then::

    Replaced the global routes of 154 trunk nets
    5_1_global_route_before_repair:
    setup_wns_ps -1225.0
    hold_wns_ps -110.9
    clk_SS_latency_ps 521.2 678.3 mean_ps 549.3 skew_ps 157.1 registers 5764
    [INFO RSZ-0034] Found 336 slew violations.
    [INFO RSZ-0038] Inserted 817 buffers in 332 nets.
    5_1_global_route:
    setup_wns_ps -155.7
    setup_tns_ps -1140.9
    hold_wns_ps -41.5
    hold_tns_ps -224.2
    clk_SS_latency_ps 523.6 572.7 mean_ps 548.7 skew_ps 49.1 registers 5764
    clk_FF_latency_ps 335.3 381.6 mean_ps 352.1 skew_ps 46.2 registers 5764
    cells 40341
    utilization_pct 74.0

After repair the clock holds: 523.6-572.7 ps with 49.1 ps of skew among the top's registers, against
509.4-555.7 ps on estimates. The misses are in the data:

* Setup -155.7 ps: build bank 0's SRAM drives ``rdata_out[36]`` straight into the hole fill, 82 fF of routed wire
  that takes 619 ps at SS. The SRAMs' read data leave on M4 at the macros' west edges, and nothing buffers
  them on their way to the hole fill. Next: the crossbar's lane FIFO to bank update path at -119.3 ps.
* Hold -41.5 ps: ring node registers (``transfer_enables`` to ``last_enables``). The hold repair itself ended at
  +10.0 ps with 1,583 buffers; the miss appeared after they were legalized and routed again (not traced further).

The stage stopped at its limits (-20 ps setup, -5 ps hold). For this first pass the top goes on to detailed
routing at any slack (commit ``1f7af23``, which splits routing into a global and a detailed stage); the detailed
route started from this run's global route database.

r06d: detailed route, GDS and the whole sign-off run
----------------------------------------------------

Detailed routing from r06c's database (``flow/detail_route.tcl``, 36.5 minutes on 11 threads)::

    [INFO DRT-0199]   Number of violations = 12067.   (iteration 0)
    ... 1554, 840, 10, 4, 4 ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 502119 um.  Total number of vias = 440078.
    Nets with antenna violations: 0

Finishing (fill, netlist, extraction, GDS with the tiles' GDS streamed in)::

    6_final:
    setup_wns_ps -215.3
    setup_tns_ps -3836.1
    hold_wns_ps -24.4
    hold_tns_ps -1458.3
    clk_SS_latency_ps 510.9 587.9 mean_ps 554.9 skew_ps 77.0 registers 5764
    cells 40341

.. image:: img/r06_nara_occ_final.png
   :width: 300

The picture (``scripts/gds_png.py``) shows M2 to M7 of the whole hierarchy: the top's M6 (dark orange) runs over
both rows of tiles between the lanes and the SRAM band, and its M7 (purple) climbs the middle of the die.

``signoff run signoff/nara_occ.toml -j 12 --record`` (about 26 minutes, DRC on 186 of 928 windows)::

    OPEN  slack        28 of 36 items passed
        fail setup/func/SS: -0.21526 ns, u_evict_xbar/g_lane[1].u_fifo/read_slot[5] to u_evict_xbar/g_bank[2].update[21]; 82 of 15588 endpoints miss, by 3.83 ns in all
        fail hold/func/FF: -0.024426 ns, u_ring_node/transfer_enables[0] to u_ring_node/last_enables[0]; 350 of 15290 endpoints miss, by 1.458 ns in all
    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 79.698 ps (at most 60), u_frame_ctrl/hold/CLK; 38 of 6837 pins over
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 7 pins over; worst u_hole_fill/wire10768/A 0.4724 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 8.3876 % (at most 2.6), 58.7 mV at u_build_bank6/u_ram/u_macro
        fail drop/VSS: 7.6856 % (at most 2.6), 53.8 mV at u_build_bank0/u_ram/u_macro
    OPEN  crossings    2 of 4 items passed
        fail unlisted/func: 348 crossings with no [[crossing]] entry
    OPEN  levels       0 of 1 items passed
        fail occ_tile: build/signoff/occ_tile/report.json says PASS, but changed since: rtl/occ_evict_xbar.sv
    SIGNOFF FAIL nara_occ (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, placement, macros,
        grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record;
        open: crossings, ir, slack, clocks, electrical, levels

Every check listed as failed there failed only on its own pending row, which said that the top was not routed
("nothing fails under the pending row ...: remove the row"): gatesim, equiv, rtl, structure, placement, macros,
grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions and record found no
miss of their own. Those rows are gone from ``signoff/pending``, and the open ones carry this run's figures.
LVS traced the metal to the cells' pins (the kit has no device deck) and took the SRAMs and tiles as their LEF
pins; power and IR drop rest on estimated SRAM power; the SRAM timing views are typical only, so the paths
through them are estimates.

The crossings were then listed in ``signoff/nara_occ.toml`` (the handshake synchronizers, the two qualified data
transfers and the two reset synchronizers); ``signoff run signoff/nara_occ.toml --only crossings`` then passes
every item except the stale pending row (9 of 10). No whole run has used them yet.

The project's own checks on the routed top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock-tree`` (both levels routed and extracted)
     - ``CLOCK_TREE FAIL``: 33,940 flops, insertion 593.3 ps (limit 595), skew 107.2 ps (limit 100); earliest
       486.1 ps in tile ``u_lane5``, latest 593.3 ps in the crossbar's FIFO
   * - ``make check-flat-timing`` (sign-off netlists and parasitics of both levels)
     - ``FLAT_TIMING FAIL``: func setup at SS -215.3 ps (82 endpoints); func and shift hold at FF -28.1 ps
       (589 endpoints, -4.11 ns), worst from ``u_lane3/u_evict/evt_depth_q[2]`` to the top's eviction stage;
       shift setup +4,473 ps
   * - ``make check-scan-nara_occ SCAN_STAGE=6_final``
     - ``SCAN nara_occ PASS`` (chain 19 on ``ring_clk``: 1,073 stages, 64 of 64 bits in place)
   * - ``make check-vt LEVEL=nara_occ STAGE=6_final``
     - ``VT PASS``: 116 of 40,341 cells, 0.29%

What limits the top now, from these reports: the SRAMs' read data leave the macros' west edges unbuffered and
reach the hole fill over long wires; the crossbar's lane-to-bank paths span up to 260 um; the ring node's and
the tile boundary's hold paths lose what repair gave them when the repair buffers are legalized; the SRAM band's
supply (8.4% drop at the SRAMs) needs more straps or feed points there. Not run on the top: the xprop check
(RTL only, unchanged) and the register-column check (tile only).
