Nara-OCC implementation plan
============================

Nara-OCC is built as one hard macro with two levels: the top ``nara_occ`` and eight hardened copies of the lane
tile ``occ_tile``. This plan gives the floorplan, the clocking and the budgets that the flow implements, and
derives the main sizes from the first synthesis. The function is in the Nara-OCC specification.

Sizes
-----

The first synthesis ran at the SS corner with LVT cells and 943 ps (``make occ_tile-synth``,
``make nara_occ-synth``). Scan flops replace every flop after synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Logic cell limit
     - Synthesized cells
     - Flops
     - Clock gates
     - Cell area
   * - ``occ_tile`` (16-entry buffer)
     - 24,000
     - 72,000
     - 30,125
     - 3,686
     - 57
     - 4,143 um2
   * - ``occ_tile`` (12-entry buffer)
     - 24,000
     - 72,000
     - 29,637
     - 3,563
     - 53
     - 4,060 um2
   * - ``occ_tile`` (12 entries, divider steps flattened)
     - 24,000
     - 72,000
     - 26,610
     - 3,522
     - 53
     - 3,559 um2
   * - ``nara_occ`` without the tiles
     - 15,000
     - 45,000
     - 28,699
     - 6,765
     - 106
     - 4,154 um2

The first tile was 26% over its estimate. The dividers took 44% of its cells (three dividers of eight stages, each with
a 37-bit carry-save remainder), and the four 17 x 18 multipliers take 25%. The combining buffer, which the
estimate took as the size's main lever, is below 8%. Its depth is therefore chosen for function: 12 entries
is the smallest depth at which the workload reaches its least eviction count (4,405), and 8 entries would save
about 500 more cells but raise the evictions to 14,537. Synthesis then kept each divider digit step as a module of its own, so constants that reach the steps
through their ports were never folded. With the steps flattened into their stages the tile has 26,610 cells,
11% over the estimate, and the planned tile size is set again to 26,600 cells.

The top is 91% over its estimate. The eviction crossbar (about 5,800 cells, eight FIFOs of eight 29-bit entries
and eight arbiters), the hole fill (about 5,700) and the pose transfer, whose shadow, transfer, holding and
pending registers each hold 292 bits, make up most of it. The planned top size is set again to 29,000 cells.
Neither level was padded or cut.

The limits' ``cells`` setting (48,000 for the tile, 30,000 for the top) is a planned count. The structure check
allows 1.5 times it in logic cells, with buffers and ties left out: 72,000 in a tile and 45,000 in the top.
Registers that are added for timing count as function.

Floorplan
---------

Lane tile
~~~~~~~~~

The tile is a 1:2 rectangle at 58% starting utilization. The scan netlist's cell area of 3,815 um2 needs a core
of 6,578 um2, which gives 57.24 x 114.48 um on the site grid and a die of 59.40 x 116.64 um. Samples enter on the south edge and evictions leave on the north edge, and the clock pin
sits at the middle of the south edge. The pipeline runs from south to north in the order of the data flow:
input FIFO, affine step and multiply, checks, divide, combining buffer, eviction register.

The lane registers from the multiply through the divide to the result are placed by
``flow/occ_tile/register_columns.tcl`` in 43 bit-ordered columns over 12 stages before global placement, and
the logic is placed around them. ``flow/occ_tile/check_register_columns.tcl`` measures each register's
distance from its site after timing repair and detailed placement, with a limit of two rows.

The tile routes on M2 to M5. Its power grid has rails on M1 and M2 and straps on M5 at a 5.4 um pitch, which
are also its supply pins.

Top
~~~

The tiles form two rows of four with channels of 11.88 um across and 10.80 um up. Lane k sits in column k div 2
and row k mod 2, row 0 to the south. Above the array a band of 60.48 um holds the twelve macros in one row, from
west to east build banks 0 to 3, cull banks 0 to 3 and build banks 4 to 7, so build banks 2c and 2c+1 sit above
tile column c and the cull banks sit under the cull port at the centre of the north edge. The banks go in pairs
whose pin edges face each other across a gap that holds the logic of both. A south strip of about 10.8 um
carries the ingress and the sample distribution.

