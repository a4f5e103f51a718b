// Reset synchronizer and port enable

module occ_reset_ctrl (
  input  logic clk,
  input  logic raw_rst_n,
  output logic port_enable,
  output logic logic_rst_n
);

  logic synced_rst_n;
  logic released;

  // Synchronize assertion and release
  occ_sync2 u_sync (
    .clk      (clk),
    .data_in  (raw_rst_n),
    .data_out (synced_rst_n)
  );

  // Reset the logic one cycle after the ports have closed
  always_ff @(posedge clk) begin
    logic_rst_n <= synced_rst_n;
    released <= logic_rst_n & synced_rst_n;
  end

  // Close the ports at once, open them a cycle after the logic
  assign port_enable = synced_rst_n & released;

endmodule
