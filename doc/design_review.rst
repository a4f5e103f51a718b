Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second
reading of the plan followed. Each finding below is a failing case that was worked through the plan by hand. The
plan and the specification were changed as the fix column says, and the last column names the bench run
(``+test=NAME`` of ``nara_occ_tb``) or the implementation run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An inclusive range check (0 to 64 c3) lets a pose shifted one cell east give source column 252 a quotient
       of 64, which wraps to 0 in 6 bits, so visible primitives at the west edge are culled.
     - function
     - Half-open range 0 <= c < 64 c3.
     - ``framing`` (shift_east, every cell), ``reset_sweep`` (shift_south, every cell)
   * - DR-2
     - Dropping samples with c2 > c3 removes sky samples that a small yaw puts just past far, and the fill then
       gives those cells an object's depth.
     - function
     - c2 >= c3 and c2 < 0 give 0xFFFF. Only c3 <= 0 and off-grid samples are dropped.
     - ``ring_reset`` (sky_yaw, every far cell)
   * - DR-3
     - Sample bases stepped by the row coefficient without returning to the row start make row r begin at
       x = 31r.
     - function
     - Row bases, with the sample bases reloaded from them at each row.
     - ``pose_wait`` (identity, against block maxima computed in the bench)
   * - DR-4
     - Depth taken as signed reads every depth at or above 0x8000 as negative.
     - function
     - Depth zero-extended to 17 bits, 17 x 18 signed products.
     - ``pose_wait`` (far_depths), ``workload``
   * - DR-5
     - A frame starts while its pose is still on the ring and is warped by the previous pose.
     - function
     - With ``warp_enable`` set, beat 0 waits for a pose committed since the previous frame.
     - ``pose_wait``
   * - DR-6
     - After a core reset in mid-frame the source resumes mid-frame and every later frame is offset.
     - function
     - ``src_tuser`` starts a frame. After a reset or a framing error beats are dropped until the next
       ``src_tuser``, and an errored frame is padded and never marked valid.
     - ``framing`` (core reset in mid-frame, mid-frame ``src_tuser``, early and missing ``src_tlast``)
   * - DR-7
     - A ring node in reset takes and drops flits, and the access in the first ring cycle after reset is lost.
     - function
     - Ring ready with two-entry skid buffers. Ready is low from reset until two cycles after release.
     - ``ring_reset``
   * - DR-8
     - Shadows held during a long transfer lose or tear later ring writes.
     - function
     - A commit copies the shadows into the transfer register, or into the holding register while a transfer
       is open.
     - ``ahead``, ``reset_sweep``
   * - DR-9
     - Twelve SRAMs in one band draw about 5 W/mm2, and the band's static drop exceeds the top's share.
     - IR target
     - Bumps at a 40 um pitch as the analysis' sources, an M5 to M7 mesh over each SRAM, solid M8 over the band
       and 3.2 um M9 straps, 0.4% in the tile and 2.6% in the top.
     - IR drop of the routed top, not run yet
   * - DR-10
     - The cull cycle after the bank read held selection, a two-level maximum and a compare, about 1,068 ps.
     - timing
     - Compare the request depth with each cell in parallel and AND the results.
     - ``workload`` (latency of every response), placed timing of the top (r02)
   * - DR-11
     - Five divide stages cannot give 17 quotient bits at SS.
     - timing and area
     - About eight stages at two bits a stage.
     - placed timing of the tile (r02)
   * - DR-12
     - A warp goal of 8,400 cycles and 4 eviction credits against a 7-cycle loop slow the drain.
     - throughput
     - 8-entry eviction FIFOs, goal at most 8,300 cycles.
     - ``workload`` (``FIGURE warp_cycles``)
   * - DR-13
     - A ready flop that clears only at the next edge lets a transfer complete after reset assertion.
     - function
     - Superseded by R2-4. Ready falls synchronously first, and the logic behind the port is reset only after
       that, so no transfer is taken by logic in reset.
     - ``pose_wait``, ``ring_reset``, ``reset_sweep`` (ready low within 4 edges)
   * - DR-14
     - A lane's 16 consecutive samples were said to fall in one cell. They walk four cells, and a cell's samples
       arrive in four runs 32 beats apart, so fewer than 9 entries quadruple the evictions under a pan.
     - throughput and power
     - Buffer depth chosen with this in mind, eviction count reported.
     - ``workload`` (``FIGURE evictions``)
   * - R2-1
     - A sky sample warped to a finite depth hides an object that was beyond the far plane in the previous frame.
     - function
     - A source depth of 0xFFFF always projects to 0xFFFF.
     - ``ring_reset`` (sky_yaw), model self-checks
   * - R2-2
     - A pose committed early overwrites the single pending pose, and every later frame uses its successor's
       pose.
     - function
     - The core withholds the acknowledge while its pending pose is unused, and ``commit_allowed`` tells
       software when another commit fits.
     - ``ahead`` (frame_a, frame_b, frame_c)
   * - R2-3
     - A commit during an open transfer starts the next transfer from live shadows, which may hold a half-written
       pose.
     - function
     - A commit during an open transfer copies the shadows into a holding register.
     - ``ahead``
   * - R2-4
     - A ready output ANDed with the asynchronous reset changes at any time and can upset the neighbour's flops.
     - function
     - Reset assertion is synchronized. Ready falls at a clock edge, and the logic is reset afterwards.
     - ``reset_sweep``, ``ring_reset``, ``check-xprop``
   * - R2-5
     - A lane with no evictions has no defined end mark, and the frame waits for ever.
     - function
     - The end mark is a separate eviction, always sent after the flush.
     - ``ring_reset`` (recentre)
   * - R2-6
     - After a core reset alone the enables are lost, so the next frame is both held and discarded.
     - function
     - The ring node resends the last commit's enables without a pose, and the source waits for them.
     - ``pose_wait``

