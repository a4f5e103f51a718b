// Cull port

module occ_cull_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            port_enable,
  input  logic            grid_valid,
  input  logic            cull_enable,
  input  logic            cull_req_valid,
  output logic            cull_req_ready,
  input  logic [5:0]      cull_req_x,
  input  logic [5:0]      cull_req_y,
  input  logic            cull_req_wide,
  input  logic            cull_req_tall,
  input  logic [15:0]     cull_req_depth,
  output logic            cull_rsp_valid,
  input  logic            cull_rsp_ready,
  output logic            cull_rsp_occluded,
  output logic [3:0]      read_valid,
  output logic [3:0][7:0] read_address,
  input  logic [3:0][63:0] read_data
);

  logic            accept;
  logic            request_clock;
  logic [1:0]      stage_valid;
  logic            request_test;
  logic [5:0]      request_x;
  logic [5:0]      request_y;
  logic            request_wide;
  logic            request_tall;
  logic [15:0]     request_depth;
  logic            east_present;
  logic            south_present;
  logic [1:0]      east_x;
  logic [1:0]      south_y;
  logic [3:0]      cell_present;
  logic [3:0][1:0] cell_x;
  logic [3:0][1:0] cell_y;
  logic [3:0][15:0] cell_spot;
  logic [3:0][3:0] box_mask;
  logic [1:0][3:0] quad_column;
  logic [1:0][3:0] quad_row;
  logic            compare_clock;
  logic            compare_test;
  logic [3:0][3:0] compare_mask;
  logic [15:0]     compare_depth;
  logic [3:0][3:0] cell_clear;
  logic            occluded;
  logic            response_pop;
  logic [2:0]      outstanding;
  logic [2:0]      outstanding_next;
  logic [3:0]      response_entry;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      queue_count;
  logic [2:0]      queue_count_next;

  // Register the request before any arithmetic, because the inputs arrive late in the cycle. The register
  // takes every offered request, and only an accepted one is marked valid.
  assign accept = cull_req_valid & cull_req_ready;

  occ_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cull_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_test <= grid_valid & cull_enable;
    request_x <= cull_req_x;
    request_y <= cull_req_y;
    request_wide <= cull_req_wide;
    request_tall <= cull_req_tall;
    request_depth <= cull_req_depth;
  end

  // Track the request and compare stages
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[0], accept};
  end

  // Place the box's cells, dropping those beyond the east and south edges
  assign east_present = request_wide & (request_x != 6'd63);
  assign south_present = request_tall & (request_y != 6'd63);
  assign east_x = request_x[1:0] + 2'd1;
  assign south_y = request_y[1:0] + 2'd1;

  assign cell_present = {east_present & south_present, south_present, east_present, 1'b1};
  assign cell_x = {east_x, request_x[1:0], east_x, request_x[1:0]};
  assign cell_y = {south_y, south_y, request_y[1:0], request_y[1:0]};

  // Mark each cell in bank {y[1], x[1]} at field {y[0], x[0]}
  for (genvar c = 0; c < 4; c++) begin : g_cell
    assign cell_spot[c] = {15'd0, cell_present[c]} << {cell_y[c][1], cell_x[c][1], cell_y[c][0], cell_x[c][0]};
  end

  assign box_mask = cell_spot[0] | cell_spot[1] | cell_spot[2] | cell_spot[3];

  // Address the quads, stepping to the next quad where the box starts in an odd one
  assign quad_column[0] = request_x[5:2] + {3'd0, request_x[1]};
  assign quad_column[1] = request_x[5:2];
  assign quad_row[0] = request_y[5:2] + {3'd0, request_y[1]};
  assign quad_row[1] = request_y[5:2];

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_valid[b] = stage_valid[0] & request_test & (|box_mask[b]);
    assign read_address[b] = {quad_row[b / 2], quad_column[b % 2]};
  end

  // Stage the compare while the banks read
  occ_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_test <= request_test;
    compare_mask <= box_mask;
    compare_depth <= request_depth;
  end

  // Compare the depth with every cell of the box in parallel
  for (genvar b = 0; b < 4; b++) begin : g_compare
    for (genvar f = 0; f < 4; f++) begin : g_field
      assign cell_clear[b][f] = ~compare_mask[b][f] | (compare_depth > read_data[b][16 * f +: 16]);
    end
  end

  assign occluded = compare_test & (&cell_clear);

  // Queue the responses
  assign response_pop = cull_rsp_valid & cull_rsp_ready;
  assign queue_count_next = queue_count + 3'(stage_valid[1]) - 3'(response_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_entry <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      cull_rsp_valid <= 1'b0;
    end else begin
      if (stage_valid[1]) begin
        response_entry[write_pointer] <= occluded;
        write_pointer <= write_pointer + 2'd1;
      end
      if (response_pop)
        read_pointer <= read_pointer + 2'd1;
      queue_count <= queue_count_next;
      cull_rsp_valid <= queue_count_next != 3'd0;
    end
  end

  assign cull_rsp_occluded = response_entry[read_pointer];

  // Grant a request only while the queue can hold every response in flight, so that the pipeline never stalls
  assign outstanding_next = outstanding + 3'(accept) - 3'(response_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      cull_req_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      cull_req_ready <= port_enable & (outstanding_next < 3'd4);
    end
  end

endmodule
