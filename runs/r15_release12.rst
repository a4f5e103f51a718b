r15: release 1.2, the change's second and third attempts
=========================================================

Run r14 left release 1.2's top failing two sign-off checks, electrical and clocks. This record covers the next
attempts at the change: two probes on a copy of r14's build folder, and run r15, one ``make signoff`` in a
fresh clone with an empty build folder on 7 threads.

Probes on r14's release 1.1
---------------------------

Both probes ran the change alone on a copy of run r14's build folder, with the tree stage's mirroring change set
aside in their checkouts so that ``make`` kept r14's release 1.1 stages.

- Probe r15p, the change's scripts of ``06a5291`` (a scan enable buffer for the new registers on each scan
  enable net, and each new register beside the nearest register of its leaf): ``make nara_occ_eco-finish``,
  then the sign-off command on the change's configuration. 1,871 nets routed again, 0 router markers, 1,823
  held clock nets unchanged. Electrical and clocks pass: worst slew at SS 0.315 ns (``eco12_cell_718/A1``,
  limit 0.32 ns), clock slew at TT 37.7 ps (limit 60 ps), ``u_cull_port/_1122_/Y`` 23.01 fF at FF (limit
  23.04 fF). Setup +8.0 ps at SS, hold +4.4 ps at FF, 1,281 cells added, 0 start cells moved, 2,966 nets
  rerouted (at most 3,000). Frozen, goals, equivalence, slack, LVS, drop, routing, bench, coverage and mutants
  pass. The verdict read SIGNOFF FAIL on the two pending rows, which no longer failed and were removed after it,
  on levels (the tile's own run was not in that folder) and on record (power 138.8 mW without the tiles' share,
  for the same reason). Own checks: scan PASS (chain 19: 1,137 flops), VT PASS (0.71%), clock tree through
  both levels 575.7 / 91.1 ps PASS, arrivals within r13's range PASS; against r14's own release 1.1, four lane
  4 FIFO registers are 0.2 ps later (FAIL), as in r14.
- Probe r15q, the scripts of ``4fea03a``, which also hold start nets near a capacitance or slew limit through
  the change's routing: 14 such nets held and unchanged, 0 router markers. After the release's ECO rounds and
  finishing step, the sign-off command's frozen, goals, electrical, clocks, slack and routing checks: 1,279
  cells added, 2,961 nets rerouted, ``_1122_/Y`` 23.01 fF at FF, setup +7.8 ps, hold +4.4 ps, all passing.

``_1122_`` is a release 1.1 gate (22.97 fF at FF in r14's release 1.1). r14's record first named it a copied
gate; its net had been lengthened by the change's router as a neighbour of new wires.

How run r15 went
----------------

Run r15 started at 23:18 at ``06a5291`` as ``make signoff``. Release 1.1's two levels were built by 01:32 (the
tile at r13's figures, the top with the tree stage's mirroring in a session of its own). The clone was moved to
newer commits while release 1.1 was building and between the change's stages; commits in between touch no input
of a release 1.1 stage, so ``make`` kept every release 1.1 stage through all restarts. The change's stages
stopped four times, and each stop led to a change of the change's scripts:

- 01:47, at ``1e8fb25`` (start nets near a limit held): the change's detailed routing stopped with DRT-1231, a
  pin without access point, at ``u_evict_xbar/arrive_data[97]$_DFF_P_/SE``. That pin's scan net gained no pin
  from the change; the router had ripped it up as a neighbour of new wires, beside two held clock leaves.
  ``7d01798`` lists such a pin and runs the stage again from the start database with its net held
  (``scripts/eco/route.sh``).
- 02:21, at ``7d01798``: the first try stopped on the same pin, the second routed with it held (0 markers,
  every held net unchanged). Then the release's ECO rounds stopped in their first round's routing, again with
  DRT-1231, at ``u_ring_node/status_shadow[42]$_SDFFE_PN0P_/SE``, an unchanged scan net beside the rounds' new
  repeaters among the status registers.