Changes after run r06d
----------------------

The crossbar input registers, the FIFO head registers with their unregistered grant, and the build banks' fill
read register (plan, section RTL freeze) were reviewed the same way after they were written. No fault was
found. The cases below were worked through the RTL and then run on the bench, and every run passes.

Two checkers are bound into the RTL for these runs. ``occ_evict_check`` sits in the crossbar and holds, for every
lane and cycle, the entries in the tile's eviction register, the lane's eviction stage, the input register and
the FIFO to at most 8. With the tile's own credit count and the credits on their way back, they must add up to
exactly 8. It also checks that no FIFO is written over an occupied slot or popped while empty, that every pop
is the oldest entry pushed into that lane, that every bank update is the eviction popped for that bank one cycle
earlier, and that ``end_marks_done`` and ``eviction_count`` agree with the evictions that the tiles sent.
``occ_fill_read_check`` sits in each build bank and compares the fill read data with the word that the macro
held at the read edge two cycles earlier. ``occ_fill_reset_note`` sits in the hole fill and only counts. Netlists
have none of these modules, so the binds find no target there and the checkers run on the RTL only. At the end
of each run they print their totals (lane cycles at 8 entries,
the fullest FIFO, core resets that found entries in the input registers or FIFOs, and fill sweeps cut by a core
reset), so you can see that a run reached the case it aims at.

