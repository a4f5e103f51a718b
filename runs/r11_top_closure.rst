r11: clock slew, the drop at the tiles and the skew through both levels
=======================================================================

Run r10e left three misses on the routed top: clock slew at TT (132.8 ps against 60 ps at 43 pins), the
static drop at the tiles (3.76% on ``VDD``, 4.29% on ``VSS``, limit 2.6%) and the clock tree check's skew
through both levels (107.2 ps, limit 100 ps). Each was traced to its cause on r10e's database and mended in
the stage that makes it. The tile is unchanged (r07e, r10a).

r11a, the clock tree change alone on r10's placement, was judged at the tree stage and at global routing (after
repair -18.4 ps of setup and -5.4 ps of hold, against r10a's -24.9 and -8.1 ps); r11b, in a build folder of its
own with the tile of r10a, took the top from the power grid through routing, ECO and finishing with the commits
``b702c7c`` and ``93ef15b`` (and ECO ``20438d3``), and was read with ``signoff run --only``, the clock tree check
and the drop probes below. The release run (r12) then built everything from an empty build folder.

Clock slew at TT
----------------

Run r10e's 43 clock pins over 60 ps at TT sat on three kinds of net (routed lengths read from r10e's
database):

.. list-table::
   :header-rows: 1

   * - Net
     - Loads, half-perimeter
     - Routed
     - Worst slew at TT
   * - ``clknet_3_7__leaf_clktap_top8_out``
     - 20 registers, 101.9 um
     - 114.6 um on M2 to M4
     - 132.8 ps
   * - ``clknet_3_6__leaf_clktap_top8_out``
     - 15 registers, 82.1 um
     - 90.3 um on M2 and M3
     - 94.7 ps
   * - ``clknet_3_4__leaf_clktap_top8_out``
     - 11 registers, 126.7 um
     - 131.2 um, 101 um of it on M6 and M7
     - 38.7 ps
   * - ``clktap_gate6_out``
     - 15 clock gates, 201.8 um
     - trunk route, M5 to M7
     - 99.0 ps
   * - ``clknet_3_5__leaf_u_hole_fill/low_clock``
     - 9 registers, 49.8 um
     - M2 to M4
     - 64.2 ps

Global routing gives the clock layers (M5 to M7) only to clock nets that drive clock buffers. A leaf, which
drives registers, takes the signal layers, and 100 um of M2 or M3 is about 4.6 kohm. The tree builder had
not clustered these trees' sinks (its H-tree leaves cover a sub-region each, up to 45 x 57 um here), so the
20 um cluster limit of r10a did not reach them.