Each tile's pins lie on the tile's own routing tracks, so the tiles sit on the top's tracks as well as on its site
and row grid: the tile origins and pitches are multiples of 0.432 um across (the 0.054 um site and the 0.048 um
M5 track) and 2.16 um up (the 0.27 um row and the 0.048 um M4 track). With the tiles half a track off, the router
found no access point for a pose pin of each south-row tile (DRT-0073, run r05).

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - tile
     - the tile's core at 58% of its scan netlist's cell area, 1:2, plus 1.08 um at each side
     - 59.40 x 116.64 um
   * - tile pitch
     - tile plus at most 12 um, down to the 0.432 um and 2.16 um grids
     - 71.28 x 127.44 um
   * - tile array
     - 3 pitches plus a tile across, 1 pitch plus a tile up
     - 273.24 x 244.08 um
   * - core
     - array plus 6.48 um at each side, south strip 10.8 um, band 60.48 um, down to 10 sites and 2 rows
     - 286.20 x 315.36 um
   * - die
     - core plus 1.08 um at each side
     - 288.36 x 317.52 um

The die is larger than the first estimate of 250 x 290 um because the tile is. The clock and the source stream
enter at the south-west corner, the cull port is on the north edge, and the ring and scan pins are on the west
edge, the ring at its north end. The top routes on M2 to M7. M8 and M9 carry power only.

Clocking
--------

``clk`` enters at the south-west corner. Every flop of both levels must see it within 595 ps of the corner pin,
with at most 100 ps of skew. The tile's own tree takes about 250 ps, so the top's trunk brings each tile's
clock pin to about 310 ps at SS, and the top's own flops and the SRAM clock pins are balanced to the tiles'
mean. The rest of the insertion limit is kept for routed clock wires and for the latest branch, the hole fill's
608 registers behind one clock gate.

The routed tile's tree (run r05a) reaches its 3,522 flops 233 to 267 ps after its clock pin at SS, with 34 ps of
skew. A trial of the stock tree builder at the top brought the tile pins to 368 to 410 ps and clocked the
SRAMs and tiles on a macro tree of their own, so the top's trunk is placed by script
(``flow/nara_occ/cts.tcl``) before any leaf tree is built, and every load of the clock net is moved to a tap
of it:

* a root buffer beside the corner pin;
* the tile trunk: a buffer in the west channel, a node at the middle of the central channel, and from it one
  node on the south strip for the south row of tiles and one in the central channel for the north row, each
  driving a tap buffer under the clock pin of each of its four tiles;
* the top trunk: from a head buffer beside the centre node, a means-and-medians tree of four-way nodes, every
  tap the same number of nodes deep, to 15 register taps (about 140 registers each, clustered by position),
  9 clock-gate taps (about 10 gates each) and a tap beside each of the 20 SRAM clock pins. Trunk wires run on
  M5 to M7 and get a repeater only where they would be longer than 170 um.

The tree builder then makes the leaf trees below the register taps and the gated nets, and nothing else.
Balancing follows at SS with placement estimates: each tap is delayed by BUFx2 chains to the latest branch
below it, then each branch (a tap's registers, a clock gate's registers, a tile or SRAM clock pin) that is
still more than half a buffer early. The target is the latest branch, but no later than 595 ps less the tile's
late registers (25 ps after their mean) and 30 ps kept for the routed clock wires. The tile's internal latency
comes from its SS view. A tile's earliest register comes 148.4 ps after its clock pin (tile r07e), earlier than
the view's mean suggests, so each tile's pin is then delayed at its tap to at least 340 ps, which keeps its
earliest register inside the top's spread (clock tree check of both levels, run r11b).

Before balancing, each clock net that drives registers or gates and spans more than 28 um is split among
copies of its driver on the same input, each over a group of at most 24 um. Global routing gives the clock
layers only to nets that drive clock buffers, and a leaf routed on M2 to M4 over 100 um took its registers'
clock edge to 132.8 ps at TT (run r10e; limit 60 ps). With a 42 um threshold one leaf of 33.5 um still read
61.4 ps (run r12); at 28 um the worst clock pin reads 31.3 ps (run r13).

After routing, the ECO stage mends hold in two rounds, each timed on the extracted wires of the database that
the round before wrote. A round swaps data path cells to RVT where setup allows, and puts delay cells ahead of
endpoints that keep less than 4 ps at any corner. Paths from input ports get delay cells below 14 ps, because
flat timing of both levels counts their budgets from a tile register 7.5 ps earlier at FF than the top's own
reference (probe r13p).

