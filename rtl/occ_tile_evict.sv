// Eviction register and credits

module occ_tile_evict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evict_valid,
  input  logic [11:0] evict_cell,
  input  logic [15:0] evict_depth,
  input  logic        evict_last,
  output logic        credit_available,
  output logic        evt_valid,
  output logic [11:0] evt_cell,
  output logic [15:0] evt_depth,
  output logic        evt_last,
  input  logic        evt_credit
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic        credit_return_q;
  logic [3:0]  credits_q;
  logic        evt_valid_q;
  logic        evt_last_q;
  logic [11:0] evt_cell_q;
  logic [15:0] evt_depth_q;
  logic        evict_clk;

  // Count the top's free eviction slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credits_q <= CREDITS;
    end else begin
      credit_return_q <= evt_credit;
      credits_q <= credits_q + {3'd0, credit_return_q} - {3'd0, evict_valid};
    end
  end

  assign credit_available = credits_q != 4'd0;

  // Drive the eviction ports from the register
  occ_clock_gate u_gate (
    .clk         (clk),
    .enable      (evict_valid),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evt_cell_q <= evict_cell;
    evt_depth_q <= evict_depth;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
      evt_last_q <= 1'b0;
    end else begin
      evt_valid_q <= evict_valid;
      if (evict_valid) begin
        evt_last_q <= evict_last;
      end
    end
  end

  assign evt_valid = evt_valid_q;
  assign evt_cell = evt_cell_q;
  assign evt_depth = evt_depth_q;
  assign evt_last = evt_last_q;

  // Check the credits
  // The count, the credit on its way in and the eviction in the output register are the tile's part of its
  // eight credits. The crossbar checks the part that it holds.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(evict_valid && credits_q == 4'd0))
        else $error("tile evict: eviction sent without a credit");
      assert (int'(credits_q) + int'(credit_return_q) + int'(evt_valid_q) <= int'(CREDITS))
        else $error("tile evict: %0d credits, %0d returning and %0d in the output register, more than %0d",
                    credits_q, credit_return_q, evt_valid_q, CREDITS);
    end
  end

endmodule
