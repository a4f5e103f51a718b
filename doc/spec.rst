Nara-OCC specification
======================

Nara-OCC is the reprojected-depth occlusion culler of a headset GPU. There is one per eye. At the start of a
frame it warps the previous frame's depth by the new head pose into a conservative grid of maximum depths, and
the binner then tests primitives and pixel blocks against that grid through the cull port. Results are exact to
the bit against the reference model (``model/nara_occ_model.py``), which is the arithmetic's definition wherever
this text leaves room.

The macro has two levels. The top, ``nara_occ``, holds the source ingress, the register ring node, the pose
transfer, the eviction crossbar, eight build banks, the hole fill, four cull banks and the cull port. Eight lane
tiles, ``occ_tile`` (instances ``u_lane0`` to ``u_lane7``), hold the per-sample arithmetic.

This text describes release 1.2. Release 1.1 lacks one function of it: the depth margin of the cull test,
``cull_margin`` in register ``control`` (sections Cull test, Registers and Pose transfer). Release 1.2 adds it as
an engineering change on release 1.1's routed top; the lane tile, the ports and the SRAMs are unchanged.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - core clock, every unit except the ring node
     - 943 ps
     - 10 ns
   * - ``ring_clk``
     - register ring clock, asynchronous to ``clk``
     - 5 ns
     - 10 ns
   * - ``rst_n``
     - core reset, active low
     - at least 32 ``clk`` cycles
     -
   * - ``ring_rst_n``
     - ring reset, active low
     - at least 8 ``ring_clk`` cycles
     -

Both resets are sampled by two-flop synchronizers on their own clocks, so assertion and release both take effect
synchronously and the clock must run while a reset is asserted. Every flop is a scan flop, and scan flops have no
asynchronous reset. The synchronized reset first lowers every ready output of its domain at a clock edge, and the
logic behind those ports is reset at least one cycle later. A transfer that completed before ready fell was taken by logic
that was still running and is cleared with it. No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Reset timing, in cycles of the domain's own clock
   :header-rows: 1

   * - Event
     - Core (``rst_n``)
     - Ring (``ring_rst_n``)
   * - input asserted to ready outputs low
     - at most 4
     - at most 4
   * - ready outputs low to logic in reset
     - at least 1
     - at least 1
   * - input released to logic out of reset
     - at most 5
     - at most 5
   * - logic out of reset to ready high
     - see Frame sequence (``src_tready``), 2 (``cull_req_ready``)
     - 2 (``ring_in_ready``)

The minimum lengths in the first table are long enough for the synchronizer, the ready stage, the reset
pipeline to the tiles (three stages in the top and one in the tile) and the deepest pipeline that holds a valid bit.

A core reset alone clears the whole core: the current and the pending pose, the enables, the frame in progress,
the status and the cull grid's valid flag. It leaves the ring node untouched. The ring node then resends the
enables of the last commit without marking a pose as new, and ``src_tready`` stays low until they have arrived,
so the core never runs a frame with enables that software did not set. With ``warp_enable`` set, the next frame
therefore waits for a new commit. A ring reset alone clears the ring node (shadow registers, enables, transfer
and holding registers, skid buffers) and leaves the core's pose and any frame in progress untouched. A transfer
that is open when either side is reset is either completed or lost whole, never torn. A pose that the core had
taken before its own reset is lost with the rest of the core's state.

Data flow
---------

A frame of source depth has 256 x 256 samples of 16-bit unorm block maxima, carried as 8,192 beats of eight
samples. Beat b of a frame (0 to 8,191) carries, in ``src_tdata[16k+15:16k]``, the sample of lane k at pixel

    x = 32k + (b mod 32),   y = b div 32.

Each lane thus owns a strip of 32 columns and walks it in raster order. Each tile projects its sample, and
merges the resulting cell into its combining buffer. Evictions go to the build grid with maximum, and the hole
fill turns the build grid into the cull grid.

Grids
~~~~~

Both grids have 64 x 64 cells of 16 bits. Cell (x, y) covers source pixels 4x to 4x+3 and 4y to 4y+3 when the
pose is the identity. A cell index is ``{y[5:0], x[5:0]}``.

