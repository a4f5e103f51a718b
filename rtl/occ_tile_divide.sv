// Shared-divisor dividers

module occ_tile_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        check_valid,
  input  logic        check_keep,
  input  logic        check_far,
  input  logic        check_last,
  input  logic [40:0] column_numerator,
  input  logic [40:0] row_numerator,
  input  logic [34:0] depth_numerator,
  input  logic [34:0] divisor,
  output logic        result_valid,
  output logic        result_keep,
  output logic        result_last,
  output logic [11:0] result_cell,
  output logic [15:0] result_depth
);

  // Sixteen depth digits and six digits of each coordinate, two a stage.
  // The divisor arrives normalized to [2^34, 2^35), each numerator below its
  // divisor (the coordinates against 64 times the divisor).
  localparam int STAGES = 8;
  localparam int CELL_STAGES = 3;
  localparam int DEPTH_WIDTH = 37;
  localparam int CELL_WIDTH = 43;

  logic                   stage_valid [STAGES+1];
  logic                   stage_keep [STAGES+1];
  logic                   stage_far [STAGES+1];
  logic                   stage_last [STAGES+1];
  logic [34:0]            stage_divisor [STAGES+1];
  logic [DEPTH_WIDTH-1:0] depth_sum [STAGES+1];
  logic [DEPTH_WIDTH-1:0] depth_carry [STAGES+1];
  logic [CELL_WIDTH-1:0]  column_sum [CELL_STAGES+1];
  logic [CELL_WIDTH-1:0]  column_carry [CELL_STAGES+1];
  logic [CELL_WIDTH-1:0]  row_sum [CELL_STAGES+1];
  logic [CELL_WIDTH-1:0]  row_carry [CELL_STAGES+1];
  logic [STAGES-1:0]      stage_clk;
  logic                   result_clk;
  logic [DEPTH_WIDTH-1:0] depth_total;
  logic [DEPTH_WIDTH-1:0] restored_sum;
  logic [DEPTH_WIDTH-1:0] restored_carry;
  logic                   depth_negative;
  logic                   depth_zero;
  logic                   restored_zero;
  logic                   depth_inexact;
  logic [16:0]            depth_quotient;
  logic [16:0]            depth_quotient_less;
  logic [16:0]            depth_quotient_more;
  logic [16:0]            depth_ceiling;
  logic [15:0]            depth_projected;
  logic                   result_valid_q;
  logic                   result_keep_q;
  logic                   result_last_q;
  logic [11:0]            result_cell_q;
  logic [15:0]            result_depth_q;

  assign stage_valid[0] = check_valid;
  assign stage_keep[0] = check_keep;
  assign stage_far[0] = check_far;
  assign stage_last[0] = check_last;
  assign stage_divisor[0] = divisor;
  assign depth_sum[0] = {2'b00, depth_numerator};
  assign depth_carry[0] = '0;
  assign column_sum[0] = {2'b00, column_numerator};
  assign column_carry[0] = '0;
  assign row_sum[0] = {2'b00, row_numerator};
  assign row_carry[0] = '0;

  // Move the flags and the divisor through every stage
  for (genvar k = 0; k < STAGES; k++) begin : stage
    logic        valid_q;
    logic        keep_q;
    logic        far_q;
    logic        last_q;
    logic [34:0] divisor_q;

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && stage_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      keep_q <= stage_keep[k];
      far_q <= stage_far[k];
      last_q <= stage_last[k];
      divisor_q <= stage_divisor[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (advance) begin
        valid_q <= stage_valid[k];
      end
    end

    assign stage_valid[k+1] = valid_q;
    assign stage_keep[k+1] = keep_q;
    assign stage_far[k+1] = far_q;
    assign stage_last[k+1] = last_q;
    assign stage_divisor[k+1] = divisor_q;
  end

  // Divide the depth. The quotient is kept with the quotient less one, so that
  // a negative digit needs no borrow, and both grow by one bit a digit.
  for (genvar k = 0; k < STAGES; k++) begin : depth
    logic                   first_positive;
    logic                   first_negative;
    logic                   second_positive;
    logic                   second_negative;
    logic [DEPTH_WIDTH-1:0] middle_sum;
    logic [DEPTH_WIDTH-1:0] middle_carry;
    logic [DEPTH_WIDTH-1:0] next_sum;
    logic [DEPTH_WIDTH-1:0] next_carry;
    logic [2*k:0]           quotient_in;
    logic [2*k:0]           quotient_less_in;
    logic [2*k+1:0]         quotient_middle;
    logic [2*k+1:0]         quotient_less_middle;
    logic [DEPTH_WIDTH-1:0] sum_q;
    logic [DEPTH_WIDTH-1:0] carry_q;
    logic [2*k+2:0]         quotient_q;
    logic [2*k+2:0]         quotient_less_q;

    occ_tile_divide_step #(.WIDTH(DEPTH_WIDTH)) u_first (
      .residual_sum   (depth_sum[k]),
      .residual_carry (depth_carry[k]),
      .divisor        (stage_divisor[k]),
      .positive       (first_positive),
      .negative       (first_negative),
      .next_sum       (middle_sum),
      .next_carry     (middle_carry)
    );

    occ_tile_divide_step #(.WIDTH(DEPTH_WIDTH)) u_second (
      .residual_sum   (middle_sum),
      .residual_carry (middle_carry),
      .divisor        (stage_divisor[k]),
      .positive       (second_positive),
      .negative       (second_negative),
      .next_sum       (next_sum),
      .next_carry     (next_carry)
    );

    if (k == 0) begin : head
      assign quotient_in = 1'b0;
      assign quotient_less_in = 1'b1;
    end else begin : tail
      assign quotient_in = depth[k-1].quotient_q;
      assign quotient_less_in = depth[k-1].quotient_less_q;
    end

    assign quotient_middle = first_negative ? {quotient_less_in, 1'b1} : {quotient_in, first_positive};
    assign quotient_less_middle = first_positive ? {quotient_in, 1'b0} : {quotient_less_in, !first_negative};

    always_ff @(posedge stage_clk[k]) begin
      sum_q <= next_sum;
      carry_q <= next_carry;
      quotient_q <= second_negative ? {quotient_less_middle, 1'b1} : {quotient_middle, second_positive};
      quotient_less_q <= second_positive ? {quotient_middle, 1'b0} : {quotient_less_middle, !second_negative};
    end

    assign depth_sum[k+1] = sum_q;
    assign depth_carry[k+1] = carry_q;
  end

  // Divide the cell coordinates in the first stages
  for (genvar k = 0; k < CELL_STAGES; k++) begin : coordinate
    localparam int BITS = 2 * k + 3 < 6 ? 2 * k + 3 : 6;

    logic [40:0]           scaled_divisor;
    logic                  column_first_positive;
    logic                  column_first_negative;
    logic                  column_second_positive;
    logic                  column_second_negative;
    logic                  row_first_positive;
    logic                  row_first_negative;
    logic                  row_second_positive;
    logic                  row_second_negative;
    logic [CELL_WIDTH-1:0] column_middle_sum;
    logic [CELL_WIDTH-1:0] column_middle_carry;
    logic [CELL_WIDTH-1:0] column_next_sum;
    logic [CELL_WIDTH-1:0] column_next_carry;
    logic [CELL_WIDTH-1:0] row_middle_sum;
    logic [CELL_WIDTH-1:0] row_middle_carry;
    logic [CELL_WIDTH-1:0] row_next_sum;
    logic [CELL_WIDTH-1:0] row_next_carry;
    logic [2*k:0]          column_quotient_in;
    logic [2*k:0]          column_quotient_less_in;
    logic [2*k:0]          row_quotient_in;
    logic [2*k:0]          row_quotient_less_in;
    logic [2*k+1:0]        column_quotient_middle;
    logic [2*k+1:0]        column_quotient_less_middle;
    logic [2*k+1:0]        row_quotient_middle;
    logic [2*k+1:0]        row_quotient_less_middle;
    logic [CELL_WIDTH-1:0] column_sum_q;
    logic [CELL_WIDTH-1:0] column_carry_q;
    logic [CELL_WIDTH-1:0] row_sum_q;
    logic [CELL_WIDTH-1:0] row_carry_q;
    logic [BITS-1:0]       column_quotient_q;
    logic [BITS-1:0]       column_quotient_less_q;
    logic [BITS-1:0]       row_quotient_q;
    logic [BITS-1:0]       row_quotient_less_q;

    assign scaled_divisor = {stage_divisor[k], 6'b0};

    occ_tile_divide_step #(.WIDTH(CELL_WIDTH)) u_column_first (
      .residual_sum   (column_sum[k]),
      .residual_carry (column_carry[k]),
      .divisor        (scaled_divisor),
      .positive       (column_first_positive),
      .negative       (column_first_negative),
      .next_sum       (column_middle_sum),
      .next_carry     (column_middle_carry)
    );

    occ_tile_divide_step #(.WIDTH(CELL_WIDTH)) u_column_second (
      .residual_sum   (column_middle_sum),
      .residual_carry (column_middle_carry),
      .divisor        (scaled_divisor),
      .positive       (column_second_positive),
      .negative       (column_second_negative),
      .next_sum       (column_next_sum),
      .next_carry     (column_next_carry)
    );

    occ_tile_divide_step #(.WIDTH(CELL_WIDTH)) u_row_first (
      .residual_sum   (row_sum[k]),
      .residual_carry (row_carry[k]),
      .divisor        (scaled_divisor),
      .positive       (row_first_positive),
      .negative       (row_first_negative),
      .next_sum       (row_middle_sum),
      .next_carry     (row_middle_carry)
    );

    occ_tile_divide_step #(.WIDTH(CELL_WIDTH)) u_row_second (
      .residual_sum   (row_middle_sum),
      .residual_carry (row_middle_carry),
      .divisor        (scaled_divisor),
      .positive       (row_second_positive),
      .negative       (row_second_negative),
      .next_sum       (row_next_sum),
      .next_carry     (row_next_carry)
    );

    if (k == 0) begin : head
      assign column_quotient_in = 1'b0;
      assign column_quotient_less_in = 1'b1;
      assign row_quotient_in = 1'b0;
      assign row_quotient_less_in = 1'b1;
    end else begin : tail
      assign column_quotient_in = coordinate[k-1].column_quotient_q;
      assign column_quotient_less_in = coordinate[k-1].column_quotient_less_q;
      assign row_quotient_in = coordinate[k-1].row_quotient_q;
      assign row_quotient_less_in = coordinate[k-1].row_quotient_less_q;
    end

    assign column_quotient_middle = column_first_negative ? {column_quotient_less_in, 1'b1} : {column_quotient_in, column_first_positive};
    assign column_quotient_less_middle = column_first_positive ? {column_quotient_in, 1'b0} : {column_quotient_less_in, !column_first_negative};
    assign row_quotient_middle = row_first_negative ? {row_quotient_less_in, 1'b1} : {row_quotient_in, row_first_positive};
    assign row_quotient_less_middle = row_first_positive ? {row_quotient_in, 1'b0} : {row_quotient_less_in, !row_first_negative};

    always_ff @(posedge stage_clk[k]) begin
      column_sum_q <= column_next_sum;
      column_carry_q <= column_next_carry;
      row_sum_q <= row_next_sum;
      row_carry_q <= row_next_carry;
      column_quotient_q <= BITS'(column_second_negative ? {column_quotient_less_middle, 1'b1} : {column_quotient_middle, column_second_positive});
      column_quotient_less_q <= BITS'(column_second_positive ? {column_quotient_middle, 1'b0} : {column_quotient_less_middle, !column_second_negative});
      row_quotient_q <= BITS'(row_second_negative ? {row_quotient_less_middle, 1'b1} : {row_quotient_middle, row_second_positive});
      row_quotient_less_q <= BITS'(row_second_positive ? {row_quotient_middle, 1'b0} : {row_quotient_less_middle, !row_second_negative});
    end

    assign column_sum[k+1] = column_sum_q;
    assign column_carry[k+1] = column_carry_q;
    assign row_sum[k+1] = row_sum_q;
    assign row_carry[k+1] = row_carry_q;
  end

  // Settle the coordinates, taking the quotient less one after a negative residual
  for (genvar k = CELL_STAGES; k < STAGES; k++) begin : coordinate_delay
    logic [11:0] cell_q;

    if (k == CELL_STAGES) begin : settle
      logic [CELL_WIDTH-1:0] column_total;
      logic [CELL_WIDTH-1:0] row_total;
      logic [5:0]            column;
      logic [5:0]            row;

      assign column_total = column_sum[CELL_STAGES] + column_carry[CELL_STAGES];
      assign row_total = row_sum[CELL_STAGES] + row_carry[CELL_STAGES];
      assign column = column_total[CELL_WIDTH-1] ? coordinate[CELL_STAGES-1].column_quotient_less_q : coordinate[CELL_STAGES-1].column_quotient_q;
      assign row = row_total[CELL_WIDTH-1] ? coordinate[CELL_STAGES-1].row_quotient_less_q : coordinate[CELL_STAGES-1].row_quotient_q;

      always_ff @(posedge stage_clk[k]) begin
        cell_q <= {row, column};
      end
    end else begin : hold
      always_ff @(posedge stage_clk[k]) begin
        cell_q <= coordinate_delay[k-1].cell_q;
      end
    end
  end

  // Settle the depth. A negative residual takes the quotient less one and adds
  // the divisor back, and a nonzero remainder rounds up. Zero is tested from the
  // carry-save pair without propagating carries: a + b = 0 exactly when
  // a ^ b equals (a | b) shifted left by one.
  assign depth_total = depth_sum[STAGES] + depth_carry[STAGES];
  assign depth_negative = depth_total[DEPTH_WIDTH-1];
  assign depth_zero = (depth_sum[STAGES] ^ depth_carry[STAGES]) == {(depth_sum[STAGES][DEPTH_WIDTH-2:0] | depth_carry[STAGES][DEPTH_WIDTH-2:0]), 1'b0};

  assign restored_sum = depth_sum[STAGES] ^ depth_carry[STAGES] ^ {2'b00, stage_divisor[STAGES]};
  assign restored_carry = {(depth_sum[STAGES][DEPTH_WIDTH-2:0] & depth_carry[STAGES][DEPTH_WIDTH-2:0])
                           | (depth_sum[STAGES][DEPTH_WIDTH-2:0] & {1'b0, stage_divisor[STAGES]})
                           | (depth_carry[STAGES][DEPTH_WIDTH-2:0] & {1'b0, stage_divisor[STAGES]}), 1'b0};

  assign restored_zero = (restored_sum ^ restored_carry) == {(restored_sum[DEPTH_WIDTH-2:0] | restored_carry[DEPTH_WIDTH-2:0]), 1'b0};
  assign depth_inexact = depth_negative ? !restored_zero : !depth_zero;

  // Round up toward far and keep zero for holes
  assign depth_quotient = depth[STAGES-1].quotient_q;
  assign depth_quotient_less = depth[STAGES-1].quotient_less_q;
  assign depth_quotient_more = depth_quotient + 17'd1;
  assign depth_ceiling = depth_negative ? (depth_inexact ? depth_quotient : depth_quotient_less)
                       : (depth_inexact ? depth_quotient_more : depth_quotient);
  assign depth_projected = stage_far[STAGES] || depth_ceiling[16] ? 16'hFFFF
                         : depth_ceiling[15:0] == 16'd0 ? 16'd1
                         : depth_ceiling[15:0];

  occ_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance && stage_valid[STAGES]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_keep_q <= stage_keep[STAGES];
    result_last_q <= stage_last[STAGES];
    result_cell_q <= coordinate_delay[STAGES-1].cell_q;
    result_depth_q <= depth_projected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else if (advance) begin
      result_valid_q <= stage_valid[STAGES];
    end
  end

  assign result_valid = result_valid_q;
  assign result_keep = result_keep_q;
  assign result_last = result_last_q;
  assign result_cell = result_cell_q;
  assign result_depth = result_depth_q;

endmodule
