// Eviction path and fill read checkers

// Lane credits, crossbar FIFOs and bank updates
// The checker is bound into the crossbar and reaches the tiles and the lane stages through the top, so it is
// active on the RTL only. Netlists have no crossbar module, and the bind then finds no target.
module occ_evict_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic [7:0]       tile_valid,
  input  logic [7:0]       tile_last,
  input  logic [7:0]       tile_reset_n,
  input  logic [7:0][3:0]  tile_credits,
  input  logic [7:0]       tile_credit_return,
  input  logic [7:0]       evt_valid,
  input  logic [7:0][11:0] evt_cell,
  input  logic [7:0][15:0] evt_depth,
  input  logic [7:0]       evt_last,
  input  logic [7:0]       arrive_valid,
  input  logic [7:0][6:0]  ring_occupied,
  input  logic [7:0][6:0]  ring_write_slot,
  input  logic [7:0][6:0]  ring_read_slot,
  input  logic [7:0]       ring_head_load,
  input  logic [7:0]       head_valid,
  input  logic [7:0]       pop,
  input  logic [7:0][7:0]  grant,
  input  logic [7:0]       evt_credit,
  input  logic [7:0]       upd_valid,
  input  logic [7:0][6:0]  upd_address,
  input  logic [7:0][1:0]  upd_field,
  input  logic [7:0][15:0] upd_depth,
  input  logic             end_marks_done,
  input  logic [17:0]      eviction_count
);

  localparam int CREDITS = 8;

  typedef struct packed {
    logic        last;
    logic [11:0] grid_cell;
    logic [15:0] depth;
  } eviction_t;

  eviction_t   lane_queue[8][$];
  eviction_t   arrived[8];
  logic [7:0]  expect_update;
  logic [7:0][6:0]  expect_address;
  logic [7:0][1:0]  expect_field;
  logic [7:0][15:0] expect_depth;
  logic [7:0]  marks_seen;
  longint      sent_count;
  longint      update_count;
  longint      cycle;
  bit          counting;
  bit          was_running;
  int          full_cycles;
  int          most_in_fifo;
  int          resets;
  int          resets_with_input;
  int          resets_with_fifo;

  function automatic int fifo_entries(int lane);
    return $countones(ring_occupied[lane]) + int'(head_valid[lane]);
  endfunction

  function automatic int lane_entries(int lane);
    return int'(tile_valid[lane]) + int'(evt_valid[lane]) + int'(arrive_valid[lane]) + fifo_entries(lane);
  endfunction

  initial begin
    expect_update = '0;
    marks_seen = '0;
    sent_count = 0;
    update_count = 0;
    cycle = 0;
    counting = 1'b0;
    was_running = 1'b0;
    full_cycles = 0;
    most_in_fifo = 0;
    resets = 0;
    resets_with_input = 0;
    resets_with_fifo = 0;
  end

  final
    $display("evict totals: %0d lane cycles at eight entries, at most %0d in a FIFO, %0d core resets, %0d with an input register and %0d with a FIFO holding entries",
             full_cycles, most_in_fifo, resets, resets_with_input, resets_with_fifo);

  always @(posedge clk) begin
    eviction_t   front;
    logic [7:0]  bank_claimed;
    logic [7:0]  next_expect;
    logic [2:0]  bank;
    int          lane_total;

    cycle++;
    next_expect = '0;
    bank_claimed = '0;

    if (!rst_n) begin

      // Note what the reset finds in the crossbar
      if (was_running) begin
        resets++;
        if (arrive_valid != 0)
          resets_with_input++;
        if (head_valid != 0)
          resets_with_fifo++;
      end
      was_running = 1'b0;
      for (int k = 0; k < 8; k++)
        lane_queue[k].delete();
      expect_update = '0;
      marks_seen = '0;
      sent_count = 0;
      update_count = 0;
      counting = 1'b0;
    end else begin
      was_running = 1'b1;

      // Hold each lane's entries to its eight credits
      for (int k = 0; k < 8; k++) begin
        lane_total = lane_entries(k);
        if (lane_total == CREDITS)
          full_cycles++;
        if (fifo_entries(k) > most_in_fifo)
          most_in_fifo = fifo_entries(k);
        if (lane_total > CREDITS)
          $error("evict check: lane %0d holds %0d entries in the tile register, stage, input register and FIFO",
                 k, lane_total);
        if (tile_reset_n[k] && int'(tile_credits[k]) + int'(tile_credit_return[k]) + int'(evt_credit[k])
                               + lane_total != CREDITS)
          $error("evict check: lane %0d credits %0d + returning %0d + %0d + entries %0d is not %0d", k,
                 tile_credits[k], tile_credit_return[k], evt_credit[k], lane_total, CREDITS);
        if (lane_queue[k].size() != fifo_entries(k))
          $error("evict check: lane %0d FIFO holds %0d entries, %0d pushed and not popped", k, fifo_entries(k),
                 lane_queue[k].size());
      end

      // Keep the FIFOs in range
      for (int k = 0; k < 8; k++) begin
        if (pop[k] && !head_valid[k])
          $error("evict check: lane %0d FIFO popped while empty", k);
        if (arrive_valid[k] && |(ring_write_slot[k] & ring_occupied[k]
                                 & ~({7{ring_head_load[k]}} & ring_read_slot[k])))
          $error("evict check: lane %0d FIFO written over an occupied slot", k);
        if (arrive_valid[k] && fifo_entries(k) - int'(pop[k]) >= CREDITS)
          $error("evict check: lane %0d FIFO pushed while holding %0d entries", k, fifo_entries(k));
      end

      // Match every bank update with the pop one cycle before
      for (int b = 0; b < 8; b++) begin
        if (upd_valid[b] != expect_update[b])
          $error("evict check: bank %0d update valid %0b, expected %0b", b, upd_valid[b], expect_update[b]);
        else if (upd_valid[b] && {upd_address[b], upd_field[b], upd_depth[b]}
                                 != {expect_address[b], expect_field[b], expect_depth[b]})
          $error("evict check: bank %0d updated address %0d field %0d depth %04x, expected %0d %0d %04x", b,
                 upd_address[b], upd_field[b], upd_depth[b], expect_address[b], expect_field[b], expect_depth[b]);
      end
      update_count += $countones(upd_valid);

      // Hold the drain and the count to what the tiles sent
      if (end_marks_done) begin
        if (marks_seen != 8'hFF)
          $error("evict check: end_marks_done with end marks of lanes %08b only", marks_seen);
        for (int k = 0; k < 8; k++) begin
          if (lane_entries(k) != 0)
            $error("evict check: end_marks_done while lane %0d holds %0d entries", k, lane_entries(k));
        end
        if (counting && sent_count != update_count)
          $error("evict check: the tiles sent %0d evictions and the banks took %0d", sent_count, update_count);
      end
      if (marks_seen == 8'hFF && !end_marks_done && counting)
        $error("evict check: every end mark popped and end_marks_done low");
      if (counting && eviction_count != 18'((update_count - $countones(upd_valid) > 18'h3FFFF) ? 18'h3FFFF
                                                : update_count - $countones(upd_valid)))
        $error("evict check: eviction_count %0d, the banks took %0d before this cycle", eviction_count,
               update_count - $countones(upd_valid));

      // Pop in lane order, one eviction per bank and cycle
      for (int k = 0; k < 8; k++) begin
        if (pop[k] && head_valid[k]) begin
          if (lane_queue[k].size() == 0 || fifo_entries(k) == 0) begin
            $error("evict check: lane %0d popped an eviction that never arrived", k);
          end else begin
            front = lane_queue[k].pop_front();
            bank = front.grid_cell[5:3];
            if (front.last) begin
              marks_seen[k] = 1'b1;
              for (int b = 0; b < 8; b++) begin
                if (grant[b][k])
                  $error("evict check: lane %0d end mark granted to bank %0d", k, b);
              end
            end else begin
              if (!grant[bank][k])
                $error("evict check: lane %0d popped an eviction for bank %0d without its grant", k, bank);
              if (bank_claimed[bank])
                $error("evict check: bank %0d takes two evictions in one cycle", bank);
              bank_claimed[bank] = 1'b1;
              next_expect[bank] = 1'b1;
              expect_address[bank] <= {front.grid_cell[11:6], front.grid_cell[2]};
              expect_field[bank] <= front.grid_cell[1:0];
              expect_depth[bank] <= front.depth;
            end
          end
        end
      end

      // Queue the input register's pushes behind the FIFO
      for (int k = 0; k < 8; k++) begin
        if (arrive_valid[k])
          lane_queue[k].push_back(arrived[k]);
      end
      for (int k = 0; k < 8; k++) begin
        if (evt_valid[k])
          arrived[k] <= '{last: evt_last[k], grid_cell: evt_cell[k], depth: evt_depth[k]};
      end
      expect_update = next_expect;

      // Count the frame's evictions where the tiles send them
      for (int k = 0; k < 8; k++) begin
        if (tile_valid[k] && !tile_last[k])
          sent_count++;
      end

      // Start the frame's counts
      if (frame_start) begin
        marks_seen = '0;
        sent_count = 0;
        update_count = 0;
        counting = 1'b1;
      end
    end
  end

endmodule

// Fill read register of one build bank
module occ_fill_read_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_read_valid,
  input  logic        upd_valid,
  input  logic [6:0]  fill_read_address,
  input  logic [63:0] fill_read_data,
  input  logic [63:0] word
);

  logic [1:0]  pending;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [6:0]  first_address;
  logic [6:0]  second_address;

  initial
    pending = '0;

  // Compare the register with the word that the macro held at the read edge, two cycles later
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (pending[1] && fill_read_data !== second_word)
        $error("fill read check: %m shows %016x, the word read at address %0d two cycles earlier was %016x",
               fill_read_data, second_address, second_word);
      pending <= {pending[0], fill_read_valid & ~upd_valid};
      second_word <= first_word;
      second_address <= first_address;
      first_word <= word;
      first_address <= fill_read_address;
    end
  end

