// Pose and status transfer, core side

module occ_pose_cdc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pose_req,
  output logic              pose_ack,
  input  logic [15:0][17:0] transfer_coef,
  input  logic [1:0]        transfer_enables,
  input  logic              transfer_pose,
  input  logic              transfer_clear_error,
  output logic              pose_valid,
  output logic [15:0][17:0] pose_coef,
  output logic [1:0]        pose_enables,
  output logic              pose_arrived,
  output logic              pose_clear_error,
  output logic              enables_arrived,
  input  logic              pose_release,
  input  logic [49:0]       status_word,
  output logic              status_req,
  input  logic              status_ack,
  output logic [49:0]       status_data
);

  logic req_synced;
  logic capture;
  logic slot_clock;
  logic slot_full;
  logic slot_new;
  logic slot_pose;
  logic release_slot;
  logic status_ack_synced;
  logic status_load;

  // Follow the ring's request
  occ_sync2 u_req_sync (
    .clk      (clk),
    .data_in  (pose_req),
    .data_out (req_synced)
  );

  // Take a transfer only into an empty slot, so a pending pose is never overwritten
  assign capture = rst_n & req_synced & ~pose_ack & ~slot_full;

  // Decide on the captured copy in the cycle after capture, never on the ring's register
  assign release_slot = (slot_new & ~slot_pose) | pose_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_ack <= 1'b0;
      slot_full <= 1'b0;
      slot_new <= 1'b0;
    end else begin
      pose_ack <= capture | (pose_ack & req_synced);
      slot_full <= capture | (slot_full & ~release_slot);
      slot_new <= capture;
    end
  end

  // Capture the transfer register while the ring holds it stable
  occ_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    pose_coef <= transfer_coef;
    pose_enables <= transfer_enables;
    slot_pose <= transfer_pose;
    pose_clear_error <= transfer_clear_error;
  end

  // Report what the slot holds
  assign pose_valid = slot_full & ~slot_new & slot_pose;
  assign pose_arrived = slot_new & slot_pose;
  assign enables_arrived = slot_new & ~slot_pose;

  // Follow the ring's status acknowledge
  occ_sync2 u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_synced)
  );

  // Send a fresh status word whenever the previous handshake has finished
  assign status_load = ~status_req & ~status_ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= status_load | (status_req & ~status_ack_synced);
    end
  end

  // Hold the word without reset, so a reset never changes it under an open request
  always_ff @(posedge clk) begin
    if (rst_n && status_load) begin
      status_data <= status_word;
    end
  end

endmodule
