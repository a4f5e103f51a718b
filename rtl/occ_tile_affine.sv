// Affine step

module occ_tile_affine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [2:0]       strip,
  input  logic             pose_written,
  input  logic             pixel_valid,
  input  logic [15:0]      pixel_depth,
  input  logic             pixel_frame_start,
  input  logic             pixel_row_start,
  input  logic             pixel_last,
  input  logic [3:0][17:0] step_column,
  input  logic [3:0][17:0] step_row,
  input  logic [3:0][17:0] offset,
  output logic             strip_busy,
  output logic             affine_valid,
  output logic [3:0][27:0] affine_base,
  output logic [15:0]      affine_depth,
  output logic             affine_last
);

  logic        stepping;
  logic [2:0]  strip_count_q;
  logic        start_clk;
  logic        row_clk;
  logic        sample_clk;
  logic        valid_q;
  logic [15:0] depth_q;
  logic        row_start_q;
  logic        last_q;

  // Walk the start base to the lane's strip after a pose write. It is loaded
  // with 256 M_i3, and 32 M_i0 is added once for each strip to the west.
  // Samples wait until the walk is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_count_q <= 3'd0;
    end else if (pose_written) begin
      strip_count_q <= strip;
    end else if (stepping) begin
      strip_count_q <= strip_count_q - 3'd1;
    end
  end

  assign stepping = strip_count_q != 3'd0;
  assign strip_busy = pose_written || stepping;

  // Gate the start, row and sample bases
  occ_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (strip_busy),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  occ_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid_q && row_start_q),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  occ_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (advance && pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Step the bases, in units of 256. The next row's base is formed in the
  // cycle after a row starts, from the sample base that holds the row's base
  // then, so that the sample loop holds a single adder.
  for (genvar i = 0; i < 4; i++) begin : term
    logic [27:0] strip_step;
    logic [27:0] row_step;
    logic [27:0] column_step;
    logic [27:0] row_augend;
    logic [27:0] row_addend;
    logic [27:0] row_sum;
    logic [27:0] row_origin;
    logic [27:0] sample_stepped;
    logic [27:0] start_base_q;
    logic [27:0] next_row_q;
    logic [27:0] sample_base_q;

    assign strip_step = {{5{step_column[i][17]}}, step_column[i], 5'b0};
    assign row_step = {{10{step_row[i][17]}}, step_row[i]};
    assign column_step = {{10{step_column[i][17]}}, step_column[i]};

    // Share one adder between the strip walk and the row step
    assign row_augend = stepping ? start_base_q : sample_base_q;
    assign row_addend = stepping ? strip_step : row_step;
    assign row_sum = row_augend + row_addend;

    always_ff @(posedge start_clk) begin
      start_base_q <= pose_written ? {{2{offset[i][17]}}, offset[i], 8'b0} : row_sum;
    end

    always_ff @(posedge row_clk) begin
      next_row_q <= row_sum;
    end

    // Restart at each row, else step along it
    assign row_origin = pixel_frame_start ? start_base_q : next_row_q;
    assign sample_stepped = sample_base_q + column_step;

    always_ff @(posedge sample_clk) begin
      sample_base_q <= pixel_row_start ? row_origin : sample_stepped;
    end

    assign affine_base[i] = sample_base_q;
  end

  always_ff @(posedge sample_clk) begin
    depth_q <= pixel_depth;
    row_start_q <= pixel_row_start;
    last_q <= pixel_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= pixel_valid;
    end
  end

  assign affine_valid = valid_q;
  assign affine_depth = depth_q;
  assign affine_last = last_q;

endmodule
