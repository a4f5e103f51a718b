// Register ring node

module occ_ring_node (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_enable,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  output logic              ring_in_ready,
  input  logic [31:0]       ring_in_data,
  input  logic [3:0]        ring_in_node_id,
  output logic              ring_out_valid,
  input  logic              ring_out_ready,
  output logic [31:0]       ring_out_data,
  output logic              pose_req,
  input  logic              pose_ack,
  output logic [15:0][17:0] transfer_coef,
  output logic [1:0]        transfer_enables,
  output logic              transfer_pose,
  output logic              transfer_clear_error,
  input  logic              status_req,
  output logic              status_ack,
  input  logic [49:0]       status_word
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [5:0] ADDR_CONTROL = 6'h10;
  localparam logic [5:0] ADDR_COMMIT = 6'h11;
  localparam logic [5:0] ADDR_STATUS = 6'h12;
  localparam logic [5:0] ADDR_EVICTION = 6'h13;
  localparam logic [5:0] ADDR_WARP = 6'h14;

  logic              head_valid;
  logic              head_ready;
  logic [31:0]       head_data;
  logic [3:0]        head_node;
  logic [1:0]        head_op;
  logic [5:0]        head_address;
  logic [17:0]       head_value;
  logic              for_node;
  logic              is_write;
  logic              is_read;
  logic              write_fire;
  logic              forward_valid;
  logic              forward_ready;
  logic [31:0]       forward_data;
  logic [17:0]       read_value;

  logic [15:0][17:0] coef_shadow;
  logic [15:0]       coef_write;
  logic [15:0]       coef_clock;
  logic [1:0]        control_shadow;
  logic [1:0]        last_enables;
  logic              commit_write;
  logic              commit_request;
  logic              commit_overrun;

  logic              ack_synced;
  logic              transfer_open;
  logic              closing;
  logic              transfer_free;
  logic              holding_full;
  logic              load_from_holding;
  logic              load_from_commit;
  logic              load_enables;
  logic              transfer_load;
  logic              holding_load;
  logic              transfer_clock;
  logic              holding_clock;
  logic [15:0][17:0] holding_coef;
  logic [1:0]        holding_enables;
  logic              holding_clear_error;

  logic              status_req_synced;
  logic              status_capture;
  logic              status_fresh;
  logic [49:0]       status_shadow;
  logic              enables_wanted;

  // Input skid buffer
  occ_skid_buffer #(
    .WIDTH (32)
  ) u_in_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (port_enable),
    .in_valid    (ring_in_valid),
    .in_ready    (ring_in_ready),
    .in_data     (ring_in_data),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head_data)
  );

  // Decode the flit at the head
  assign head_node = head_data[31:28];
  assign head_op = head_data[27:26];
  assign head_address = head_data[25:20];
  assign head_value = head_data[17:0];
  assign for_node = head_node == ring_in_node_id;
  assign is_write = for_node & (head_op == OP_WRITE);
  assign is_read = for_node & (head_op == OP_READ);
  assign write_fire = head_valid & is_write;

  // Consume writes, answer reads in place, pass the rest on
  assign head_ready = is_write | forward_ready;
  assign forward_valid = head_valid & ~is_write;
  assign forward_data = is_read ? {ring_in_node_id, OP_RESPONSE, head_address, 2'b00, read_value} : head_data;

  // Output skid buffer
  occ_skid_buffer #(
    .WIDTH (32)
  ) u_out_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (1'b1),
    .in_valid    (forward_valid),
    .in_ready    (forward_ready),
    .in_data     (forward_data),
    .out_valid   (ring_out_valid),
    .out_ready   (ring_out_ready),
    .out_data    (ring_out_data)
  );

  // Read the register map
  always_comb begin
    read_value = 18'd0;
    if (head_address[5:4] == 2'b00) begin
      read_value = coef_shadow[head_address[3:0]];
    end else begin
      case (head_address)
        ADDR_CONTROL: read_value = {16'd0, control_shadow};
        ADDR_COMMIT: read_value = {14'd0, commit_overrun, holding_full, transfer_open, ~holding_full};
        ADDR_STATUS: read_value = {4'd0, status_shadow[13:0]};
        ADDR_EVICTION: read_value = status_shadow[31:14];
        ADDR_WARP: read_value = status_shadow[49:32];
        default: read_value = 18'd0;
      endcase
    end
  end

  // Write the coefficient shadows, each behind its own clock gate
  for (genvar i = 0; i < 16; i++) begin : g_coef
    assign coef_write[i] = write_fire & (head_address == 6'(i));

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_write[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (coef_clock[i])
    );

    logic [17:0] value;

    always_ff @(posedge coef_clock[i]) begin
      if (!rst_n) begin
        value <= 18'd0;
      end else begin
        value <= head_value;
      end
    end

    assign coef_shadow[i] = value;
  end

  // Write the control shadow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_shadow <= 2'b00;
    end else if (write_fire && head_address == ADDR_CONTROL) begin
      control_shadow <= head_value[1:0];
    end
  end

  // Decode the commit register
  assign commit_write = write_fire & (head_address == ADDR_COMMIT);
  assign commit_request = commit_write & head_value[0];

  // Follow the pose acknowledge
  occ_sync2 u_ack_sync (
    .clk      (clk),
    .data_in  (pose_ack),
    .data_out (ack_synced)
  );

  // A transfer closes when the acknowledge has fallen after the request. A new one opens only while
  // the acknowledge is low, so a stale acknowledge from the core after either reset is never taken.
  assign closing = transfer_open & ~pose_req & ~ack_synced;
  assign transfer_free = (~transfer_open | closing) & ~ack_synced;

  // Choose what the transfer register takes
  assign load_from_holding = transfer_free & holding_full;
  assign load_from_commit = transfer_free & ~holding_full & commit_request;
  assign load_enables = ~transfer_open & ~ack_synced & ~holding_full & ~commit_request & enables_wanted & status_fresh;
  assign transfer_load = load_from_holding | load_from_commit | load_enables;
  assign holding_load = commit_request & ~load_from_commit & (~holding_full | load_from_holding);

  // Track the transfer, the holding register and overruns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_open <= 1'b0;
      pose_req <= 1'b0;
      holding_full <= 1'b0;
      commit_overrun <= 1'b0;
      last_enables <= 2'b00;
    end else begin
      transfer_open <= transfer_load | (transfer_open & ~closing);
      pose_req <= transfer_load | (pose_req & ~ack_synced);
      holding_full <= holding_load | (holding_full & ~load_from_holding);
      commit_overrun <= (commit_request & holding_full & ~load_from_holding)
                      | (commit_overrun & ~(commit_write & head_value[2]));
      if (load_from_commit || holding_load) begin
        last_enables <= control_shadow;
      end
    end
  end

  // Load the transfer register
  occ_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    if (load_from_holding) begin
      transfer_coef <= holding_coef;
      transfer_enables <= holding_enables;
      transfer_pose <= 1'b1;
      transfer_clear_error <= holding_clear_error;
    end else if (load_from_commit) begin
      transfer_coef <= coef_shadow;
      transfer_enables <= control_shadow;
      transfer_pose <= 1'b1;
      transfer_clear_error <= head_value[1];
    end else begin
      transfer_coef <= coef_shadow;
      transfer_enables <= last_enables;
      transfer_pose <= 1'b0;
      transfer_clear_error <= 1'b0;
    end
  end

  // Load the holding register
  occ_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_load),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_coef <= coef_shadow;
    holding_enables <= control_shadow;
    holding_clear_error <= head_value[1];
  end

  // Take the core's status
  occ_sync2 u_status_req_sync (
    .clk      (clk),
    .data_in  (status_req),
    .data_out (status_req_synced)
  );

  assign status_capture = status_req_synced & ~status_ack;

  // A status word taken after a transfer has closed shows that transfer's effect, so only such a
  // word may ask for the enables again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status_fresh <= 1'b0;
      status_shadow <= 50'd0;
    end else begin
      status_ack <= status_capture | (status_ack & status_req_synced);
      status_fresh <= ~closing & (status_fresh | status_capture);
      if (status_capture) begin
        status_shadow <= status_word;
      end
    end
  end

  assign enables_wanted = status_shadow[11];

endmodule