``ring_clk`` (5 ns) serves only the ring node at the west end of the band. It crosses to ``clk`` only through the
pose and status handshakes, whose data is held stable under a synchronized request.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - core cycle
     - 943 ps, less 28 ps of setup uncertainty and a 5% derate on cells and wires
   * - build bank loop
     - SRAM read 218 ps (with a 10% derate, because the view is typical only), field select, maximum and write
       setup of 50 ps, all in one cycle
   * - tile ports
     - every port registered inside the tile, 560 ps of each cycle left to the top's wiring
   * - source ports, cull ports, ring ports
     - 470 ps, 330 ps and 2.0 ns outside the macro, as the requirements give them
   * - scan pins
     - 300 ps outside the macro in the functional mode, 4 ns of the 10 ns test cycle in shift

Tile hold budgets
~~~~~~~~~~~~~~~~~

The top captures the tile's outputs in registers that are clocked later than the tile's own, because the top's
registers hang deeper on the trunk than the tiles' clock pins. A minimum output delay of 0 assumed the reverse,
and flat timing of run r06d failed hold at FF by 28.1 ps on 589 paths from the tiles' eviction registers into the
top's eviction stage. The worst of them gives the budget:

.. list-table:: Eviction boundary at FF, run r06d (ps)
   :header-rows: 1

   * - Item
     - Flat timing
     - Tile alone
   * - tile clock pin to launch register
     - 119.4
     - 128.6
   * - launch register to output pin
     - 46.7
     - 50.9
   * - top capture register, after the tile clock pin
     - 196.5
     -
   * - clock reconvergence credit
     - -15.2
     -
   * - hold time and uncertainty
     - 12.9
     - 8.0

Flat timing needs the data 194.2 ps after the tile's clock pin and sees it at 166.1 ps. Alone, with an ideal
clock at its pin, the tile sees the same data 13.5 ps later (179.5 ps), and its reference register, near the
tiles' mean clock arrival, is clocked at 130.1 ps. The tile must therefore hold its outputs until
194.2 + 13.5 - 130.1 - 8.0 = 70 ps after the reference, and the minimum output delay is set to -80 ps, which
leaves about 10 ps for the top's clock balancing after routing. The budget costs the tile about 30 ps of delay
at FF on each registered output, against 300 ps of setup slack on those paths.

The tile's timing views have one arc for each output, taken from its latest path without the derates, and the
top uses it for hold as well. At FF the top therefore saw the eviction outputs 27 ps later than flat timing does,
and its own hold repair left the boundary paths alone. The outputs' hold budget puts that repair into the tile.

IR drop
-------

The limit of 3% per rail is shared as 0.4% inside a tile and 2.6% in the top, because the drops of the two
levels add. At 0.7 V the top's share is 18.2 mV, and the grid is sized for about 1.5% (10.5 mV) at the SRAMs.
The analysis takes the workload's power from the Liberty views and adds 5 mW for each build bank and 7 mW for
each cull bank (``power.macro_mw``), so a build bank draws 10.8 mW (15.5 mA) and a cull bank 10.0 mW (14.3 mA).
The twelve banks draw about 180 mA of the top's 196 mA. The sources are the bumps at a 40 um pitch over the whole
macro, VSS offset by half a pitch in both directions, each represented by three feed points on the M9 strap under it
(signoff/nara_occ.power.toml, written by ``make nara_occ-power-sources`` from the floorplan database).

The sign-off analysis uses its own resistances, not the flow's ``set_layer_rc`` values:

.. list-table:: Resistances in the drop analysis
   :header-rows: 1

   * - Layer
     - Sheet (ohm/sq)
     - Cut
     - Per cut (ohm)
   * - M4, M5
     - 0.487, 0.463
     - V4, V5
     - 11.8
   * - M6, M7
     - 0.380, 0.401
     - V6, V7
     - 8.2
   * - M8, M9
     - 0.401
     - V8
     - 6.3

A bank's current leaves its M4 rails (0.096 um, 0.77 um pitch) through M5, M6 and M7 to M8, which alone carries
it east or west to an M9 strap with a bump. With the core grid alone, a build bank had one M6 strap of each net
every 10.8 um and one M7 strap every 21.6 um, which is often beside the bank. Its current then ran up to 14 um
along 0.288 um M6 straps (1.3 ohm/um) into a single V6 stack that carried 5 mA, and the drop was 58.6 mV.

Each SRAM therefore has its own mesh, and the band its own M8:

