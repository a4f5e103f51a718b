// Eviction FIFO

module occ_evict_fifo #(
  parameter int WIDTH = 29
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [7:0]       write_slot;
  logic [7:0]       read_slot;
  logic [7:0]       occupied;
  logic [7:0]       entry_load;
  logic [7:0]       entry_clock;
  logic [7:0][WIDTH-1:0] entry;

  // Advance the one-hot slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 8'd1;
      read_slot <= 8'd1;
      occupied <= 8'd0;
    end else begin
      if (push)
        write_slot <= {write_slot[6:0], write_slot[7]};
      if (pop)
        read_slot <= {read_slot[6:0], read_slot[7]};
      occupied <= (occupied & ~({8{pop}} & read_slot)) | entry_load;
    end
  end

  // Store entries
  assign entry_load = {8{push}} & write_slot;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // Select the head
  always_comb begin
    head_valid = |(occupied & read_slot);
    head_data = '0;
    for (int i = 0; i < 8; i++)
      head_data = head_data | ({WIDTH{read_slot[i]}} & entry[i]);
  end

endmodule
