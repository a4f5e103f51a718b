// Sample input FIFO and pixel counters

module occ_tile_input_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [15:0] smp_depth,
  input  logic        smp_sof,
  output logic        smp_credit,
  input  logic        advance,
  input  logic        hold,
  output logic        pixel_valid,
  output logic [15:0] pixel_depth,
  output logic        pixel_frame_start,
  output logic        pixel_row_start,
  output logic        pixel_last
);

  localparam int ENTRIES = 8;
  localparam logic [12:0] LAST_SAMPLE = 13'd8191;

  logic        sample_valid_q;
  logic [15:0] sample_depth_q;
  logic        sample_sof_q;
  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [16:0] entry [ENTRIES];
  logic        empty;
  logic        available;
  logic        read;
  logic [16:0] head;
  logic        head_sof;
  logic [12:0] sample_index;
  logic [12:0] next_index_q;
  logic        credit_q;
  logic        pixel_clk;
  logic        pixel_valid_q;
  logic [15:0] pixel_depth_q;
  logic        pixel_frame_start_q;
  logic        pixel_row_start_q;
  logic        pixel_last_q;

  // Register the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_depth_q <= smp_depth;
    sample_sof_q <= smp_sof;
  end

  // Write the entries
  for (genvar n = 0; n < ENTRIES; n++) begin : slot
    logic        write_clk;
    logic [16:0] entry_q;

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid_q && write_pointer_q[2:0] == 3'(n)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      entry_q <= {sample_sof_q, sample_depth_q};
    end

    assign entry[n] = entry_q;
  end

  // Read one sample per cycle while the pipeline moves and no pose is loading
  assign empty = write_pointer_q == read_pointer_q;
  assign available = !empty && !hold;
  assign read = advance && available;
  assign head = entry[read_pointer_q[2:0]];
  assign head_sof = head[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      credit_q <= 1'b0;
    end else begin
      if (sample_valid_q) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      credit_q <= read;
    end
  end

  // Count samples from the start of frame
  assign sample_index = head_sof ? 13'd0 : next_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index_q <= 13'd0;
    end else if (read) begin
      next_index_q <= sample_index + 13'd1;
    end
  end

  // Load the pixel stage
  occ_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_depth_q <= head[15:0];
    pixel_frame_start_q <= head_sof;
    pixel_row_start_q <= sample_index[4:0] == 5'd0;
    pixel_last_q <= sample_index == LAST_SAMPLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
    end else if (advance) begin
      pixel_valid_q <= available;
    end
  end

  assign smp_credit = credit_q;
  assign pixel_valid = pixel_valid_q;
  assign pixel_depth = pixel_depth_q;
  assign pixel_frame_start = pixel_frame_start_q;
  assign pixel_row_start = pixel_row_start_q;
  assign pixel_last = pixel_last_q;

endmodule