.. list-table:: Supply path of one build bank, each net
   :header-rows: 1

   * - Step
     - Straps and cuts
     - Resistance
   * - M4 to M5
     - M5 0.12 um at a 1.08 um pitch, about 340 crossings of two cuts
     - 0.02 ohm
   * - M5 to M6
     - M6 0.288 um at a 2.16 um pitch, about 120 crossings of two cuts
     - 0.05 ohm, M5 runs at most 1.1 um
   * - M6 to M7
     - M7 0.544 um at a 2.88 um pitch, about 45 crossings of 4 x 7 cuts
     - under 0.01 ohm, M6 runs at most 1.5 um
   * - M7 to M8
     - M8 2.0 um at a 6 um pitch over the band, 3 x 6 crossings of 7 x 26 cuts
     - under 0.01 ohm, M7 (0.74 ohm/um) runs at most 3 um
   * - M8 to M9
     - M9 3.2 um at a 20 um pitch, 17 x 28 cuts for each crossing
     - 0.013 ohm per crossing
   * - M8 and M9 to the bumps
     - up to 30 um of M8 to a strap with a bump (0.2 ohm/um per strap), then M9 at 0.125 ohm/um
     - most of what is left

The vias and M5 to M7 now take a few millivolts. The remainder is the M8 run at the ends of the band, whose
banks lie up to 30 um from the nearest bump of one net (VSS at the west end), and the spreading of up to 10 mA
from each bump's feed points into its M9 strap. M8 is therefore filled over the band with 2 um straps at the
layer's 1 um wide-metal spacing, and M9 is 3.2 um wide everywhere. M9 has no maximum width, while M8 stops at
2 um. The standard cells of the band reach M5 through their rails, so the core's M5 straps are at a 5.4 um
pitch. The SRAMs' 2 um halos keep the core straps out of the mesh, so the pair gaps and the space between pairs
rely on those straps.

The via arrays above M6 keep the deck-safe cut pitches (V6 0.078 um, V8 0.114 um). V7 uses the rule's own
0.078 um spacing. The mesh over the SRAMs takes M5 to M7 over the banks only, where the banks block signals
below M5 anyway. The channels between banks, whose 12 um pair gaps and about 6 um spaces between pairs carry the
signals that cross the band, keep the core grid's pitches on M6 and M7.

You can judge a grid before routing only in part, because the sign-off drop analysis extracts the routed nets
for the workload's power. To measure a change, rebuild the grid of a routed database of the top with
``flow/nara_occ/pdn.tcl``, regenerate the feed points, and run ``signoff run ... --only ir`` on a copy of
signoff/nara_occ.toml whose ``[files] odb`` names that database.

.. list-table:: Static drop of the top, run r06d's routed database
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - core grid only (r06d as routed)
     - 8.38%, 58.6 mV at build bank 6
     - 7.61%, 53.3 mV at build bank 0
   * - SRAM mesh, M9 3.2 um, band M8 at 6 um
     - 2.20%, 15.4 mV at clock buffers east of build bank 4
     - 3.15%, 22.1 mV at build bank 0's clock taps
   * - this section's grid
     - 1.28%, 9.0 mV
     - 3.15%, 22.0 mV at build bank 0's clock taps, whose row ends at the bank's halo

The VSS drop still exceeds the top's share. Its worst cells are the clock taps at the west end of a row that
starts beside build bank 0's halo, about 5 um from the nearest core M6 strap. Denser M6 over the band is the next
step. A global route of r06d's placement (10 overflow passes) ends with 65 overflows with this grid (55 on M6)
against 3 with the core grid, and 5% more wire, so the band's M6 must keep its channels.

The drops rest on the SRAMs' estimated power and on r06d's signal routes, which cross the new straps. They are
estimates until a routed run with this grid is measured.

Routed with this grid (run r10e), the band reads 1.72% on VDD and 2.32% on VSS, but each tile reads 3.8% and
4.3%. The analysis draws a tile's 15 mA through the middle row of its M5 supply pins, whose 0.12 um straps have
about 4 ohm per um, and the nearest M6 strap of the core grid lies 4.5 um away. M6 and M7 at 5.4 um over the tiles
bring the tiles to 1.89% and 2.32% on the same routes, but the crossbar's wires over the tiles then lose 32 ps of
setup at global routing (run r10d).