The sign-off bench must not reach inside the design, and its design check fails on these binds, so the bench as
configured in ``designs/nara_occ.json`` does not compile ``tb/occ_evict_check.sv``. The checks that one module
can state from its own signals are therefore also written as assertions in the RTL (section Crossbar and fill
assertions), and these run in every bench run, in CI and at sign-off. The checkers passed on every run when they
were added, and each was seen failing on a broken copy (table below). With the assertions in place, the bench
compiled with ``tb/occ_evict_check.sv`` added passes all nine runs again. Lanes are at 8 entries for 17,621,
18,070 and 50,933 lane cycles in ``steered``, ``steered_ahead`` and ``evict_reset``, so the limits are reached.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - Id
     - Case tried
     - Severity
     - Result
     - Covered by
   * - R3-1
     - Every lane steers to one bank in half of the rows, so the FIFOs fill and the tiles run out of credits.
       The extra input register must not let a ninth entry reach a FIFO.
     - none found
     - The FIFOs reach 8 entries and never more, and the credit sum stays at 8.
     - ``steered``, ``steered_ahead``
   * - R3-2
     - A core reset while evictions sit in the input registers and the FIFOs, under back-pressure and at 3, 11
       and 22 cycles after beat 8,191, leaves credits or entries behind for the next frame.
     - none found
     - Six of the seven resets found entries in the input registers, and six found entries in the FIFOs.
       Credits are whole after each reset, and the next frame's grid and ``eviction_count`` match the model.
     - ``evict_reset``
   * - R3-3
     - The next frame's first beat waits at the port while the previous frame still has entries in the new
       stage, so that ``end_marks_done`` or ``eviction_count`` mixes the two frames.
     - none found
     - The port opens only after the clear. Each frame's count matches the model.
     - ``steered_ahead``, ``ahead``, ``framing``
   * - R3-4
     - The hole fill, one cycle longer, reads a word before its register has loaded, or a core reset in the
       fill leaves the fill pipeline running into the next frame.
     - none found
     - Fill data always equal the word read two cycles earlier. The grid after a reset in the fill matches
       the model.
     - every run, ``evict_reset`` (reset 400 cycles after beat 8,191, in the sweep)

Each check of both checkers was seen to fail once on a deliberately broken copy of the RTL, built outside the
repository:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run
     - Checks that failed
   * - tile credits set to 9
     - ``steered``
     - credit sum, at most 8 entries per lane, FIFO written over an occupied slot, FIFO pushed while full
   * - request without ``head_valid``
     - ``workload``
     - FIFO popped while empty, update without a pop
   * - bank 7 update valid stuck low
     - ``workload``
     - update missing after a pop, evictions sent against updates taken
   * - bank 0 update valid held high
     - ``workload``
     - update without a pop
   * - ``eviction_count`` adds bank 0's update twice
     - ``workload``
     - ``eviction_count``
   * - end marks not cleared at ``frame_start``
     - ``steered``
     - ``end_marks_done`` before the end marks of the frame
   * - fill read register loaded in the read cycle
     - ``workload``
     - fill read data against the word read two cycles earlier

Crossbar and fill assertions
----------------------------

The checks that one module can state from its own signals are written as assertions in the RTL. The crossbar
also reads the slot occupancy of its own FIFOs. Verilator checks the assertions in every bench run, so they run
in CI and at sign-off. Synthesis reads the RTL with ``--ignore-assertions`` and then runs ``chformal -remove``,
and ``make occ_tile-synth nara_occ-synth`` writes byte-identical netlists at both levels with and without them.
Icarus, in ``make check-xprop``, cannot parse the concurrent assertions and skips them
(``-gsupported-assertions``).

The credits of a lane are split between two levels. The tile's own part is its credit count, the credit on its
way in and the eviction in its output register. The crossbar's part is the input register, the FIFO and the
credit register. Each part is held to 8, and the crossbar's part may change only by one arrival in and one
returned credit out per cycle. The exact sum of 8 over both parts and the lane's eviction stage needs the tile's
credit register, which is inside the hardened tile, so it stays in ``occ_evict_check``. So do the checks that
compare entries across modules:

- every pop is the oldest entry pushed into that lane,
- every bank update is the eviction popped for that bank one cycle earlier,
- the evictions that the tiles sent match those that the banks took, and ``eviction_count`` matches both,
- the fill read data match the word in the macro's array at the read edge (``occ_fill_read_check``).

Each assertion was seen to fail on a broken copy of the RTL, built outside the repository with
``verilator --binary --timing``. All nine runs of the bench were repeated on each copy with
``+verilator+error+limit+1000000``, so that every assertion that fired was listed, not only the first.

