r14: release 1.2, the cull margin as a change on release 1.1's routed top
=========================================================================

Run r14 is ``make signoff`` in a fresh clone with an empty build folder, on 7 threads. It builds release 1.1
(both levels), then release 1.2's change on the released top's routed database before fill, runs the sign-off
command on the tile, the released top and the change's configuration, the project's own checks on both tops, and
writes and checks the hand-off views from the change's database.

Release 1.1's two levels read SIGNOFF PASS again, and every own check passes on them. The change's top is
routed with no router marker, keeps every start cell in place, passes its frozen, equivalence, timing, LVS and
drop checks, and reads SIGNOFF FAIL on two checks: electrical (scan enable slew at SS at 84 pins, and one pin
0.06 fF over its capacitance limit) and clocks (clock slew at TT at 30 pins of two ring clock leaves). Both
causes are known, both are in ``signoff/pending`` with their figures, and the flow's fixes follow below.

How the run went
----------------

The run started at 16:14 at ``bfcc514`` (release 1.1, tag ``v1.1``) as ``make occ_tile-views nara_occ-eco``,
which builds release 1.1 up to the top's routed database before fill, while the change's scripts were written.
At 20:00 the clone was moved to ``68421bc`` and ``make signoff`` started in the same folder. Commits between
the two touch no input of a release 1.1 stage (only the hand-off scripts and new files of the change), so
``make`` kept every stage of both levels and went on with the top's finishing step and the change. Three
restarts followed, each recorded here:

- 20:27, at ``651315c``: the comparison of the two netlists now keeps an endpoint whose cone reads no new
  register and gives equal values. The first routed change had copied three frame control registers whose
  cones synthesis had only rebuilt, and they missed setup by 139 ps before the ECO rounds.
- 20:35, at ``c3ba0bb``: the hand-off views run beside the sign-off runs.
- 21:04, at ``f700003``: the own checks run beside the sign-off runs. The stage that was running, the change's
  ECO rounds, started again from its first round.

The change's sign-off run, started beside release 1.1's top, was killed by the kernel at 21:50 when the machine
ran out of memory (a second build ran beside it, stopped then), and it was run again alone with the same
command at 22:01. Two own checks of the placed change failed on a fault of the clock tree check (it did not
write placement estimates where extracted wires exist), which ``bff0e94`` mends; they were run again on the
same databases. Every figure below comes from the databases of this one build folder.

Where the top's clean runs part
-------------------------------

Run r13 and this run's release 1.1 give different top figures from identical inputs (setup +5.4 against +5.2 ps
at SS, hold +4.1 against +3.3 ps at FF, 41,911 against 41,659 cells). All stage databases of both runs are byte
for byte equal up to the top's clock tree stage. There, two cells come out turned differently by the tool's
``optimize_mirroring`` at the end of the stage, a ring clock buffer (``clkbuf_1_0__f_u_ring_node/coef_clock[2]``)
and a hold buffer. Turning the clock buffer swaps its A and Y pins 0.85 um apart, and the global router then
needs 18 overflow rounds instead of 16, after which every figure moves. Run on a database saved just before
mirroring, in a fresh session, the command gave r13's result in ten runs at 1 and 7 threads. After a timing
query in the same session it gave the other result every time, and at the end of the tree stage it varies from
run to run. So the tool's choice depends on the session's state, not on the database or the thread count.

