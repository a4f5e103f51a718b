Nara-OCC integration notes
==========================

``nara_occ`` is an ASAP7 hard macro of 288.36 x 317.52 um with eight hardened lane tiles (``occ_tile``) and
twelve SRAMs inside. The GPU has two of them, one per eye. This guide tells you how to place, supply, clock,
reset, configure and test the macro, and what the views that you receive rest on. The function and the
register map are in the Nara-OCC specification, and the ports' timing and handshakes in the Nara-OCC
interface.

This is release 1.2, which adds ``cull_margin`` (see Register ring) to release 1.1 as a change on its routed
top. The tile, the ports, the outline and the LEF are release 1.1's. Release 1.1 is signed off at both levels.
Release 1.2's top is signed off in run r16, which built release 1.1 again (with r13's figures) and release
1.2 (with r15's) from a clean checkout, under shift constraints that time ``scan_en`` against both clocks.
Figures name the run they come from: r13 is release 1.1's release run, r14 the first run of release 1.2 (whose
top missed scan enable slew and clock slew at TT), r15 release 1.2's first signed-off run and r16 its run under
the present constraints.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed databases of both levels, and
``build/handoff/MANIFEST`` names the run and the top's database and lists every file with its checksum. The
top's database is ``build/nara_occ/6_final.odb`` unless ``HANDOFF_LEVEL``, or else ``TOP_LEVEL`` as for the
other checks of the top, names another build folder. The views of release 1.2 are written from the ECO's
database with ``HANDOFF_LEVEL=nara_occ_eco``, on the same tile. Their LEF must equal release 1.1's byte for
byte, and ``make check-handoff HANDOFF_LEVEL=nara_occ_eco`` writes release 1.1's LEF from
``build/nara_occ/6_final.odb`` and fails unless the two are equal. The writer puts no date or tool version in
the LEF, so no line is left out of the comparison. In run r14 the views of release 1.2 were written from the
change's database and passed ``make check-handoff``: the abstract equals release 1.1's byte for byte, every
port is within 2.2 ps of flat timing at SS and 1.0 ps at FF (tolerance 10 ps), and no port misses setup or
hold under the boundary SDC (the least hold is 14.0 ps at ``src_tready`` at FF in the view). In run r15 they
were written again from release 1.2's signed-off database and passed: the abstract equals release 1.1's byte
for byte, every port is within 2.0 ps of flat timing at SS and 0.9 ps at FF, and the least hold is 14.1 ps at
``src_tready`` at FF in the view (14.0 ps flat). In run r16 they were written again with ``scan_en`` timed
against ``clk_registers`` and ``ring_clk_registers`` in the shift boundary SDC, and passed with the same
figures. ``scan_en`` then keeps 42.8 ps of hold at FF, in the view and in flat timing. The tables below are
release 1.1's, from r13's databases, with ``scan_en`` timed against ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``nara_occ.gds``
     - layout of the whole macro, with the tiles' layout merged in
   * - ``nara_occ.lef``
     - abstract: outline, signal pins, supply pins on M9, obstructions
   * - ``nara_occ_SS.lib``, ``nara_occ_TT.lib``, ``nara_occ_FF.lib``
     - timing views of the functional mode, one corner each
   * - ``nara_occ_shift_SS.lib``, ``nara_occ_shift_TT.lib``, ``nara_occ_shift_FF.lib``
     - timing views of the scan shift mode, with the arcs of ``scan_en`` and the chains
   * - ``nara_occ.func.CORNER.sdc``, ``nara_occ.shift.CORNER.sdc``
     - boundary constraints of each mode at each corner
   * - ``nara_occ.v``, ``occ_tile.v``
     - netlists of the top (tiles and SRAMs as instances) and of the tile
   * - ``nara_occ_CORNER.spef``, ``occ_tile_CORNER.spef``
     - extracted parasitics of each level. The platform has one set of extraction rules, so the files of
       the three corners are equal.

The GDS has no layout for the two SRAM macros, because the ASAP7 platform has none. You must supply it, and
the LEF and typical Liberty views are those of the platform.

.. list-table:: Cells to supply
   :header-rows: 1

   * - Cell
     - Instances
     - Function
   * - ``fakeregfile_128x64``
     - 8 (``u_build_bank0`` to ``u_build_bank7``)
     - build grid banks
   * - ``fakeram_256x64``
     - 4 (``u_cull_bank0`` to ``u_cull_bank3``)
     - cull grid banks

