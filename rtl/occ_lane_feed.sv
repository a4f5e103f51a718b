// Lane input stage

module occ_lane_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid_in,
  input  logic        smp_sof_in,
  input  logic [15:0] smp_depth_in,
  input  logic        pose_valid_in,
  input  logic [3:0]  pose_index_in,
  input  logic [17:0] pose_data_in,
  input  logic        smp_credit_in,
  output logic        smp_valid,
  output logic        smp_sof,
  output logic [15:0] smp_depth,
  output logic        pose_valid,
  output logic [3:0]  pose_index,
  output logic [17:0] pose_data,
  output logic        smp_credit
);

  // Register the valids and the returned credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      pose_valid <= 1'b0;
      smp_credit <= 1'b0;
    end else begin
      smp_valid <= smp_valid_in;
      pose_valid <= pose_valid_in;
      smp_credit <= smp_credit_in;
    end
  end

  // Register the data, which only moves when its source does
  always_ff @(posedge clk) begin
    smp_sof <= smp_sof_in;
    smp_depth <= smp_depth_in;
    pose_index <= pose_index_in;
    pose_data <= pose_data_in;
  end

endmodule