The tree stage now writes its database, runs ``optimize_mirroring`` in a session of its own
(``flow/mirror.tcl``) and applies the orientations from its list. Two runs of the top's tree stage with this
change from r13's placement gave r13's ``4_cts.odb`` byte for byte, and two of the tile's gave r13's tile. A
clean build with the change gave r13's databases byte for byte for the whole tile through its ECO stage and for
the top through the tree stage, and every report of the top's global route stage equal to r13's; it was stopped
during the top's detailed routing to free memory for this run. The change is on ``main``
after this run, not in ``v1.2``, because it makes ``make`` rebuild release 1.1 from the tree stage. The spread
of release 1.1 stands as the two runs show it:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - top setup at SS, hold at FF
     - +5.4, +4.1 ps
     - +5.2, +3.3 ps
   * - flat timing, func hold at FF
     - +4.1 ps
     - +3.3 ps
   * - insertion, skew through both levels
     - 576.1, 94.7 ps
     - 575.5, 93.7 ps
   * - top cells, SLVT
     - 190 of 41,911
     - 187 of 41,659
   * - top wire length
     - 466,726 um
     - 468,867 um

The change
----------

.. list-table:: The change on r14's release 1.1 top
   :header-rows: 1

   * - Step
     - Figures
   * - comparison of the netlists
     - 112 new registers, 49 changed endpoints (``compare_depth``, ``compare_test``, the ring node's output data
       bits 17:2), 1,750 endpoints rebuilt by synthesis and kept, 1,064 gates copied, 172 gate outputs taken
       from the release
   * - patch, placement
     - 537 gates swept, 112 registers on 17 leaf nets of their own gates or roots (at most 45.3 um from the
       nearest register of the leaf), 32 and 16 registers into chains 16 and 17, 64 into chain 19
   * - routing
     - 1,825 nets routed again, 0 router markers, 1,827 clock nets held and put back unchanged (861 s)
   * - ECO round 1
     - setup at SS -0.7 ps before; 27 clock cells and 3 data cells to SLVT, 103 cells to RVT for hold, 44 slow
       drivers to SLVT, 26 repeaters, 68 delay cells at 35 hold endpoints
   * - ECO round 2
     - setup at SS -3.9 ps and hold at FF -0.7 ps before; 15 cells to SLVT, 2 to RVT, 1 repeater, 4 delay cells;
       after: setup +5.0 ps at SS, hold +4.4 ps at FF, +9.1 ps at TT, +12.9 ps at SS
   * - top cells
     - 42,397 (41,659 in release 1.1), SLVT 279 (0.66%)

.. image:: img/r14_eco_cells.png
   :width: 420
   :alt: new cells in red over the ring node, pose transfer, frame control and cull port