``make check-handoff`` checks the views against the routed DEF and each other, the LEF against release 1.1's,
and the timing views against flat timing (see Timing views).

Placement
---------

Place each instance in its own orientation R0 (N), with its south-west corner next to that eye's L2 port
and clock tap. The clock pin is 4.0 um from the corner on the south edge, and the source stream enters on
the south edge as well. The cull port sits at the middle of the north edge toward the binner, and the ring
and scan pins are on the west edge. The views were written and checked in R0 only.

The macro routes on M1 to M7 and its LEF obstructs those layers over the whole outline. M8 is obstructed
only under its horizontal supply straps (1.6 um wide, 2 um in the SRAM band from y 252 to 298 um), and
M9 carries the supply pins. Leave M9 over the macro to the supply straps and bumps.

.. list-table:: Pins, run r13
   :header-rows: 1

   * - Interface
     - Pins
     - Side
     - Layer
     - Position (um)
     - Budget outside
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - x 4.00, 5.00
     - see Clocks, Reset
   * - source stream
     - ``src_tdata[127:0]``, ``src_tvalid``, ``src_tuser``, ``src_tlast``, ``src_tready``
     - south
     - M5
     - x 102.06 to 129.71
     - 470 ps
   * - cull port
     - ``cull_req_*``, ``cull_rsp_*``, ``cull_grid_valid``
     - north
     - M5
     - x 142.19 to 145.74
     - 330 ps
   * - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``ring_in_node_id[3:0]``
     - west
     - M4
     - y 196.91 to 205.16
     - 2.0 ns
   * - scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - M4
     - y 91.40 to 95.24
     - 300 ps in the functional mode, 4 ns in shift
   * - supply
     - ``VDD``, ``VSS``
     - top
     - M9
     - vertical straps over the whole height
     -

A budget is the part of the cycle that lies outside the macro, counted from the mean clock arrival at the
macro's registers. The pin of every bit is in the LEF.

Power
-----

The macro has one supply, 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. ``VDD`` and ``VSS`` are each 15
vertical M9 straps, 1.6 um wide at a 20 um pitch, from y 1.07 to 316.45 um: ``VDD`` at x 5.88 + 20k um and
``VSS`` at x 2.28 + 20k um (left edges, k = 0 to 14).

The static drop analysis of the top assumes bumps at a 40 um pitch over the whole macro, ``VDD`` bumps at
x 26.68 + 40i um and y 20 + 40j um and ``VSS`` bumps at x 43.08 + 40i um and y 40 + 40j um, each feeding the
strap beneath it at three points 6 um apart. That feeds every other strap of each net (7 of 15). If your
bumps sit elsewhere, the drop inside the macro changes.

.. list-table:: Power and drop, at TT, run r13
   :header-rows: 1

   * - Figure
     - Value
   * - power of the macro over the warp of one eye (beat 0 to ``cull_grid_valid``, 431 to 9,187 ns)
     - 223.7 mW, about 320 mA at 0.70 V
   * - of which the eight tiles
     - 84.9 mW (10.6 mW each, from the tile's own run over the same window)
   * - of which the twelve SRAMs
     - 126.6 mW, an estimate (see below)
   * - of which the top's own cells
     - 12.1 mW
   * - static drop in the top, its share 2.6% of each rail
     - 1.91% on ``VDD`` at the tiles, 2.32% on ``VSS`` at build bank 2's clock taps
   * - static drop in a tile, its share 0.4%
     - 0.29% on ``VDD``, 0.24% on ``VSS``

The specification allows 3% per rail for the whole macro, split as 2.6% in the top and 0.4% in a tile,
because the drops of the levels add. The drop of your grid up to the M9 straps is not part of this share.
Activity comes from the bench's workload run on the final netlist without cell delays, so glitches are left
out. Each SRAM's power is the platform Liberty's own plus the specification's 5 mW (build bank) or 7 mW (cull
bank), which the sign-off configuration adds to each instance. The platform's SRAM views already carry an
internal power of their own, so the SRAM power is an estimate, and probably a high one. Over each tile the top
has a grid of its own, M6 and M7 at 10.8 um, which the drop analysis showed to carry the tiles' current best
(runs r11 to r13).

Clocks
------

``clk`` (943 ps, 1.06 GHz) enters at the south-west corner, and ``ring_clk`` (5 ns, asynchronous to
``clk``) on the west edge. The macro contains its own clock trees, and the timing views carry their insertion
delay (see Timing views), so add no latency to the macro's clock pins. To meet the budgets as they are
counted, your registers at the macro's ports should see their clock about one mean insertion delay after the
macro's clock pin.