.. list-table::
   :header-rows: 1
   :widths: 16 32 28 24

   * - Module
     - Assertion
     - Broken copy
     - Runs in which it fired
   * - ``occ_tile_evict``
     - eviction sent without a credit
     - ``credit_available`` tied high
     - every run except ``reset_sweep``
   * - ``occ_tile_evict``
     - credits, the returning credit and the output register hold more than 8
     - credit count reset to 9
     - every run
   * - ``occ_evict_xbar``
     - lane holds more than 8 entries and returning credits
     - tile credits set to 9
     - ``steered``, ``steered_ahead``, ``evict_reset``
   * - ``occ_evict_xbar``
     - lane entries and returning credits do not follow its arrivals and returns
     - credit returned for granted pops only, not for end marks
     - every run
   * - ``occ_evict_fifo``
     - written over an occupied slot
     - tile credits set to 9
     - ``steered``, ``steered_ahead``, ``evict_reset``
   * - ``occ_evict_fifo``
     - pushed while holding 8 entries
     - tile credits set to 9
     - ``steered``, ``steered_ahead``, ``evict_reset``
   * - ``occ_evict_fifo``
     - popped while empty
     - end marks popped without ``head_valid``
     - every run except ``workload`` and ``reset_sweep``
   * - ``occ_evict_fifo``
     - entry count does not follow push and pop
     - a push lost when the head register loads in the same cycle
     - every run
   * - ``occ_evict_xbar``
     - bank takes evictions of two lanes in one cycle
     - arbiter grants every request
     - every run except ``pose_wait`` and ``reset_sweep``
   * - ``occ_evict_xbar``
     - bank grants a lane that does not request it
     - arbiter mask taken without the requests
     - every run
   * - ``occ_evict_xbar``
     - lane popped without a head or without a grant
     - every head popped
     - every run except ``reset_sweep``
   * - ``occ_evict_xbar``
     - lane end mark granted to a bank
     - end marks request the bank of their cell field
     - every run
   * - ``occ_evict_xbar``
     - lane holds an eviction after its end mark
     - end marks not cleared at ``frame_start``
     - ``ahead``, ``framing``, ``pose_wait``, ``ring_reset``, ``steered``, ``steered_ahead``
   * - ``occ_evict_xbar``
     - ``end_marks_done`` while lanes still hold evictions
     - ``end_marks_done`` from the end mark of any lane
     - every run except ``reset_sweep``
   * - ``occ_build_bank``
     - fill read meets an update
     - hole fill reads while it is not running
     - every run
   * - ``occ_build_bank``
     - fill read data differ from the macro's word of the cycle after the read
     - fill read register loaded in the read cycle
     - every run
   * - ``occ_hole_fill``
     - word taken into the window without its read two cycles earlier
     - neighbour words read in the second cycle of each row
     - every run

Three of these copies pass the bench's own checks and every other assertion: credits returned for granted pops
only, ``end_marks_done`` from any lane, and the hole fill reading while it is not running. Without the
assertions the sign-off bench would not have caught them. With the assertions in place, ``signoff run
signoff/nara_occ.toml --only lock,design,bench,coverage,mutants`` passes (lines 99.2%, branches 98.5%, no
surviving mutant), and so does the same run of ``signoff/occ_tile.toml`` (100% and 100%, no surviving mutant).

Release 1.2: cull margin
------------------------

