// Hole fill

module occ_hole_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic [7:0]       build_read_valid,
  output logic [7:0][6:0]  build_read_address,
  input  logic [7:0][63:0] build_read_data,
  output logic [3:0]       cull_write_valid,
  output logic [3:0][7:0]  cull_write_address,
  output logic [3:0][63:0] cull_write_data,
  output logic             done
);

  localparam int LAST_SLOT = 64;

  logic             running;
  logic [2:0]       strip;
  logic [6:0]       slot;
  logic             phase;
  logic             row_end;
  logic             strip_end;
  logic             sweep_end;
  logic [7:0]       strip_bank;
  logic             slot_read;
  logic [7:0]       neighbour_bank;
  logic [7:0]       read_valid_next;
  logic [7:0]       read_half_next;
  logic [5:0]       read_row;
  logic [7:0]       read_half;
  logic [6:1]       tag_valid;
  logic [6:1]       tag_phase;
  logic [5:1][2:0]  tag_strip;
  logic [6:1][6:0]  tag_slot;
  logic [7:0]       data_bank;
  logic [7:0]       own_select;
  logic [7:0]       west_select;
  logic [7:0]       east_select;
  logic [7:0][63:0] own_part;
  logic [7:0][15:0] west_part;
  logic [7:0][15:0] east_part;
  logic [63:0]      own_word;
  logic [15:0]      west_cell;
  logic [15:0]      east_cell;
  logic             low_load;
  logic             high_load;
  logic             low_clock;
  logic             high_clock;
  logic [63:0]      low_word;
  logic [63:0]      high_word;
  logic [15:0]      west_edge;
  logic [15:0]      east_edge;
  logic [9:0][15:0] new_row;
  logic [5:4]       row_step;
  logic             window_clock;
  logic [9:0][15:0] previous_row;
  logic [9:0][15:0] pair_max;
  logic [9:0][15:0] pair_max_next;
  logic [9:0][15:0] column_max;
  logic [9:0]       column_filled;
  logic [8:0][15:0] across_max_next;
  logic [8:0][15:0] across_max;
  logic [7:0]       around_filled;
  logic [7:0][15:0] center;
  logic [7:0]       center_filled;
  logic [5:0]       fill_y;
  logic             fill_clock;
  logic             even_clock;
  logic [7:0][15:0] around_max;
  logic [7:0][15:0] fill_value;
  logic [7:0][15:0] fill_row;
  logic [7:0][15:0] even_row;
  logic             write_first;
  logic             write_second;
  logic [4:0]       write_qy;
  logic [2:0]       write_strip;
  logic             write_last;
  logic             write_active;

  // Sweep the strips, two read cycles per row and one further slot that supplies the row below the grid
  assign row_end = phase;
  assign strip_end = row_end & (slot == 7'(LAST_SLOT));
  assign sweep_end = strip_end & (strip == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      strip <= '0;
      slot <= '0;
      phase <= 1'b0;
    end else if (!running) begin
      running <= start;
      strip <= '0;
      slot <= '0;
      phase <= 1'b0;
    end else begin
      running <= ~sweep_end;
      phase <= ~phase;
      if (strip_end) begin
        slot <= '0;
        strip <= strip + 3'd1;
      end else if (row_end) begin
        slot <= slot + 7'd1;
      end
    end
  end

  // Read the strip's own word, and with the first one the west bank's x = 8s-1 and the east bank's x = 8s+8
  assign strip_bank = 8'd1 << strip;
  assign slot_read = running & (slot != 7'(LAST_SLOT));

  assign neighbour_bank = (strip_bank >> 1) | (strip_bank << 1);
  assign read_valid_next = {8{slot_read}} & (strip_bank | ({8{~phase}} & neighbour_bank));
  assign read_half_next = ({8{phase}} & strip_bank) | (strip_bank >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      build_read_valid <= '0;
    else
      build_read_valid <= read_valid_next;
  end

  always_ff @(posedge clk) begin
    read_row <= slot[5:0];
    read_half <= read_half_next;
  end

  for (genvar b = 0; b < 8; b++) begin : g_read_address
    assign build_read_address[b] = {read_row, read_half[b]};
  end

  // Follow each cycle's position through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[5:1], running};
  end

  always_ff @(posedge clk) begin
    tag_phase <= {tag_phase[5:1], phase};
    tag_strip <= {tag_strip[4:1], strip};
    tag_slot <= {tag_slot[5:1], slot};
  end

  // Pick the words of this strip's row, zero for the slot below the grid and beyond the west and east edges
  assign data_bank = 8'd1 << tag_strip[3];
  assign own_select = (tag_slot[3] != 7'(LAST_SLOT)) ? data_bank : 8'd0;
  assign west_select = own_select >> 1;
  assign east_select = own_select << 1;

  for (genvar b = 0; b < 8; b++) begin : g_select
    assign own_part[b] = {64{own_select[b]}} & build_read_data[b];
    assign west_part[b] = {16{west_select[b]}} & build_read_data[b][63:48];
    assign east_part[b] = {16{east_select[b]}} & build_read_data[b][15:0];
  end

  always_comb begin
    own_word = '0;
    west_cell = '0;
    east_cell = '0;
    for (int b = 0; b < 8; b++) begin
      own_word = own_word | own_part[b];
      west_cell = west_cell | west_part[b];
      east_cell = east_cell | east_part[b];
    end
  end

  // Capture the row's two halves
  assign low_load = tag_valid[3] & ~tag_phase[3];
  assign high_load = tag_valid[3] & tag_phase[3];

  occ_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  occ_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= own_word;
    west_edge <= west_cell;
    east_edge <= east_cell;
  end

  always_ff @(posedge high_clock) begin
    high_word <= own_word;
  end

  // Slide the three-row window, keeping the maximum of the two rows above the new one
  assign new_row = {east_edge, high_word, low_word, west_edge};
  assign row_step[4] = tag_valid[4] & tag_phase[4];

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      pair_max_next[c] = (previous_row[c] > new_row[c]) ? previous_row[c] : new_row[c];
      column_max[c] = (pair_max[c] > new_row[c]) ? pair_max[c] : new_row[c];
      column_filled[c] = (pair_max[c] != 16'd0) | (new_row[c] != 16'd0);
    end
  end

  // Take the maximum of neighbouring columns here, so that the fill stage has one compare left
  always_comb begin
    for (int c = 0; c < 9; c++)
      across_max_next[c] = (column_max[c] > column_max[c + 1]) ? column_max[c] : column_max[c + 1];
  end

  occ_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (row_step[4]),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // Start each strip with the row above the grid as holes
  always_ff @(posedge window_clock) begin
    previous_row <= new_row;
    if (tag_slot[4] == 7'd0)
      pair_max <= new_row;
    else
      pair_max <= pair_max_next;
    across_max <= across_max_next;
    center <= previous_row[8:1];
    for (int c = 0; c < 8; c++) begin
      around_filled[c] <= |column_filled[c +: 3];
      center_filled[c] <= previous_row[c + 1] != 16'd0;
    end
  end

  // Fill the center row from its own value, its 3x3 maximum or far
  assign row_step[5] = tag_valid[5] & tag_phase[5] & (tag_slot[5] != 7'd0);
  assign fill_y = 6'(tag_slot[5] - 7'd1);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      around_max[c] = (across_max[c] > across_max[c + 1]) ? across_max[c] : across_max[c + 1];
      if (center_filled[c])
        fill_value[c] = center[c];
      else if (around_filled[c])
        fill_value[c] = around_max[c];
      else
        fill_value[c] = 16'hFFFF;
    end
  end

  occ_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (row_step[5]),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  occ_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (row_step[5] & fill_y[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_row <= fill_value;
    write_qy <= fill_y[5:1];
    write_strip <= tag_strip[5];
    write_last <= (tag_strip[5] == 3'd7) & (fill_y == 6'd63);
  end

  // Keep the even row while its odd partner is computed
  always_ff @(posedge even_clock) begin
    even_row <= fill_row;
  end

  // Write the four quads of a row pair, two banks at a time, after the odd row has been filled
  assign write_first = tag_valid[6] & tag_phase[6] & (tag_slot[6] != 7'd0) & ~tag_slot[6][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_second <= 1'b0;
      done <= 1'b0;
    end else begin
      write_second <= write_first;
      done <= write_second & write_last;
    end
  end

  assign write_active = write_first | write_second;

  for (genvar b = 0; b < 4; b++) begin : g_write
    localparam int BANK_ROW = b / 2;
    localparam int BANK_COLUMN = b % 2;

    assign cull_write_valid[b] = write_active & (write_qy[0] == 1'(BANK_ROW));
    assign cull_write_address[b] = {write_qy[4:1], write_strip, write_second};
    assign cull_write_data[b] = {fill_row[{write_second, 1'(BANK_COLUMN), 1'b1}],
                                 fill_row[{write_second, 1'(BANK_COLUMN), 1'b0}],
                                 even_row[{write_second, 1'(BANK_COLUMN), 1'b1}],
                                 even_row[{write_second, 1'(BANK_COLUMN), 1'b0}]};
  end

  // Check that every word taken into the window was read two cycles earlier, from the row of its slot
  for (genvar b = 0; b < 8; b++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(tag_valid[3] && (own_select[b] || (!tag_phase[3] && (west_select[b] || east_select[b]))))
                     || ($past(build_read_valid[b], 2) && $past(build_read_address[b][6:1], 2) == tag_slot[3][5:0]))
      else $error("hole fill: bank %0d word taken for slot %0d without its read two cycles earlier", b,
                  tag_slot[3]);
  end

endmodule