.. list-table:: Insertion delay from the clock pin, run r13
   :header-rows: 1

   * - Clock and registers
     - SS
     - TT
     - FF
   * - ``clk``, the top's 6,448 registers (flow report, extracted)
     - 500.5 to 572.0 ps, mean 536.5 ps
     -
     - 319.2 to 388.6 ps, mean 349.3 ps
   * - ``clk``, all 34,624 flops of both levels (clock tree check)
     - 481.4 to 576.1 ps
     -
     -
   * - ``clk``, mean arrival that the budgets count from
     - 528.8 ps
     - 412.4 ps
     - 345.4 ps
   * - ``ring_clk``, mean arrival that the budgets count from
     - 232.0 ps
     - 177.4 ps
     - 146.2 ps

The mean is taken over the top's own registers, as sign-off counts it, and each register counts midway
between its early and late arrival with the 5% on-chip variation. The mean arrivals come from ``make
handoff`` on r13's databases. The boundary SDC of each corner gives them to the virtual clocks
``clk_registers`` and ``ring_clk_registers`` as their only latency. These clocks stand for your registers,
so the variation of your own clock branch to them is not in the SDC and must be covered by your chip's
timing. The specification limits the insertion delay to 595 ps and the skew to 100 ps, both from the clock
pin through both levels.

Reset
-----

Each reset is active low and is synchronized inside the macro on its own clock by two flops, so you may
assert and release it at any time, and its clock must run while it is asserted.

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_n`` (``clk`` cycles)
     - ``ring_rst_n`` (``ring_clk`` cycles)
   * - minimum assertion
     - 32
     - 8
   * - assertion to every ready output low
     - at most 4
     - at most 4
   * - release to logic out of reset
     - at most 5
     - at most 5
   * - out of reset to ready high
     - ``cull_req_ready`` 2, ``src_tready`` at least 128
     - ``ring_in_ready`` 2

At power-up assert both resets with both clocks running, for at least their minimum lengths, and release
``rst_n`` only after ``ring_rst_n`` has been asserted for at least its minimum length. A core reset
alone clears the whole core, including the pose, the enables and the cull grid, and leaves the ring node
untouched. A ring reset alone clears the ring node, including the last commit's enables, and leaves the core
and any frame in progress untouched. No port takes a transfer while the logic behind it is in reset.

Register ring
-------------

The macro is one node of the GPU's register ring. Connect ``ring_in_*`` to the previous node's output and
``ring_out_*`` to the next node's input, and tie ``ring_in_node_id[3:0]`` to a node id that is unique on the
ring, for example a different one for each eye. Flits are 32 bits with valid and ready, and the node
executes only writes and reads addressed to its own id and passes every other flit on in order.

Software configures a frame as follows.

1. Write the 16 coefficients (addresses 0x00 to 0x0F) and ``control`` (0x10): ``warp_enable`` in bit 0,
   ``cull_enable`` in bit 1 and, from release 1.2, ``cull_margin`` in bits 17:2.
2. Read ``commit`` (0x11) until ``commit_allowed`` (bit 0) is 1, then write 1 to ``commit``. A commit while
   ``commit_allowed`` is 0 is ignored and sets ``commit_overrun``.
3. Send the frame on the source stream. ``src_tready`` stays low until the committed pose has reached the
   core and been sent to the tiles.

Software may commit one pose per frame ahead of the depth stream. After a core reset the ring node sends the
last commit's enables again on its own, and ``src_tready`` stays low until they have arrived. With
``warp_enable`` set, the next frame then waits for a new commit. After a ring reset the last commit's
enables are zero, so software must write ``control`` and commit again. ``status`` (0x12),
``eviction_count`` (0x13) and ``warp_cycles`` (0x14) lag the core as the specification's section Registers
states.

``cull_margin`` is a depth difference in the grid's 16-bit units. A request is then occluded only where its
depth exceeds G + ``cull_margin`` in every cell of its box, so a larger margin culls less behind a stale grid.
The margin travels with the enables of its commit and takes effect in the same cycle as ``cull_enable``, and a
margin of 0 gives release 1.1's results. Release 1.1 ignores bits 17:2 of a write to ``control`` and reads them
as zero. In the bench's workload, a margin of 0x200 culled 1,802 of the 2,460 requests that a margin of 0
culled, with the same 8,231 warp cycles.

