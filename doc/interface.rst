Nara-OCC interface
==================

This is what you see at the ports of ``nara_occ`` and through its registers. The arithmetic, the frame sequence
and the register map are in the Nara-OCC specification. This document gives the ports, their timing and reset
values, and the outcome wherever two requests meet on one address or resource.

Ports
-----

Every output is driven from a flop. Budgets are the part of the cycle that lies outside the macro, counted from
the mean clock arrival at the macro's registers.

.. list-table:: Core clock domain (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Value in reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 943 ps, south-west corner
   * - ``rst_n``
     - in
     - 1
     -
     -
     - core reset, active low, at least 32 cycles
   * - ``src_tvalid``, ``src_tdata``, ``src_tuser``, ``src_tlast``
     - in
     - 1, 128, 1, 1
     - 470 ps
     -
     - source stream, eight 16-bit samples a beat
   * - ``src_tready``
     - out
     - 1
     - 470 ps
     - 0
     - registered
   * - ``cull_req_valid``, ``cull_req_x``, ``cull_req_y``, ``cull_req_wide``, ``cull_req_tall``,
       ``cull_req_depth``
     - in
     - 1, 6, 6, 1, 1, 16
     - 330 ps
     -
     - cull request
   * - ``cull_req_ready``
     - out
     - 1
     - 330 ps
     - 0
     - registered, from the response queue's free space
   * - ``cull_rsp_valid``, ``cull_rsp_occluded``
     - out
     - 1, 1
     - 330 ps
     - 0, 0
     - cull response
   * - ``cull_rsp_ready``
     - in
     - 1
     - 330 ps
     -
     - binner takes the response
   * - ``cull_grid_valid``
     - out
     - 1
     - 330 ps
     - 0
     - the cull grid holds a finished frame

.. list-table:: Ring clock domain (``ring_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Value in reset
     - Function
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     -
     - ring reset, active low, at least 8 cycles
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - 2.0 ns
     -
     - flit from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - 2.0 ns
     - 0
     - registered
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - 2.0 ns
     - 0, unchanged
     - flit to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - 2.0 ns
     -
     - next node takes the flit
   * - ``ring_in_node_id``
     - in
     - 4
     - static
     -
     - strap, this node's id

.. list-table:: Test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - scan shift, opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - chains: bits 2k and 2k+1 for lane k, 16 to 18 the top's ``clk`` chains, 19 the ``ring_clk`` chain

Handshakes
----------

A transfer takes place at a rising edge of the port's clock at which valid and ready are both high. Valid, once
raised, must stay high with its data unchanged until the transfer. The macro keeps that rule on its own outputs
(``cull_rsp_valid``, ``ring_out_valid``). Ready may rise and fall at any edge, and the macro's readies never
depend on its inputs in the same cycle.

``src_tready`` rises at the earliest 128 cycles after the core leaves reset, once the build grid is clear and the
enables of the last commit have arrived from the ring. It then follows the rules of the specification's section
Source stream.

``cull_req_ready`` rises two cycles after the core leaves reset. With ``cull_rsp_ready`` held high it stays high,
and a request is answered at the third edge after the one that accepted it.

``ring_in_ready`` rises two cycles after the ring node leaves reset. It can still fall at the first edge at which
``ring_out_ready`` is high after being low, and never falls after that while ``ring_out_ready`` stays high.

Reset
-----

Both resets are synchronized on their own clocks, so each clock must run while its reset is asserted. A ready
falls at most four edges after its reset is asserted, always at an edge of its own clock, and the logic behind the
port is reset one or more edges later. A transfer that took place before ready fell belongs to the logic that
was reset and is lost with it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes evict to one build bank in one cycle.
     - The bank's round-robin arbiter grants one head, the other waits in its FIFO. The grid value is the same in
       any order, because it is the maximum.
   * - Consecutive evictions update one build word or one cell.
     - The later update sees the earlier one through the forwarding register. The result is the maximum of both.
   * - A sample to the same cell as the previous sample in the combining buffer.
     - Merged by the bypass as if the two were far apart.
   * - A ring write to a coefficient while a transfer is open.
     - The write changes the shadow only. The open transfer, and a commit waiting in the holding register, keep
       the values they copied.
   * - A commit while a transfer is open.
     - The shadows are copied into the holding register, which opens the next transfer when the current one
       closes. ``commit_allowed`` reads 0 until it has.
   * - A commit while the holding register is full.
     - Ignored, and ``commit_overrun`` is set.
   * - A pose arrives while the core's pending pose is unused.
     - The core withholds the acknowledge, so the transfer stays open until a frame has used the pending pose.
   * - A frame's first beat is offered before its pose has been committed.
     - ``src_tready`` stays low until the pose has arrived and has been broadcast to the tiles.
   * - Cull requests while ``cull_grid_valid`` is low.
     - Accepted at full rate and answered "not occluded" without a bank read.
   * - A cull request in the cycles around the acceptance of a frame's first beat.
     - ``cull_grid_valid`` falls at the edge after the one that accepts beat 0. A request accepted before that
       is answered from the previous grid, which stays intact until the new frame's fill.
   * - A cull request in the cycle after ``cull_grid_valid`` rises.
     - Reads the new grid, whose last write landed before the rise.
   * - A cull request in the cycle in which a broadcast applies new enables and a new ``cull_margin``
       (release 1.2).
     - Tested with the new ``cull_enable`` and the new margin. A request accepted one cycle earlier keeps the old
       ones for its whole test, although it is still in the pipeline when they change.
   * - A ring write to ``control`` while a transfer is open (release 1.2).
     - As for a coefficient: ``cull_margin`` travels with the enables of the commit that copied it, never with a
       later write.
   * - A read response flit and a local read meet at the output.
     - Flits leave in the order in which they arrived. A read is answered in place of its own flit.
   * - A core reset during a pose transfer.
     - The transfer either completes after the reset into the new pending pose, or was taken before the reset
       and is lost with the core's state. The core never applies a torn pose.
   * - A ring reset during a pose transfer.
     - The transfer register keeps its data until the core's acknowledge has fallen, so the core either takes
       the whole pose or none of it.
