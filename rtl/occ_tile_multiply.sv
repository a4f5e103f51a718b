// Depth products

module occ_tile_multiply (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             affine_valid,
  input  logic [3:0][27:0] affine_base,
  input  logic [15:0]      affine_depth,
  input  logic             affine_last,
  input  logic [3:0][17:0] depth_weight,
  output logic             term_valid,
  output logic [3:0][35:0] term,
  output logic             term_source_far,
  output logic             term_last
);

  // Row j carries its sign bit inverted, which adds 2^(17+j). This constant
  // takes the sum of those back out, modulo 2^36.
  localparam logic [35:0] SIGN_CORRECTION = 36'hE_0002_0000;

  // Add three rows into a sum row and a carry row, in place so that the
  // constant bits of the rows fold away
  function automatic logic [71:0] carry_save(input logic [35:0] first, input logic [35:0] second, input logic [35:0] third);
    logic [34:0] majority;
    majority = (first[34:0] & second[34:0]) | (first[34:0] & third[34:0]) | (second[34:0] & third[34:0]);
    carry_save = {first ^ second ^ third, majority, 1'b0};
  endfunction

  logic partial_clk;
  logic term_clk;
  logic partial_valid_q;
  logic partial_source_far_q;
  logic partial_last_q;
  logic term_valid_q;
  logic term_source_far_q;
  logic term_last_q;

  // Gate both stages
  occ_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (advance && affine_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  occ_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (advance && partial_valid_q),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : product
    logic [35:0] operand [18];
    logic [35:0] level1 [12];
    logic [35:0] level2 [8];
    logic [35:0] level3 [6];
    logic [35:0] level4 [4];
    logic [35:0] level5 [3];
    logic [35:0] level6 [2];
    logic [35:0] partial_sum_q;
    logic [35:0] partial_carry_q;
    logic [35:0] term_q;

    // Form one row per depth bit
    for (genvar j = 0; j < 16; j++) begin : row
      logic [17:0] row_bits;

      assign row_bits = {~(affine_depth[j] & depth_weight[i][17]), depth_weight[i][16:0] & {17{affine_depth[j]}}};
      assign operand[j] = 36'(row_bits) << j;
    end

    assign operand[16] = {affine_base[i], 8'b0};
    assign operand[17] = SIGN_CORRECTION;

    // Reduce eighteen rows to two
    for (genvar g = 0; g < 6; g++) begin : level1_adder
      assign {level1[2*g], level1[2*g+1]} = carry_save(operand[3*g], operand[3*g+1], operand[3*g+2]);
    end

    for (genvar g = 0; g < 4; g++) begin : level2_adder
      assign {level2[2*g], level2[2*g+1]} = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (genvar g = 0; g < 2; g++) begin : level3_adder
      assign {level3[2*g], level3[2*g+1]} = carry_save(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    for (genvar g = 0; g < 2; g++) begin : level4_adder
      assign {level4[2*g], level4[2*g+1]} = carry_save(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end

    assign {level5[0], level5[1]} = carry_save(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];
    assign {level6[0], level6[1]} = carry_save(level5[0], level5[1], level5[2]);

    // Register the carry-save pair, then add it
    always_ff @(posedge partial_clk) begin
      partial_sum_q <= level6[0];
      partial_carry_q <= level6[1];
    end

    always_ff @(posedge term_clk) begin
      term_q <= partial_sum_q + partial_carry_q;
    end

    assign term[i] = term_q;
  end

  // Carry the sample flags
  always_ff @(posedge partial_clk) begin
    partial_source_far_q <= affine_depth == 16'hFFFF;
    partial_last_q <= affine_last;
  end

  always_ff @(posedge term_clk) begin
    term_source_far_q <= partial_source_far_q;
    term_last_q <= partial_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end else if (advance) begin
      partial_valid_q <= affine_valid;
      term_valid_q <= partial_valid_q;
    end
  end

  assign term_valid = term_valid_q;
  assign term_source_far = term_source_far_q;
  assign term_last = term_last_q;

endmodule