Scan
----

The macro has 20 scan chains, and every flop is on one of them. ``scan_en`` high selects shift in every flop
and opens every clock gate. Shift runs at 100 MHz on both clocks, with 40% of the 10 ns cycle outside the
macro at the scan pins and at ``scan_en``, which is timed against the registers of both clocks.

.. list-table:: Scan chains, release 1.2, runs r14 and r15 (release 1.1 in parentheses)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Part
   * - ``scan_in[2k]``, ``scan_in[2k+1]`` to ``scan_out[2k]``, ``scan_out[2k+1]``, k = 0 to 7
     - ``clk``
     - 1,761
     - lane tile ``u_lanek``
   * - 16, 17, 18
     - ``clk``
     - 2,184, 2,165, 2,147 (2,152, 2,149, 2,147)
     - top
   * - 19
     - ``ring_clk``
     - 1,137 (1,073)
     - ring node

Timing views
------------

Each Liberty view is written by OpenSTA's ``write_timing_model`` on the flat macro, which is the top's and
the tile's netlists with all eight tile copies and both levels' parasitics, under the boundary SDC of the
view's mode and corner. Every view has a session of its own. Paths into and out of the tiles, the scan chains included,
are therefore timed as in flat timing. The views were written without an input driver, so their arcs take an
ideal input transition.

The clock insertion delay is carried inside the arcs. A clock-to-output arc runs from the clock pin through
the clock trees of both levels and the register to the port, and a setup or hold arc at an input is measured
at the clock pin. The ``min_clock_tree_path`` and ``max_clock_tree_path`` groups of ``clk`` and ``ring_clk``
give the range of the insertion delay to the registers of both levels (rising edge, ``clk`` 481.4 to
576.1 ps at SS and 301.9 to 391.6 ps at FF).

.. list-table:: Arcs of a timing view
   :header-rows: 1

   * - Arc
     - Group
     - Value at the view's corner
   * - setup at an input
     - ``setup_rising`` from its clock
     - flat setup requirement at the clock pin, raised by the slack that the derates take from the input
   * - hold at an input
     - ``hold_rising`` from its clock
     - flat hold requirement at the clock pin, raised by the slack that the derates take from the input
   * - latest clock-to-output
     - ``rising_edge`` from its clock
     - flat latest arrival with the late derate, divided by 1.05
   * - earliest clock-to-output
     - ``rising_edge`` from its clock, with ``sdf_cond : "hold"``
     - flat earliest arrival with the early derate, divided by 0.95

Both clock-to-output groups of an output are unconditional, so a timer takes the larger arc for maximum
delay and the smaller for minimum delay. The earliest group carries an ``sdf_cond`` label and no ``when``,
because OpenSTA merges two groups that differ only in their tables and would then time hold on the latest
arc. Each clock-to-output table keeps the slope of the output's driver over the load and gives the flat
arrival at the boundary SDC's load of 4 fF.

The tool leaves out on-chip variation, and the boundary SDC derates the views' clock-to-output arcs by 0.95
and 1.05 like any cell, which is why those tables are divided by the derates. A derate does not reach a
setup or hold arc, so those arcs already contain the derates' share. Time the views with the boundary SDC's
derates, because any other derate moves them away from flat timing by the difference. Take setup from the SS
view and hold from the FF view.

``make check-handoff`` links each view as one instance and compares every port's worst setup and hold slack
under the boundary SDC with flat timing of the same netlists and parasitics under the same SDC, at SS and FF
in both modes. The tolerance is 10 ps. ``rst_n`` and ``ring_rst_n`` are not compared, because their maximum
delay ignores clock latency, which the views' arcs contain. The check also fails when any port misses setup
or hold, in a view or in flat timing, in either mode at SS or FF. A port held by case analysis (``scan_en`` in
the functional mode) is untimed. The TT views are written the same way but are not checked.

.. list-table:: Views against flat timing, view minus flat
   :header-rows: 1

   * - Mode
     - Corner
     - Ports
     - Setup
     - Hold
   * - functional
     - SS
     - 280
     - -2.0 to 0 ps
     - 0 to +1.7 ps
   * - functional
     - FF
     - 280
     - -0.9 to 0 ps
     - 0 to +0.8 ps
   * - shift
     - SS
     - 281
     - -2.0 to +0.1 ps
     - 0 to +1.7 ps
   * - shift
     - FF
     - 281
     - -0.9 to +0.1 ps
     - 0 to +0.8 ps