The new cells sit along the ring node's column west of the second tile column (the read multiplexer's new
bits and the margin's shadow, last-commit, holding and transfer registers), in the north-west band with the
pose transfer and the frame control (the pending and applied margin), and beside the cull banks with the cull
port (the request's copy of the margin and the subtract).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - sign-off command
     - ``occ_tile`` SIGNOFF PASS; ``nara_occ`` SIGNOFF PASS (30 passed)
     - ``nara_occ_eco`` SIGNOFF FAIL: electrical, clocks (see below); frozen, equiv, rtl, slack, lvs, ir,
       routing, crossings, bench, coverage and mutants pass
   * - setup at SS, hold at FF, SS, TT (sign-off)
     - +5.2 ps; +3.3, +12.9, +9.1 ps
     - +7.8 ps; +4.4, +12.9, +9.1 ps
   * - change's targets and frozen table
     -
     - 1,275 cells added (at most 1,500), 0 start cells moved (at most 0), 2,865 nets rerouted (at most 3,000),
       537 cells removed and listed under except, 175 resized; goals PASS, frozen PASS
   * - wire, cells, drop, power
     - 468,867 um, 41,659 cells, 2.32%, 223.7 mW
     - 502,519 um, 42,397 cells, 2.32%, 223.7 mW
   * - hand-off views
     - (release 1.1's views: r13)
     - from the change's database: HANDOFF PASS, abstract equal to release 1.1's byte for byte, every port within
       2.2 ps of flat timing, no port missing setup or hold, least hold 14.0 ps at ``src_tready`` at FF
   * - clock tree through both levels
     - 575.5 ps insertion, 93.7 ps skew, 34,624 flops
     - 575.7 ps, 91.1 ps, 34,672 flops (CLOCK_TREE PASS)
   * - clock arrivals, placed (placement estimates for both)
     - 467.6 to 561.9 ps
     - 48 new pins 502.3 to 538.8 ps, kept pins +0.0 to +6.0 ps (CLOCK_RANGE PASS)
   * - clock arrivals, routed
     - 481.7 to 575.5 ps
     - 484.6 to 575.7 ps: within r13's 481.4 to 576.1 ps (PASS); against this run's own release 1.1, four lane 4
       FIFO registers are 0.2 ps later (FAIL)
   * - scan shift
     - SCAN PASS, chains 16 to 19: 2,152, 2,149, 2,147, 1,073
     - SCAN PASS, chains 16 to 19: 2,184, 2,165, 2,147, 1,137
   * - SLVT share, reset simulation, bound checkers
     - VT PASS (0.45%), XPROP PASS, EVICT_BINDS PASS
     - VT PASS (0.66%), XPROP PASS, EVICT_BINDS PASS (12 runs)
   * - flat timing
     - func setup +5.2 ps, hold +3.3 ps; shift setup +4,434.1 ps, hold +3.3 ps (FLAT_TIMING PASS)
     - func setup +7.8 ps, hold +1.4 ps; shift setup +4,430.9 ps, hold +1.4 ps (FLAT_TIMING PASS)

.. list-table:: Sign-off of the change, the two failing checks
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - electrical, slew at SS (func and shift)
     - 84 pins over, worst ``u_ring_node/holding_margin[10]$_DFF_P_/SE`` 0.381 ns (limit 0.32 ns)
     - every new register took its chain neighbour's scan enable net, which thereby gained up to 32 loads
   * - electrical, capacitance at FF
     - ``u_cull_port/_1122_/Y`` 23.10 fF (limit 23.04 fF)
     - corrected after this run (run r15): ``_1122_`` is a release 1.1 gate, which read 22.97 fF at FF there;
       the change's router rerouted its net as a neighbour of new wires and lengthened it by 0.13 fF. (This row
       first named a copied gate at its synthesized size.)
   * - clocks, clock slew at TT
     - 277.0 ps at ``u_ring_node/last_margin[2]$_SDFFE_PN0P_/CLK``, 30 pins over (limit 60 ps)
     - new ring registers were placed by their data up to 45 um from the leaf that they joined, and the rerouted
       leaves ``clknet_leaf_5`` and ``clknet_leaf_6_ring_clk_regs`` grew from 30 and 34 um to 187 um of wire

``make signoff`` listed 26 steps and 4 failures: the change's sign-off run killed for memory, and the clock tree
check of release 1.1's start database and the two clock range checks that read it or the routed arrivals. Run
again as described above, the change's sign-off run reads SIGNOFF FAIL (electrical, clocks; 28 passed), the
clock tree check of the start database and the placed range check pass, and the routed range check fails by
0.2 ps against this run's release 1.1 while it passes against r13's range. Flat timing through both levels of
release 1.2 keeps 1.4 ps of hold at FF, less than the sign-off command's 4.4 ps on the top alone, since the port
budgets then count from a tile register, as in run r13.

Since the clock tree check through both levels times ``clk`` alone, it passes, and the ring clock's slew shows
only in the sign-off command. Two fixes are in the change's script after this run: each scan enable net gets one
buffer for its new registers, and each new register is placed beside the nearest register of the leaf it joins
(``5efd707``). A rerun of the change with both, on a copy of this run's release 1.1, was stopped during its
routing to leave the machine to this run's last steps, so neither fix has been through the sign-off command.

What was not run
----------------

``signoff run --release`` was not run on the change's configuration, since its top fails. Release 1.1's
hand-off views were not written again in this run (the views of r13 stand for it); release 1.1's own LEF was
written and compared with release 1.2's. The DRC deck ran on 186 of 928 windows, as the sign-off command draws
them.
