// Build grid bank

module occ_build_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        upd_valid,
  input  logic [6:0]  upd_address,
  input  logic [1:0]  upd_field,
  input  logic [15:0] upd_depth,
  input  logic        fill_read_valid,
  input  logic [6:0]  fill_read_address,
  output logic [63:0] fill_read_data,
  input  logic        clear_valid,
  input  logic [6:0]  clear_address,
  output logic        idle,
  output logic        write_strobe
);

  logic        stage_valid;
  logic        stage_clear;
  logic [6:0]  stage_address;
  logic [3:0]  stage_lanes;
  logic [15:0] stage_depth;
  logic        stage_load;
  logic        stage_clock;
  logic        merge;
  logic [15:0] merged_depth;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_word;
  logic [15:0] old_depth;
  logic        take_new;
  logic [15:0] new_depth;
  logic        write_enable;
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic        fill_load;
  logic        fill_clock;

  // Track the update or clear in the write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_clear <= 1'b0;
    end else begin
      stage_valid <= upd_valid;
      stage_clear <= clear_valid;
    end
  end

  // The macro returns the old word when one edge reads and writes it. An update that directly follows
  // one to the same field therefore carries the larger of the two depths instead of reading the result.
  assign merge = stage_valid & stage_lanes[upd_field] & (upd_address == stage_address);
  assign merged_depth = (merge && stage_depth > upd_depth) ? stage_depth : upd_depth;

  // Load the write stage
  assign stage_load = upd_valid | clear_valid;

  occ_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (clear_valid) begin
      stage_address <= clear_address;
      stage_lanes <= 4'b1111;
      stage_depth <= 16'd0;
    end else begin
      stage_address <= upd_address;
      stage_lanes <= 4'b0001 << upd_field;
      stage_depth <= merged_depth;
    end
  end

  // Share the read port between updates and the fill
  assign read_enable = upd_valid | fill_read_valid;
  assign read_address = upd_valid ? upd_address : fill_read_address;

  // Select the field, compare and write back
  assign old_depth = ({16{stage_lanes[0]}} & read_word[15:0])
                   | ({16{stage_lanes[1]}} & read_word[31:16])
                   | ({16{stage_lanes[2]}} & read_word[47:32])
                   | ({16{stage_lanes[3]}} & read_word[63:48]);
  assign take_new = stage_clear | (stage_depth > old_depth);
  assign new_depth = take_new ? stage_depth : old_depth;

  assign write_enable = stage_valid | stage_clear;
  assign write_mask = {{16{stage_lanes[3]}}, {16{stage_lanes[2]}}, {16{stage_lanes[1]}}, {16{stage_lanes[0]}}};
  assign write_data = {4{new_depth}};

  occ_build_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (stage_address),
    .write_mask    (write_mask),
    .write_data    (write_data)
  );

  // Register the fill's read data beside the read pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_load <= 1'b0;
    else
      fill_load <= fill_read_valid;
  end

  occ_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_read_data <= read_word;
  end

  // Report activity
  assign idle = ~(upd_valid | stage_valid | stage_clear);
  assign write_strobe = stage_valid;

  // Check the fill read port and register
  // An update takes the read port from the fill, so the two must never meet.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_read_valid && upd_valid))
        else $error("build bank: fill read of address %0d meets an update", fill_read_address);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !($past(rst_n) && $past(rst_n, 2) && $past(fill_read_valid, 2))
                   || fill_read_data == $past(read_word))
    else $error("build bank: fill read data %016x, the macro returned %016x for address %0d", fill_read_data,
                $past(read_word), $past(fill_read_address, 2));

endmodule