endmodule

// Core resets that cut a hole fill sweep
module occ_fill_reset_note (
  input  logic clk,
  input  logic rst_n,
  input  logic running
);

  int  fills;
  int  cut_fills;
  bit  was_running;
  bit  was_reset;

  initial begin
    fills = 0;
    cut_fills = 0;
    was_running = 1'b0;
    was_reset = 1'b1;
  end

  final
    $display("fill totals: %0d sweeps started, %0d cut by a core reset", fills, cut_fills);

  // Count sweeps as they start, and those that a reset finds running
  always @(posedge clk) begin
    if (!rst_n && !was_reset && was_running)
      cut_fills++;
    if (rst_n && running && !was_running)
      fills++;
    was_running = rst_n && running;
    was_reset = !rst_n;
  end

endmodule

bind occ_evict_xbar occ_evict_check u_evict_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .frame_start        (frame_start),
  .tile_valid         (nara_occ.tile_evt_valid),
  .tile_last          (nara_occ.tile_evt_last),
  .tile_reset_n       ({nara_occ.u_lane7.reset_n_q, nara_occ.u_lane6.reset_n_q, nara_occ.u_lane5.reset_n_q,
                        nara_occ.u_lane4.reset_n_q, nara_occ.u_lane3.reset_n_q, nara_occ.u_lane2.reset_n_q,
                        nara_occ.u_lane1.reset_n_q, nara_occ.u_lane0.reset_n_q}),
  .tile_credits       ({nara_occ.u_lane7.u_evict.credits_q, nara_occ.u_lane6.u_evict.credits_q,
                        nara_occ.u_lane5.u_evict.credits_q, nara_occ.u_lane4.u_evict.credits_q,
                        nara_occ.u_lane3.u_evict.credits_q, nara_occ.u_lane2.u_evict.credits_q,
                        nara_occ.u_lane1.u_evict.credits_q, nara_occ.u_lane0.u_evict.credits_q}),
  .tile_credit_return ({nara_occ.u_lane7.u_evict.credit_return_q, nara_occ.u_lane6.u_evict.credit_return_q,
                        nara_occ.u_lane5.u_evict.credit_return_q, nara_occ.u_lane4.u_evict.credit_return_q,
                        nara_occ.u_lane3.u_evict.credit_return_q, nara_occ.u_lane2.u_evict.credit_return_q,
                        nara_occ.u_lane1.u_evict.credit_return_q, nara_occ.u_lane0.u_evict.credit_return_q}),
  .evt_valid          (evt_valid),
  .evt_cell           (evt_cell),
  .evt_depth          (evt_depth),
  .evt_last           (evt_last),
  .arrive_valid       (arrive_valid),
  .ring_occupied      ({g_lane[7].u_fifo.occupied, g_lane[6].u_fifo.occupied, g_lane[5].u_fifo.occupied,
                        g_lane[4].u_fifo.occupied, g_lane[3].u_fifo.occupied, g_lane[2].u_fifo.occupied,
                        g_lane[1].u_fifo.occupied, g_lane[0].u_fifo.occupied}),
  .ring_write_slot    ({g_lane[7].u_fifo.write_slot, g_lane[6].u_fifo.write_slot, g_lane[5].u_fifo.write_slot,
                        g_lane[4].u_fifo.write_slot, g_lane[3].u_fifo.write_slot, g_lane[2].u_fifo.write_slot,
                        g_lane[1].u_fifo.write_slot, g_lane[0].u_fifo.write_slot}),
  .ring_read_slot     ({g_lane[7].u_fifo.read_slot, g_lane[6].u_fifo.read_slot, g_lane[5].u_fifo.read_slot,
                        g_lane[4].u_fifo.read_slot, g_lane[3].u_fifo.read_slot, g_lane[2].u_fifo.read_slot,
                        g_lane[1].u_fifo.read_slot, g_lane[0].u_fifo.read_slot}),
  .ring_head_load     ({g_lane[7].u_fifo.head_load, g_lane[6].u_fifo.head_load, g_lane[5].u_fifo.head_load,
                        g_lane[4].u_fifo.head_load, g_lane[3].u_fifo.head_load, g_lane[2].u_fifo.head_load,
                        g_lane[1].u_fifo.head_load, g_lane[0].u_fifo.head_load}),
  .head_valid         (head_valid),
  .pop                (pop),
  .grant              (grant),
  .evt_credit         (evt_credit),
  .upd_valid          (upd_valid),
  .upd_address        (upd_address),
  .upd_field          (upd_field),
  .upd_depth          (upd_depth),
  .end_marks_done     (end_marks_done),
  .eviction_count     (eviction_count)
);

bind occ_build_bank occ_fill_read_check u_fill_read_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .fill_read_valid   (fill_read_valid),
  .upd_valid         (upd_valid),
  .fill_read_address (fill_read_address),
  .fill_read_data    (fill_read_data),
  .word              (u_ram.u_macro.mem[fill_read_address])
);

bind occ_hole_fill occ_fill_reset_note u_fill_reset_note (
  .clk     (clk),
  .rst_n   (rst_n),
  .running (running)
);