The figures come from ``make check-handoff`` on the views that ``make handoff`` wrote from r13's databases,
and that check passes. A positive difference means that the view is optimistic. The largest differences are
at ``ring_out_data[29]`` and ``cull_rsp_occluded``. No port misses setup or hold.

.. list-table:: Port slacks in flat timing under the boundary SDC, r13's databases
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - ``src_tready``
     - Worst port
   * - functional
     - SS
     - setup
     - 278.9 ps
     - 60.3 ps at ``src_tvalid``
   * - functional
     - SS
     - hold
     - 63.5 ps
     - ``src_tready``
   * - functional
     - FF
     - setup
     - 367.4 ps
     - 220.1 ps at ``src_tlast``
   * - functional
     - FF
     - hold
     - 14.3 ps
     - ``src_tready``
   * - shift
     - SS
     - setup
     - 9,335.9 ps
     - 4,479.7 ps at ``scan_en``
   * - shift
     - SS
     - hold
     - 63.5 ps
     - ``src_tready``
   * - shift
     - FF
     - setup
     - 9,424.4 ps
     - 5,191.0 ps at ``scan_en``
   * - shift
     - FF
     - hold
     - 14.3 ps
     - ``src_tready``

The views read within 0.4 ps of these figures at ``src_tready``. ``src_tready`` keeps the least hold of any
port at FF. The variation of your clock branch to the register that captures it, from the point where that
branch leaves the clock of the macro, must fit within those 14.3 ps, or you add hold delay on your side.

Boundary clock model
~~~~~~~~~~~~~~~~~~~~

Release 1.1's boundary SDC gave each virtual clock the early and late arrival of the register nearest the
mean (``u_evict_xbar/g_bank[1].update[11]$_DFF_P_``, 320.9 and 369.8 ps at FF). A hold check takes the
capture clock late, so your register at ``src_tready`` was clocked 24.4 ps after the mean from which the
budget counts. That spread is the on-chip variation of the macro's own clock tree, which your registers do
not share. ``u_src_ingress/ready_q`` is clocked from an early branch with the early derate, and flat timing
read -10.1 ps (-9.9 ps in the view). The same path under each SDC at FF, from ``report_checks -format
full_clock_expanded`` on r13's databases::

     0.7  295.9 ^ u_src_ingress/ready_q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    39.8  335.7 ^ u_src_ingress/ready_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    14.0  349.7 v u_src_ingress/_3826_/Y (INVx1_ASAP7_75t_L)
    17.6  367.4 v output4859/Y (BUFx2_ASAP7_75t_L)
     0.4  367.7 v src_tready (out)
          367.7   data arrival time

  release 1.1's SDC
   369.8  369.8   clock network delay (ideal)
     8.0  377.8   clock uncertainty
          -10.1   slack (VIOLATED)

  corrected SDC
   345.4  345.4   clock network delay (ideal)
     8.0  353.4   clock uncertainty
           14.3   slack (MET)

The layout meets the budget as the specification counts it, so the SDC was corrected and the layout was
left as it is. The Liberty views do not depend on the virtual clocks, and those written with the corrected
SDC differ from release 1.1's by at most 0.0015 ps, which is rounding. Every port of ``clk`` gains about half
of that register's early to late spread (24.4 ps at FF, 37.8 ps at SS), and every port of ``ring_clk`` less
(10.8 ps at FF).

Sign-off's own constraints count the budgets from that register's pin with ``-reference_pin``. OpenSTA then
takes the pin's early arrival for every hold check and its late arrival for every setup check, on whichever
side of the port the register stands. Sign-off therefore read +38.8 ps at ``src_tready`` (capture at
324.4 ps), and it is the harsher one at the inputs (hold at ``cull_req_valid`` +23.6 ps, against +46.9 ps
under the corrected SDC).

What rests on estimates
-----------------------

- The SRAMs' timing views are typical only. The flow times them at every corner with a 10% derate, so every
  path through an SRAM is an estimate.
- The SRAMs' power is the platform Liberty's plus the specification's figure, so the power and the drop are
  estimates.
- LVS compares the layout with the SRAMs' and the tiles' LEF pins, because the platform has no SRAM layout
  and the kit no device deck.
- The parasitics of every corner come from the platform's one set of extraction rules.

Open items
----------

Each of these is listed in the README with its figure.

.. list-table:: Open items, run r13
   :header-rows: 1

   * - Item
     - Figure
   * - SRAM layout
     - to be supplied by you