The clock tree stage now splits every clock net that drives registers or clock gates and spans more than 42 um
(33 nets on r10's placement): its loads are grouped into the fewest groups of at most 26 um, the driver moves to
the first group, and a copy of the driver on the same input drives each other group (49 copies). No buffer
level is added. A first version that put a buffer level below each wide net took the pose CDC's gated branch,
split twice, to 578.9 ps against 548.6 ps (placement estimate), and was replaced before routing.

Skew through both levels
------------------------

The clock tree check reads each tile's registers flat. On r10e the earliest register of both levels was in
tile ``u_lane6`` (467.4 ps), 148.4 ps after its clock pin (318.9 ps), while balancing counts a tile at the
mean of its view's clock paths. After balancing, the tree stage now puts a BUFx2 ahead of each tile's tap until
its clock pin reaches 340 ps at SS on placement (six buffers; pins 328.5 to 345.0 ps), and the ECO's RVT swaps
keep raising any pin under 337 ps on the routed wires (r11b: ``u_lane7`` from 328.5 to 341.4 ps).

Routing
-------

r11b's global routing converged without overflow in 15 extra rounds (5 minutes). After repair on the global
routes setup read -24.7 ps and hold -21.1 ps at FF (r10a: -24.9 and -8.1 ps); the hold miss was one ring node
endpoint (``u_ring_node/holding_enables[0]``) whose gated capture branch came 47 ps after its launch. Detailed
routing reached 0 markers only in its 32nd stubborn-tile round (19 M6 shorts among build bank 6's read wires
until the 11th). Routing now takes the nets of any marker that the router's rounds leave, removes their
wires and routes them again, twice at most (``b61a58c``); the release run did not need it. Its reading of the
router's report was tried on r11b's report of round 10 (24 nets found) and on a report naming a net that the
database does not hold, where it stops with an error.

ECO
---

Before r11b's ECO the top's registers read 501.9 to 604.7 ps at SS, the latest in the crossbar's lane 4 FIFO
entries behind two balancing buffers, and the check's estimate 610.1 ps of insertion and 133.1 ps of skew. The
ECO's SLVT swaps on the late branches (47 clock cells) brought the latest to 571.1 ps. Its RVT swaps left hold
at -11.2 ps on 76 paths under the 8 ps margin, and the delay cells mended all but the endpoints that the
session timing the applied change reads worse:

.. list-table:: r11b after the ECO, extracted
   :header-rows: 1

   * - Figure
     - r10e
     - r11b
   * - setup at SS
     - +0.3 ps
     - +0.7 ps
   * - hold at FF / SS / TT (flow)
     - +2.2 / +14.2 / +11.9 ps
     - -0.7 (7 endpoints) / +13.6 / +10.1 ps
   * - hold at FF (``signoff --only slack``)
     - +2.2 ps
     - -0.43 ps at two SRAM write address pins
   * - clock slew at TT (``signoff --only clocks``)
     - 132.8 ps at 43 pins
     - 62.4 ps at 9 pins, one hole fill leaf of 9 registers over 33.5 um
   * - clock tree check: insertion, skew
     - 574.6 ps, 107.2 ps (FAIL)
     - 573.8 ps, 90.7 ps (PASS)

Three ECO changes follow from r11b: a hold miss deeper than one delay cell gets a chain of them (the ring
endpoint, ``20438d3``); delay cells go ahead of every endpoint under 4 ps after the swaps instead of 2 ps
(``5ef5d5b``); and the driver of each clock net with a pin over 55 ps at TT is swapped to SLVT (``fb8b601``;
on r11b's routed top it finds two drivers).

Static drop at the tiles
------------------------

Run r10e's top read 3.76% on ``VDD`` at ``u_lane6`` and 4.29% on ``VSS`` at ``u_lane0``, where the analysis
draws each tile's current from the middle row of its 0.12 um M5 supply pins. The grid around the tiles read
about 0.7% (cells in the channels beside ``u_lane7``: 0.6948 V). Each candidate below was built on a copy of
r10e's routed top (supply wires taken off, the candidate's grid script run, ``pdngen``) and read with
``signoff run signoff/nara_occ.toml --only ir``; the signal routes are r10e's, so the figures are estimates.
A grid of the tiles' own replaces the core's straps of the same layer over each tile.

.. list-table::
   :header-rows: 1

   * - Grid over the tiles
     - ``VDD``
     - ``VSS``
   * - r10e: core M6 at 10.8 um, M7 at 21.6 um
     - 3.76%
     - 4.29%
   * - one M6 pair over the middle row only
     - 6.64%
     - 6.66%
   * - M6 at 10.8 um with a pair over the middle row
     - 3.73%
     - 3.66%
   * - M6 at 5.4 um with a pair over the middle row
     - 3.60%
     - 3.15%
   * - a 0.544 um M6 pair over the middle row, M6 at 10.8 um
     - 3.48%
     - 3.44%
   * - core M8 at 10 um below the band (core M6 and M7 as in r10e)
     - 3.38%
     - 3.70%
   * - M6 at 10.8 um with a pair over the middle row, M7 at 10.8 um
     - 1.91% (tiles)
     - 2.32% (the band's SRAM clock taps)

The currents of the analysis show why: each tile pin's share rises to M6 at the middle row and runs along M6
to the nearest M7 strap, then along M7 to M8. Straps of M6 alone, wide or dense, leave that run; M7 at
10.8 um halves it. The top's signals use 1.9% of M7's capacity at global routing, so the straps cost little.

The top's grid now has the last candidate over each tile (commit ``93ef15b``). Routed with it, r11b reads
1.91% on ``VDD`` at ``u_lane3`` and 2.32% on ``VSS`` at build bank 2's clock taps (``signoff run --only ir``:
PASS). Its global routing after repair read -24.7 ps of setup, as r10a without the grid (-24.9 ps).

.. image:: img/r11_nara_occ_final.png
   :width: 400
