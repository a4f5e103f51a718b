// Round-robin arbiter

module occ_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  output logic [7:0] grant
);

  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] masked_grant;
  logic [7:0] plain_grant;
  logic [7:0] after_grant;
  logic       masked_seen;
  logic       plain_seen;
  logic       grant_seen;

  // Pick the lowest request after the last grant, else the lowest request
  assign masked = request & after_last;

  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      masked_grant[i] = masked[i] & ~masked_seen;
      plain_grant[i] = request[i] & ~plain_seen;
      masked_seen = masked_seen | masked[i];
      plain_seen = plain_seen | request[i];
    end
  end

  assign grant = masked_seen ? masked_grant : plain_grant;

  // Mark the requesters above the grant
  always_comb begin
    grant_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      after_grant[i] = grant_seen;
      grant_seen = grant_seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_last <= 8'd0;
    else if (plain_seen)
      after_last <= after_grant;
  end

endmodule