- 03:19, at ``62988cd``: the access points of the change's router were dropped before its database was
  written, so that the rounds' router would derive them afresh; the list of the first stop was kept by hand
  for the same inputs. The rounds stopped on the same pin.
- 03:49, at ``10a417d``: a placement rule derived the pins' access after legalization; it found 20 start cells
  with a pin without access point, none beside a new cell, and deriving access inside the incremental global
  route dropped the wiring of a held net (``build_read_data[158]``), on which the stage stops by design.
- 03:57, at ``efcfdca``: both rules above withdrawn; each pin on which the rounds stop is listed
  (``scripts/eco/rounds.sh``) and the change's routing routes its net afresh, which is the tool's remedy for
  that stop. The lists were seeded by hand with the two pins found above, which is what the scripts would have
  listed after their first stops. The change routed 1,869 nets (1 of them for the listed pin) with 0 markers,
  and the rounds' router passed the pin.

Release 1.1 in run r15
----------------------

Every release 1.1 figure of run r15 equals run r13's: top setup +5.4 ps at SS, hold +4.1 ps at FF, 41,911
cells, 190 SLVT, 466,726 um of wire, insertion 576.1 ps and skew 94.7 ps through both levels; the tile's figures
are r13's and r14's (setup +8.7 ps, hold +13.3 ps). So with the tree stage's mirroring in a session of its own
a clean run gives r13's release 1.1, and r14's figures (+5.2 / +3.3 ps, 575.5 / 93.7 ps) stand as the result of
the old tree stage.

The change
----------

.. list-table:: The change on r15's release 1.1 top
   :header-rows: 1

   * - Step
     - Figures
   * - comparison of the netlists
     - 112 new registers, 49 changed endpoints, 1,750 endpoints rebuilt by synthesis and kept, 1,064 gates
       copied, 172 gate outputs taken from the release
   * - patch, placement
     - 546 gates swept, 112 registers on 21 leaf nets, each beside the nearest register of its leaf; 15 scan
       enable buffers for the new registers; chains 16, 17 and 19 take 32, 16 and 64 new registers
   * - routing
     - 1,869 nets routed again (one of them afresh for the listed pin), 0 router markers; 1,834 nets held and put
       back unchanged: the clock nets, 12 start nets near a limit and 1 listed net (1,044 s)
   * - ECO round 1
     - before: setup -0.3 ps at SS; 10 clock cells and 9 data cells to SLVT, 63 cells to RVT for hold, 79 slow
       drivers to SLVT, 57 repeaters, 9 delay cells
   * - ECO round 2
     - 10 cells to RVT, 2 repeaters, 1 delay cell; after: setup +6.8 ps at SS, hold +4.1 ps at FF
   * - top cells
     - 42,625 (41,911 in release 1.1), SLVT 286 (0.67%)

.. image:: img/r15_eco_cells.png
   :width: 420
   :alt: new cells in red over the ring node, pose transfer, frame control and cull port