The change's plan (plan, section Release 1.2 engineering change, and the specification's sections Cull test and
Pose transfer) was read before the RTL was written by one reader who had the requirements, the plan and release
1.1's specification. Three faults were shown and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The subtract read the applied margin in the cycle after the accept. A request accepted in the last
       broadcast cycle (depth 0x3200, G 0x3000, margin changing from 0x0400 to 0) took the old ``cull_enable``
       but the new margin, and read occluded where the rule gives not occluded.
     - function
     - The request register takes its own copy of the margin at the accept edge, and the subtract reads that
       copy.
     - ``margin`` (a probe in every cycle around each of nine margin steps, the answer must change exactly at
       the apply cycle, one step is this case)
   * - E-2
     - A new flop on a gate's tap net, or a clock net routed again with more load, moves every register below
       it. If that tap also feeds the crossbar's lane 4 FIFO (the latest register), 5.3 ps at SS fails skew
       through both levels.
     - timing
     - New flops on existing leaf nets beside them, at most half a leaf's own load, only the clock nets that
       gain a pin routed again, every other clock net held.
     - clock tree check through both levels and the clock range check on the change's placed database and on
       its final database (``make signoff``, run record of release 1.2)
   * - E-3
     - The signed-off database is filled, so with every start cell locked no site is free, and removing fillers
       counts each as a removed start cell in the frozen placement check.
     - flow
     - The change starts from the released routed database before fill, and the finishing step runs again.
     - frozen check of the change's sign-off run (``signoff/nara_occ_eco.toml``, start
       ``build/nara_occ/5_2_eco.odb``)

Once the RTL patch existed, a second reader who had only the requirements, the specification, the plan and the
patch wrote a bench of their own from the specification and tried to break the change on the whole top, through
its ports. The bench checks every response against the rule with the margin and enables that the reader's own
queue of commits expects, at the cycle where the core applies the enables. Three seeds of about 155,000 requests
each (770 requests at depth G + margin + 1, 739 at G + margin, 1,451 with G + margin above 0xFFFF, 144 within
two edges after an apply) and the cases below found no fault. Three broken copies of the patched RTL (borrow
ignored, ``last_margin`` kept by a ring reset, margin applied one cycle after ``cull_enable``) each failed that
bench, with 1,569, 4,057 and 12 errors.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Result
   * - Reads of ``control`` after reset, after writes of 0x3FFFF, 0x00004, 0x20002, 0x3FFFC and 0x00001, and
       after a ring reset
     - all 18 bits read back as written, 0 after a ring reset
   * - Margin changes without a frame (1, 0x8000, 0xFFFF, 0x7FFF, 0x100, 2, 0xFFFE, 0) with a request every cycle
     - correct at the apply edge and the edge after
   * - ``cull_enable`` and margin changing together, four times
     - no request with G < depth <= G + margin occluded
   * - Six commits back to back, the holding register full, an overrun, ``control`` rewritten afterwards
     - applied in order with their own margins, the overrun commit never applied
   * - Core reset alone, ring reset alone, both together, one inside the other, a ring reset 0 to 54 cycles
       after a core reset ends
     - the enables-only transfer brings either the last commit's enables and margin or zeros, never a mix
   * - Core reset with a pose pending and a transfer open, ring reset with a transfer open
     - the open transfer's margin arrives with its pose, or the transfer is lost whole

The margin that the enables-only transfer brings after a core reset is seen at no port: a core reset leaves the
cull grid invalid until a frame has been warped, and that frame's pose brings its own margin. Neither the
project's bench nor the reader's bench can check it at the ports, and a mutant in that path would survive. The
reader's bench read it inside the design.

The project's bench patch adds three runs (``margin``, ``margin_transfer`` and ``workload`` at margin 0x200)
and expects 18 bits from ``control`` in ``ring_reset``. On release 1.1's RTL these four runs fail and the other
eight pass. On the patched copy all twelve pass, and ``signoff run signoff/nara_occ_eco.toml --only
lock,design,bench,coverage,mutants`` gives lines 99.2% and branches 98.5% with no surviving mutant.

.. list-table:: Workload at two margins, patched copy
   :header-rows: 1

   * - Margin
     - ``warp_cycles``
     - Occluded responses in the sweep
   * - 0
     - 8,231
     - 2,460 of 2,460
   * - 0x200
     - 8,231
     - 1,802 of 2,460 (73.3%)
