// Lane coefficient store

module occ_tile_pose (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       lane_id,
  input  logic             pose_valid,
  input  logic [3:0]       pose_index,
  input  logic [17:0]      pose_data,
  output logic [2:0]       strip,
  output logic             pose_loading,
  output logic             pose_written,
  output logic [3:0][17:0] step_column,
  output logic [3:0][17:0] step_row,
  output logic [3:0][17:0] depth_weight,
  output logic [3:0][17:0] offset
);

  logic        pose_valid_q;
  logic [3:0]  pose_index_q;
  logic [17:0] pose_data_q;
  logic [2:0]  lane_id_q;
  logic        pose_written_q;
  logic [17:0] coefficient [16];

  // Register the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_valid_q <= 1'b0;
      pose_written_q <= 1'b0;
    end else begin
      pose_valid_q <= pose_valid;
      pose_written_q <= pose_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pose_index_q <= pose_index;
    pose_data_q <= pose_data;
    lane_id_q <= lane_id;
  end

  // Store each coefficient under its own gate
  for (genvar n = 0; n < 16; n++) begin : coefficient_word
    logic        write_clk;
    logic [17:0] value_q;

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (pose_valid_q && pose_index_q == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value_q <= pose_data_q;
    end

    assign coefficient[n] = value_q;
  end

  for (genvar i = 0; i < 4; i++) begin : term
    assign step_column[i] = coefficient[4*i];
    assign step_row[i] = coefficient[4*i+1];
    assign depth_weight[i] = coefficient[4*i+2];
    assign offset[i] = coefficient[4*i+3];
  end

  assign strip = lane_id_q;
  assign pose_loading = pose_valid_q || pose_written_q;
  assign pose_written = pose_written_q;

endmodule
