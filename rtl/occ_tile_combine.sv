// Combining buffer

module occ_tile_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_keep,
  input  logic        sample_last,
  input  logic [11:0] sample_cell,
  input  logic [15:0] sample_depth,
  input  logic        credit_available,
  output logic        advance,
  output logic        evict_valid,
  output logic [11:0] evict_cell,
  output logic [15:0] evict_depth,
  output logic        evict_last
);

  // Set between 8 and 32 from the tile's synthesized size
  localparam int COMBINE_DEPTH = 12;

  logic [COMBINE_DEPTH-1:0] entry_valid_q;
  logic [COMBINE_DEPTH-1:0] oldest_q;
  logic [COMBINE_DEPTH-1:0] next_slot_q;
  logic                     flushing_q;
  logic [11:0]              entry_cell [COMBINE_DEPTH];
  logic [15:0]              entry_depth [COMBINE_DEPTH];
  logic [COMBINE_DEPTH-1:0] hit;
  logic [COMBINE_DEPTH-1:0] deeper;
  logic [COMBINE_DEPTH-1:0] entry_write;
  logic                     full;
  logic                     occupied;
  logic                     accept;
  logic                     merge;
  logic                     miss;
  logic                     replace;
  logic                     flush_evict;
  logic                     end_mark;
  logic [11:0]              oldest_cell;
  logic [15:0]              oldest_depth;

  assign full = &entry_valid_q;
  assign occupied = |entry_valid_q;

  // Hold the pipeline while flushing, or while full without an eviction credit
  assign accept = sample_valid && !flushing_q && (!full || credit_available);
  assign advance = !sample_valid || accept;

  // Look up the cell in every entry at once
  assign merge = accept && sample_keep;
  assign miss = merge && hit == '0;
  assign replace = miss && full;

  // Write a hit that is deeper, or the next entry in allocation order on a miss.
  // The next entry is the oldest when the buffer is full.
  for (genvar e = 0; e < COMBINE_DEPTH; e++) begin : entry
    logic        write_clk;
    logic [11:0] cell_q;
    logic [15:0] depth_q;

    assign hit[e] = entry_valid_q[e] && cell_q == sample_cell;
    assign deeper[e] = sample_depth > depth_q;
    assign entry_write[e] = (merge && hit[e] && deeper[e]) || (miss && next_slot_q[e]);

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      cell_q <= sample_cell;
      depth_q <= sample_depth;
    end

    assign entry_cell[e] = cell_q;
    assign entry_depth[e] = depth_q;
  end

  // Flush oldest first after the frame's last sample, then send the end mark
  assign flush_evict = flushing_q && credit_available && occupied;
  assign end_mark = flushing_q && credit_available && !occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      oldest_q <= COMBINE_DEPTH'(1);
      next_slot_q <= COMBINE_DEPTH'(1);
      flushing_q <= 1'b0;
    end else begin
      if (miss) begin
        entry_valid_q <= entry_valid_q | next_slot_q;
        next_slot_q <= {next_slot_q[COMBINE_DEPTH-2:0], next_slot_q[COMBINE_DEPTH-1]};
      end
      if (flush_evict) begin
        entry_valid_q <= entry_valid_q & ~oldest_q;
      end
      if (replace || flush_evict) begin
        oldest_q <= {oldest_q[COMBINE_DEPTH-2:0], oldest_q[COMBINE_DEPTH-1]};
      end
      if (accept && sample_last) begin
        flushing_q <= 1'b1;
      end
      if (end_mark) begin
        flushing_q <= 1'b0;
      end
    end
  end

  // Select the oldest entry
  always_comb begin
    oldest_cell = '0;
    oldest_depth = '0;
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      oldest_cell = oldest_cell | (entry_cell[e] & {12{oldest_q[e]}});
      oldest_depth = oldest_depth | (entry_depth[e] & {16{oldest_q[e]}});
    end
  end

  assign evict_valid = replace || flush_evict || end_mark;
  assign evict_cell = end_mark ? 12'd0 : oldest_cell;
  assign evict_depth = end_mark ? 16'd0 : oldest_depth;
  assign evict_last = end_mark;

endmodule