The analysis's currents show where a tile's drop lies: each pin's share rises to M6 at the middle row and runs
along M6 to the nearest M7 strap, up to 10.8 um with the core's M7 at 21.6 um, then along M7 to M8. M6 alone
does not shorten that run, however dense or wide (3.4 to 3.7% for four such grids on r10e's routes, run r11).
Each tile therefore has a grid of its own: M6 at 10.8 um with a pair over its middle row, and M7 at 10.8 um,
joined to the core's M8. On r10e's routes it reads 1.91% on VDD at the tiles and 2.32% on VSS at the band's
clock taps. The top's signals use about 2% of M7's capacity at global routing, and this grid keeps the core's
M6 pitch, so it costs the routing nothing measurable: global routing after repair read -24.7 ps of setup with it
(run r11b) against -24.9 ps without (r10a).

RTL freeze
----------

The RTL is frozen from the commit that declares it in this section and in the README. Coverage, which the
sign-off command measures on the bench runs in CI, stands at 100% of lines and branches on the tile and 99.1% of lines
and 98.5% of branches on the top, and no mutant survives at either level (CI run of commit 49b14f5). After the freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

At the freeze the outlines are those that the 58% tile utilization gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Die
     - Derivation
   * - ``occ_tile``
     - 57.24 x 114.48 um
     - 59.40 x 116.64 um
     - scan netlist cell area 3,815 um2 / 0.58 = 6,578 um2, 1:2, on the site and row grid, 1.08 um margins
   * - ``nara_occ``
     - 286.20 x 315.36 um
     - 288.36 x 317.52 um
     - the tile array of the Top outline table, edge margins 6.48 um, south strip 10.8 um, band 60.48 um

Two changes after the freeze come from the top's routed run r06d, which missed setup by 215 ps.

The build banks' SRAM read data crossed up to 130 um of the band unbuffered to the hole fill. Each build bank now
registers the fill's read data beside its read pins, through its own clock gate, and loads it only after a fill
read. The hole fill's pipeline is one cycle longer to match, so it sees a word two cycles after the read and the
fill phase takes one cycle more. The bank's read, maximum and forwarded write-back are unchanged.

In the crossbar the wire over the north tile row now runs from the lane's eviction stage at the tile edge to an
input register beside the banks, with no logic between them. The lane FIFOs, the arbiters and the update
registers follow that register. Each FIFO keeps seven entries in a ring and the eighth in a head register, so the
arbiters start from registers and the grant need not be registered. A granted head is popped in the cycle of its
grant. An eviction reaches its bank's update register four cycles after the eviction stage (three before), and a
credit returns to the tile eight cycles after the tile used it. The tile's eight credits therefore keep a lane at
one eviction per cycle, and they also bound the entries in the tile's eviction register, the eviction stage, the
input register and the FIFO to eight, which is the FIFO's capacity.

.. list-table:: Bench figures before and after the r06d changes
   :header-rows: 1

   * - Figure
     - Registered grant
     - Input and head registers
   * - ``warp_cycles`` (``+test=workload``)
     - 8,241
     - 8,231
   * - steered case, cycles for 8,192 beats
     - 16,289
     - 13,458
   * - steered_flip case, cycles for 8,192 beats
     - 16,324
     - 13,122

The figures come from the sign-off command's bench runs on the RTL before and after the change.

Synthesis of the top then gives 30,615 cells without the tiles (28,869 before), 684 more flops and 8 more clock
gates, about 28,150 of them logic cells, against the structure check's 45,000. Placed on the tile views of run r06d, the top
has a worst setup slack of +22.4 ps with ideal clocks (+73.0 ps with the registered grant, run r05b). The worst
path is the loop from a FIFO's head register through an arbiter to the read slots of the ring, now within one
cycle. The top has not been routed with these changes.


Release 1.2 engineering change
------------------------------

Release 1.2 adds ``cull_margin`` (see the specification, section Cull test) to release 1.1 as a change on the
released top's routed database. The lane tile, the SRAMs, the ports and the outline stay as released, and the
released RTL and scripts stay as they are, so that ``make`` still builds release 1.1. The RTL, bench, model and
case changes are patches in ``eco/``, which ``make`` applies to a copy in ``build/nara_occ_eco/src``. The change
has a level of its own, ``nara_occ_eco``, with its files in ``build/nara_occ_eco``.

.. list-table:: Registers of the change
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Shares the load condition or clock gate of
   * - ``u_ring_node.control_margin``
     - 16
     - ``ring_clk``
     - ``control_shadow``
   * - ``u_ring_node.last_margin``
     - 16
     - ``ring_clk``
     - ``last_enables``
   * - ``u_ring_node.holding_margin``
     - 16
     - ``ring_clk``, ``u_holding_gate``
     - ``holding_enables``
   * - ``u_ring_node.transfer_margin``
     - 16
     - ``ring_clk``, ``u_transfer_gate``
     - ``transfer_enables``
   * - ``u_pose_cdc.pose_margin``
     - 16
     - ``clk``, ``u_slot_gate``
     - ``pose_enables``
   * - ``u_frame_ctrl.cull_margin``
     - 16
     - ``clk``
     - ``cull_enable``
   * - ``u_cull_port.request_margin``
     - 16
     - ``clk``, ``u_request_gate``
     - ``request_depth``

The request register takes its own copy of the applied margin at the accept edge, and the stage after it
subtracts that copy from the depth. A borrow clears the request's test bit, so the compare after the SRAM read
is unchanged: ``depth - margin > G`` without a borrow is the same test as ``depth > G + margin`` in 17 bits.
Every new register loads under the same condition as its neighbour, so synthesis adds no clock gate.

The change is made in these steps, each a script:

1. Synthesis of the patched RTL with the release's script (``make nara_occ_eco-synth``).
2. A comparison of both synthesized netlists, endpoint by endpoint (``scripts/eco/cone_patch.py``). An
   endpoint is a register, clock gate or macro input, or an output port. An endpoint whose fan-in cone has the
   same gates from the same registers is unchanged. One that synthesis only rebuilt, with the same registers
   and ports at its inputs and equal values over 4,096 random vectors, keeps its gates in the layout. Every
   other endpoint, and every new register, gets its cone copied. A gate output that the release already
   computes from the same gates is taken from the layout instead of being copied.
3. The cones are added to release 1.1's routed database before fill (``build/nara_occ/5_2_eco.odb``), the
   changed endpoints are moved to them, and the gates that nothing reads any more are swept
   (``flow/nara_occ_eco/patch.tcl``). Each new cell is placed at the mean of the pins it shares nets with. Sites
   under clock wiring on M1 and M2 are blocked, and the new cells are legalized with every start cell locked.
4. Each new register hangs on the nearest leaf net of its own clock gate or clock root, never on a net that
   feeds a clock gate. A leaf takes at most half its own number of registers again (four at least), so that
   its delay moves little. Each new register joins the scan chain of its clock after the nearest register that
   is not a synchronizer's first stage. After run r14 (release 1.2) two rules were added: each new register is
   placed beside the nearest register of the leaf it joins, since two ring clock leaves had grown from about 32
   to 187 um of wire there (277 ps of clock slew at TT), and the new registers on each scan enable net get one
   buffer of their own, since taking their neighbours' nets had left 84 scan enable pins at 0.381 ns of slew
   (limit 0.32 ns). Both passed the sign-off command in probe r15p (worst slew 0.315 ns at SS, clock slew
   37.7 ps at TT).
5. The nets whose pins changed are routed again. Every other clock net is held as special wiring while the
   router works and is put back from a copy afterwards, and the stage fails if one differs from its copy or if
   the router leaves a marker. After run r14 two kinds of signal net are held the same way. A start net within
   5% of its capacitance limit or 10% of the slew limit at SS, on the start's own parasitics, keeps its wiring,
   since in r14 the router lengthened the net of ``u_cull_port/_1122_/Y`` as a neighbour of new wires, from
   22.97 to 23.10 fF at FF against 23.04 fF. And when the router stops on a pin without an access point
   (DRT-1231, an unchanged net that it ripped up beside held clock wiring), ``scripts/eco/route.sh`` lists the
   pin and runs the stage again from the start database with that net held, at most six times.
6. The release's ECO rounds (timing, slew and hold) and its finishing step run on the result. When the rounds'
   router stops on a pin without an access point (an unchanged net beside the rounds' new repeaters, which
   kept the release's wiring through step 5), ``scripts/eco/rounds.sh`` lists the pin, and ``mk/eco.mk``
   runs step 5 again, which routes that net afresh so that the router derives its pins' access, and then the
   rounds again, up to three times in all. ``flow/nara_occ_eco/reroute_pins.txt`` holds the pin on which the
   rounds stopped in clean runs of the present inputs, so that step 5 routes its net afresh from the start.

Before the first run of the change, its own targets were set in the sign-off configuration: at most 1,500
cells added (3.6% of the top's 41,911), no start cell moved, and at most 3,000 nets routed again (7% of 42,800).
Its frozen table keeps the ports, pins, pin order, outline and placement of release 1.1's routed top. The gates
that the change sweeps are listed under except by step 3.
