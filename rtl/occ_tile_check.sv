// Clip and far checks

module occ_tile_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             term_valid,
  input  logic [3:0][35:0] term,
  input  logic             term_source_far,
  input  logic             term_last,
  output logic             check_valid,
  output logic             check_keep,
  output logic             check_far,
  output logic             check_last,
  output logic [40:0]      column_numerator,
  output logic [40:0]      row_numerator,
  output logic [34:0]      depth_numerator,
  output logic [34:0]      divisor
);

  logic        check_clk;
  logic        divisor_positive;
  logic        limit_overflow;
  logic [34:0] grid_limit;
  logic        column_inside;
  logic        row_inside;
  logic        depth_inside;
  logic        keep;
  logic [5:0]  shift;
  logic        valid_q;
  logic        keep_q;
  logic        far_q;
  logic        last_q;
  logic [40:0] column_numerator_q;
  logic [40:0] row_numerator_q;
  logic [34:0] depth_numerator_q;
  logic [34:0] divisor_q;

  // Drop samples behind the eye
  assign divisor_positive = !term[3][35] && term[3][34:0] != 35'd0;

  // Drop samples off the grid (c0 or c1 outside 0 to 64 w)
  assign limit_overflow = |term[3][34:29];
  assign grid_limit = {term[3][28:0], 6'b0};
  assign column_inside = !term[0][35] && (limit_overflow || term[0][34:0] < grid_limit);
  assign row_inside = !term[1][35] && (limit_overflow || term[1][34:0] < grid_limit);
  assign keep = divisor_positive && column_inside && row_inside;

  // Send samples before near or at far to far
  assign depth_inside = !term[2][35] && term[2][34:0] < term[3][34:0];

  // Normalize w to bit 34 and shift every term with it
  always_comb begin
    shift = 6'd0;
    for (int b = 0; b < 35; b++) begin
      if (term[3][b]) begin
        shift = 6'(34 - b);
      end
    end
  end

  occ_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance && term_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    keep_q <= keep;
    far_q <= term_source_far || !depth_inside;
    last_q <= term_last;
    column_numerator_q <= {6'd0, term[0][34:0]} << shift;
    row_numerator_q <= {6'd0, term[1][34:0]} << shift;
    depth_numerator_q <= term[2][34:0] << shift;
    divisor_q <= term[3][34:0] << shift;
  end

  // Pass the end of frame on even when its sample is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= term_valid && (keep || term_last);
    end
  end

  assign check_valid = valid_q;
  assign check_keep = keep_q;
  assign check_far = far_q;
  assign check_last = last_q;
  assign column_numerator = column_numerator_q;
  assign row_numerator = row_numerator_q;
  assign depth_numerator = depth_numerator_q;
  assign divisor = divisor_q;

endmodule