The new cells sit where r14 put them: along the ring node's column west of the second tile column, in the
north-west band with the pose transfer and frame control, and beside the cull banks with the cull port.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - sign-off command
     - ``occ_tile`` SIGNOFF PASS; ``nara_occ`` SIGNOFF PASS (30 passed)
     - ``nara_occ_eco`` SIGNOFF PASS
   * - setup at SS; hold at FF, SS, TT (sign-off)
     - +5.4 ps; +4.1, +16.5, +9.8 ps
     - +6.8 ps; +4.1, +16.5, +9.8 ps
   * - electrical (worst pins)
     - slew 0.310 ns at SS, 17.26 fF at FF
     - slew 0.319 ns at SS (``u_ring_node/place3123/A``), 17.47 fF at FF; ``u_cull_port/_1122_/Y``, held,
       below both
   * - clock slew at TT
     - 31.3 ps
     - 38.1 ps
   * - change's targets and frozen table
     -
     - 1,260 cells added (at most 1,500), 0 start cells moved (at most 0), 2,977 nets rerouted (at most 3,000),
       546 cells removed and listed under except, 117 resized; goals PASS, frozen PASS
   * - wire, cells, drop, power
     - 466,726 um, 41,911 cells, 2.32%, 223.7 mW
     - 505,343 um, 42,625 cells, 2.32%, 223.7 mW
   * - clock tree through both levels
     - 576.1 ps insertion, 94.7 ps skew, 34,624 flops
     - 575.3 ps, 91.8 ps, 34,672 flops (CLOCK_TREE PASS)
   * - clock arrivals, placed (placement estimates for both)
     -
     - 48 new pins 500.3 to 532.4 ps, kept pins +0.0 to +6.0 ps (CLOCK_RANGE PASS)
   * - clock arrivals, routed
     -
     - 48 new pins 526.4 to 571.0 ps, kept pins -9.1 to +24.0 ps, all within release 1.1's range of this run,
       which is r13's 481.4 to 576.1 ps (both CLOCK_RANGE PASS)
   * - scan shift
     - SCAN PASS, chains 16 to 19: 2,152, 2,149, 2,147, 1,073
     - SCAN PASS, chains 16 to 19: 2,184, 2,165, 2,147, 1,137
   * - SLVT share, reset simulation, bound checkers
     - VT PASS (0.45%), XPROP PASS, EVICT_BINDS PASS
     - VT PASS (0.67%), XPROP PASS, EVICT_BINDS PASS
   * - hand-off views
     - (release 1.1's views: r13)
     - from the change's database: HANDOFF PASS, abstract equal to release 1.1's byte for byte, every port within
       2.0 ps of flat timing at SS and 0.9 ps at FF, no port missing setup or hold, least hold 14.1 ps at
       ``src_tready`` at FF in the view
   * - flat timing
     - func setup +5.4 ps, hold +4.1 ps; shift setup +4,429.5 ps, hold +4.1 ps (FLAT_TIMING PASS)
     - func setup +6.8 ps, hold +4.1 ps; shift setup +4,431.2 ps, hold +4.1 ps (FLAT_TIMING PASS)

After it, ``signoff run signoff/nara_occ_eco.toml --release`` (own output folder, 6 cores) read SIGNOFF PASS
with 31 checks passed and nothing open.

``make signoff`` listed 26 steps, 0 failed, in its last run (03:57 to about 06:05): the build, the sign-off
command on the three configurations, flat timing of both tops, the own checks and the hand-off views.

The change keeps release 1.1's margins where the issue asked for them: skew through both levels 91.8 ps
against release 1.1's 94.7 ps in the same run, hold at FF +4.1 ps against +4.1 ps, both from run r15.

The change's nets rerouted, 2,977, are close to its own limit of 3,000, as in r14 (2,865) and in probe r15p
(2,966). About 1,100 of them are neighbours that the router rips up around the 1,869 nets that the change
routes; the held nets are not among them.

What was not run, and what stays open
-------------------------------------

- The two pin lists (``eco_unreachable_pins.txt`` for the change's routing, ``eco_reroute_pins.txt`` for its
  ECO rounds) were seeded by hand at the 03:19 and 03:57 restarts with the pins of the earlier stops, on the
  same start database. From an empty folder the change's routing reaches the same state by itself (a second
  try of the stage), but the ECO rounds' stop fails ``make`` once, and a second ``make signoff`` is needed; one
  uninterrupted ``make signoff`` from an empty folder has not been run with these scripts.
- The placement rule of ``10a417d`` and the access point drop of ``62988cd`` were withdrawn in ``efcfdca``;
  neither is in the change's script.
- The DRC deck ran on 186 of 928 windows, as the sign-off command draws them. Release 1.1's hand-off views were
  not written again (r13's stand for release 1.1); release 1.1's LEF was written and compared with 1.2's.