.. list-table:: Grid storage
   :header-rows: 1

   * - Grid
     - Macro
     - Bank
     - Address
     - Field (16 bits of the 64-bit word)
   * - build
     - ``fakeregfile_128x64``, 8 banks
     - ``x[5:3]``
     - ``{y[5:0], x[2]}``
     - ``x[1:0]``
   * - cull
     - ``fakeram_256x64``, 4 banks
     - ``{qy[0], qx[0]}``
     - ``{qy[4:1], qx[4:1]}``
     - ``{y[0], x[0]}``

In the cull grid, quad (qx, qy) = (x div 2, y div 2) holds the four cells of a 2 x 2 block, so a box of up to
2 x 2 cells reads each bank at most once. Field f occupies bits 16f+15 to 16f. In the build grid the value zero
marks a hole, which every projected depth avoids.

Warp arithmetic
---------------

Pose coefficients
~~~~~~~~~~~~~~~~~

The pose is a 4 x 4 matrix of signed 18-bit integers M\ :sub:`ij` (two's complement, -131,072 to 131,071), row i
giving the homogeneous term c\ :sub:`i` and column j weighting x, y, the depth d and the constant. Coefficient
M\ :sub:`ij` has the index 4i + j on the ring and on ``pose_index``. The terms of a sample at pixel (x, y) with
depth d (0 to 65,535, zero-extended, never negative) are

    c\ :sub:`i` = 256 (M\ :sub:`i0` x + M\ :sub:`i1` y) + 65,536 M\ :sub:`i3` + M\ :sub:`i2` d.

Each of the four summands is at most 2\ :sup:`33` in magnitude, so c\ :sub:`i` is exact in 36 signed bits and no
step ever overflows. The identity pose is M\ :sub:`00` = M\ :sub:`11` = 65,536, M\ :sub:`22` = M\ :sub:`33` =
1,024 and zero elsewhere. It gives c\ :sub:`3` = 2\ :sup:`26`, so c\ :sub:`0`/c\ :sub:`3` = x/4 and
65,536 c\ :sub:`2`/c\ :sub:`3` = d. A shift of one cell east adds 1,024 to M\ :sub:`03`.

Software computes the coefficients from its projection matrices and must round them so that every warped depth
errs toward far: row 2 rounded up and row 3 rounded down. Pixel centres are software's choice, through
M\ :sub:`i3`.

Affine step
~~~~~~~~~~~

The affine part A\ :sub:`i` = 256 (M\ :sub:`i0` x + M\ :sub:`i1` y) + 65,536 M\ :sub:`i3` is stepped, never
multiplied per sample. A row base R\ :sub:`i` starts a frame at x = 32k, y = 0, and is increased by
256 M\ :sub:`i1` at each new row. The sample base is loaded from the row base at the first sample of each row and
increased by 256 M\ :sub:`i0` for each further sample along the row. Both are exact integers, so they never
drift. The product M\ :sub:`i2` d is then added to give c\ :sub:`i`.

Checks and projection
~~~~~~~~~~~~~~~~~~~~~

The checks run in this order.

1. A sample with c\ :sub:`3` <= 0 is dropped.
2. A sample is dropped when c\ :sub:`0` or c\ :sub:`1` lies outside the half-open range 0 <= c < 64 c\ :sub:`3`.
3. The cell is x = floor(c\ :sub:`0` / c\ :sub:`3`) and y = floor(c\ :sub:`1` / c\ :sub:`3`), 6 bits each.
4. The projected depth is chosen from the first rule that applies:

   a. 0xFFFF when the source depth d is 0xFFFF. Empty background stays empty, because a finite depth there
      would hide objects that were beyond the far plane in the previous frame.
   b. 0xFFFF when c\ :sub:`2` < 0 (in front of the near plane) or c\ :sub:`2` >= c\ :sub:`3` (at or beyond far).
   c. Otherwise q = ceil(65,536 c\ :sub:`2` / c\ :sub:`3`), rounded toward far. A q above 0xFFFF becomes
      0xFFFF, and a q of 0 becomes 1, so that zero still marks a hole.

Samples at far depth are projected like any other, because dropping them would turn background into holes that
the fill makes nearer.

Combining buffer
~~~~~~~~~~~~~~~~

Each tile has a buffer of 12 entries, each holding a cell and a depth, kept in the order of allocation. Every
sample that passes the checks is merged as follows.

1. When an entry holds the sample's cell, its depth becomes the maximum of the two.
2. Otherwise, when an entry is free, the sample is written into it as the youngest entry.
3. Otherwise the oldest entry is evicted, and the sample takes its place as the youngest entry.

After the 8,192nd sample of a frame the tile evicts every remaining entry, oldest first, and then sends the end
mark, an eviction with ``evt_last`` set, cell and depth zero. The end mark is always sent, also by a lane whose
samples were all dropped. It uses one credit and writes no bank. The reference model gives the exact order and
number of evictions.

Build grid update
~~~~~~~~~~~~~~~~~

Each eviction sets B(x, y) = max(B(x, y), depth). Evictions from different lanes to one bank are granted
round-robin, one per bank and cycle. A granted head is popped in the cycle of its grant, so a lane can be granted
in consecutive cycles. The order of the updates is free, because the maximum is commutative. Consecutive updates
of one word are forwarded, so every update sees all earlier ones.

Hole fill
~~~~~~~~~

The cull grid G is computed from the build grid B as follows, where cells outside the grid count as holes:

- G(x, y) = B(x, y) when B(x, y) is not zero;
- otherwise G(x, y) is the maximum of B over the 3 x 3 cells centred on (x, y), when that is not zero;
- otherwise G(x, y) = 0xFFFF.

Cull test
~~~~~~~~~

A request names the cell (x, y), and with ``cull_req_wide`` the cell (x+1, y), with ``cull_req_tall`` the cell
(x, y+1), and with both the cell (x+1, y+1) as well. Cells outside the grid are ignored. The response is
occluded exactly when the cull grid was valid and ``cull_enable`` was set in the cycle the request was accepted,
and ``cull_req_depth`` is greater than G + ``cull_margin`` for every cell in the box, with the margin in force in
that same cycle. The sum is taken in 17 bits, so a sum above 0xFFFF never occludes. Any other response is "not
occluded", which is always safe.

``cull_margin`` (register ``control``, bits 17:2) is a 16-bit unsigned depth difference in the grid's unorm
units. The grid is last frame's depth warped to the new pose, so it is stale wherever something moved, and a
primitive just behind the grid there can be culled although it is visible. The margin lets software trade
culling rate against such errors. A margin of 0 gives exactly the results of release 1.1, which has no margin
(its test is ``cull_req_depth`` greater than G). The margin in force changes only in the cycle in which the
enables change (see Pose broadcast), so a request accepted in that cycle is tested with the new ``cull_enable``
and the new margin, and one accepted in the cycle before with the old ones.

Frame sequence
--------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Function
   * - warp
     - 8,192 beats and about 45 of pipeline and drain
     - Every tile projects and merges its samples, and evictions update the build grid.
   * - drain
     - part of warp
     - Each tile flushes its buffer and sends its end mark. The phase ends when all eight end marks and every
       bank write have landed.
   * - fill
     - about 1,100
     - The build grid is read strip by strip and the cull grid is written. ``cull_grid_valid`` rises after the
       last write has landed.
   * - clear
     - 128
     - All build banks are written with zero.

``warp_cycles``, as the workload reports it, counts from the edge that accepts beat 0 to the last build-bank
write of the frame. A frame that writes no bank reports 0. The goal is at most 8,300 cycles with a source that
never stalls. For a frame whose first beat was held after a framing error, the count starts when that beat
leaves the ingress.

Source stream
~~~~~~~~~~~~~

The source port is an AXI4-Stream slave. ``src_tuser`` marks beat 0 of a frame and ``src_tlast`` beat 8,191.
``src_tready`` is registered. It is low during a core reset, during the clear of the build grid that follows
every core reset (128 cycles), and until the enables of the last commit have arrived.

In idle (no frame in the tiles) the port behaves as follows.

- With ``warp_enable`` clear, every beat is accepted. A beat with ``src_tuser`` makes ``cull_grid_valid`` fall,
  and the frame is dropped beat by beat. No frame enters the tiles and the grid stays invalid.
- With ``warp_enable`` set, the port is ready only once a pose committed since the previous frame has been
  broadcast to the tiles. A beat without ``src_tuser`` is then accepted and dropped. The beat with ``src_tuser``
  starts the frame, which enters the tiles, and ``cull_grid_valid`` falls at the edge after the one that accepts
  beat 0.
  Every frame is warped by exactly one pose, its own.

A cull request accepted before ``cull_grid_valid`` has fallen is answered from the previous grid, which stays
intact until the new frame's fill.

During a frame, a beat is accepted only when every lane can take a sample. After beat 8,191 the port is not
ready until the frame's clear has finished.

Framing errors
~~~~~~~~~~~~~~

A framing error sets the sticky status bit ``framing_error``, and the port never hangs on it.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``src_tuser`` on beat b > 0 of a frame
     - The beat is taken and held in the ingress. The frame is padded to 8,192 samples, it drains and clears
       without a fill, and the held beat then starts the next frame under the rule of idle above, once its pose
       has been broadcast.
   * - ``src_tlast`` on beat b < 8,191
     - The beat is accepted and the frame is padded to 8,192 samples. It drains and clears without a fill.
       Later beats are dropped until the next ``src_tuser``.
   * - no ``src_tlast`` on beat 8,191
     - The frame drains and clears without a fill. Later beats are dropped until the next ``src_tuser``.

``src_tready`` stays low from the beat that ends or cuts the frame until the frame's clear has finished.

Padding samples have depth 0xFFFF and are warped like source samples, so ``eviction_count`` and ``warp_cycles``
of such a frame include them. A frame with a framing error never sets ``cull_grid_valid``, and it has used
its pose, so with ``warp_enable`` set the next frame waits for a new commit.

Pose broadcast
~~~~~~~~~~~~~~

The core keeps one pending pose, with its enables and its ``cull_margin``. It is applied only in idle: the 16
coefficients go to all tiles on ``pose_*``, one per cycle in index order, and the pose's enables and margin become
the current ones in the same cycle. ``src_tready`` is low during
the 16 cycles. The pose stays pending until a frame has started with it, or, when its ``warp_enable`` is clear,
until its broadcast has ended. A pending pose is never overwritten: the core withholds the acknowledge of the
next transfer while a pose is pending, and ``pose_pending`` reads 1 meanwhile.

Cull port
~~~~~~~~~

Requests are accepted at full rate when ``cull_rsp_ready`` is held high. Responses come back in request order,
one per cycle, without a tag. With the response queue empty and ``cull_rsp_ready`` high, the response to a
request accepted at clock edge n is taken at edge n+3. It is never later than edge n+6 while ``cull_rsp_ready``
stays high. ``cull_req_ready`` is registered and derived from the free space of the response queue, so
``cull_rsp_ready`` never reaches it in the same cycle.

While ``cull_grid_valid`` is low, every request is answered "not occluded" without reading a bank, so the fill
and the cull port never share a bank's port.

Register ring
-------------

The ring node moves 32-bit flits with valid and ready on ``ring_clk``. A two-entry skid buffer at the input
and at the output keeps both readies registered. ``ring_in_ready`` is low from a ring reset's assertion
(within 4 cycles) until two cycles after the node leaves reset.

.. list-table:: Flit format
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:28
     - ``node``
     - target node of a write or read, responding node of a response
   * - 27:26
     - ``op``
     - 0 write, 1 read, 2 read response, 3 reserved
   * - 25:20
     - ``address``
     - register address
   * - 19:18
     - zero
     -
   * - 17:0
     - ``data``
     - write data, or read data in a response

A write or read whose ``node`` equals ``ring_in_node_id`` is executed. A write is consumed. A read is replaced,
in place, by a response with this node's id, the read's address and the register's value. Bits that the
register table does not list read as zero. Every other flit, responses and reserved flits included, is passed
on unchanged and in order.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00 to 0x0F
     - ``coef``
     - read, write
     - 0
     - shadow of M\ :sub:`ij` at address 4i + j, 18 bits
   * - 0x10
     - ``control``
     - read, write
     - 0
     - bit 0 ``warp_enable``, bit 1 ``cull_enable``, bits 17:2 ``cull_margin`` (shadows; reads return all 18
       bits). Release 1.1 has bits 1:0 only: it ignores bits 17:2 of a write and reads them as zero.
   * - 0x11
     - ``commit``
     - read, write
     - 0
     - write bit 0: commit; write bit 1: clear ``framing_error`` when the core takes this commit; write bit 2:
       clear ``commit_overrun``. When one write commits and clears, an ignored commit leaves ``commit_overrun``
       set. Read: bit 0 ``commit_allowed``, bit 1 ``transfer_open``, bit 2 ``holding_full``, bit 3
       ``commit_overrun``
   * - 0x12
     - ``status``
     - read
     - 0
     - bits 7:0 ``frame_count``, which wraps, 8 ``grid_valid``, 9 ``pose_pending``, 10 ``framing_error``, 11
       ``enables_wanted``, 12 ``warp_enable`` applied, 13 ``cull_enable`` applied
   * - 0x13
     - ``eviction_count``
     - read
     - 0
     - evictions of the last drained frame, all lanes, end marks excluded, 18 bits, saturating
   * - 0x14
     - ``warp_cycles``
     - read
     - 0
     - warp cycles of the last drained frame (see Frame sequence), 18 bits, saturating

Other addresses read as zero and ignore writes. ``status``, ``eviction_count`` and ``warp_cycles`` are copies of
the core's counters, refreshed continuously through the status transfer, so they may lag the core by up to 8
``ring_clk`` cycles, and read 0 after a ring reset until the first refresh. ``frame_count`` counts the frames
whose cull grid became valid.

Pose transfer
~~~~~~~~~~~~~

A commit copies the shadows, all 16 coefficients, both enables and ``cull_margin``, as one unit. Below, "the
enables" of a commit always means both enable bits together with its ``cull_margin``: they travel, are held and
are applied as one field. When no transfer is open, the
copy goes into the transfer register and a transfer opens. When a transfer is open, the copy goes into the
holding register, and the holding register opens the next transfer when the current one closes. Writes to the
shadows after a commit never change what that commit sends. A commit while the holding register is full is
ignored and sets ``commit_overrun``. ``commit_allowed`` is set while the holding register is empty.

The transfer is a four-phase request and acknowledge through two-flop synchronizers, with the data held stable
from the request until the acknowledge has fallen. The core acknowledges a pose at once when its pending pose is
empty, and otherwise only once a frame has used the pending pose. So software may commit one pose per frame ahead
of the depth stream, up to two poses in flight, and each frame is warped by its own pose.

After a core reset the core sets ``enables_wanted``. The ring node, seeing it through the status transfer, opens
a transfer of the enables of the last commit, marked as carrying no pose (the next open transfer, if one is
already open with a pose, serves the same purpose). The core applies such enables at once and leaves the pose
unchanged, and a pose transfer clears ``enables_wanted`` as well. After a ring reset the last commit's enables
are zero, its ``cull_margin`` included. The core's applied margin is reset to zero by a core reset, as its applied
enables are.

The status transfer returns, by the same scheme in the other direction, the words that ``status``,
``eviction_count`` and ``warp_cycles`` show.

Lane tile
---------

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the core reset already synchronized and pipelined by the top
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains
   * - ``lane_id[2:0]``
     - in
     - tied at the top, sets the strip x = 32 ``lane_id`` to 32 ``lane_id`` + 31
   * - ``pose_valid``, ``pose_index[3:0]``, ``pose_data[17:0]``
     - in
     - coefficient load, one per cycle, only between frames
   * - ``smp_valid``, ``smp_depth[15:0]``, ``smp_sof``
     - in
     - one sample per cycle. ``smp_sof`` marks sample 0 of a frame
   * - ``smp_credit``
     - out
     - one pulse for every sample that leaves the tile's 8-entry input FIFO
   * - ``evt_valid``, ``evt_cell[11:0]``, ``evt_depth[15:0]``, ``evt_last``
     - out
     - evictions and the end mark
   * - ``evt_credit``
     - in
     - one pulse for every entry freed in the top's 8-entry eviction FIFO of this lane

Every tile port is registered inside the tile, so no combinational path crosses its edge. The top starts each
frame's 8,192 samples with ``smp_sof`` and never sends more than the tile has credits for (8 after reset). The
tile never sends more evictions than it has credits for (8 after reset). The tile counts its samples and derives
x and y itself. A tile's samples and evictions keep their order.

Scan and test
-------------

``scan_en`` selects scan shift for every flop and opens every clock gate. The top has 20 chains:
``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` are lane k's, bits 16 to 18 are the top's ``clk`` chains and
bit 19 is the ``ring_clk`` chain. In the RTL the top's own scan outputs are tied low, and the chains are stitched
during implementation.
