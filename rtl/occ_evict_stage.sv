// Lane eviction stage

module occ_evict_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evt_valid_in,
  input  logic [11:0] evt_cell_in,
  input  logic [15:0] evt_depth_in,
  input  logic        evt_last_in,
  output logic        evt_valid,
  output logic [11:0] evt_cell,
  output logic [15:0] evt_depth,
  output logic        evt_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= evt_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    evt_cell <= evt_cell_in;
    evt_depth <= evt_depth_in;
    evt_last <= evt_last_in;
  end

endmodule
