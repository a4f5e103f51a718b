diff --git a/rtl/nara_occ.sv b/rtl/nara_occ.sv
index cebd156..10ff5f1 100644
--- a/rtl/nara_occ.sv
+++ b/rtl/nara_occ.sv
@@ -45,6 +45,7 @@ module nara_occ (
   logic              pose_ack;
   logic [15:0][17:0] transfer_coef;
   logic [1:0]        transfer_enables;
+  logic [15:0]       transfer_margin;
   logic              transfer_pose;
   logic              transfer_clear_error;
   logic              status_req;
@@ -55,6 +56,7 @@ module nara_occ (
   logic              pose_valid;
   logic [15:0][17:0] pose_coef;
   logic [1:0]        pose_enables;
+  logic [15:0]       pose_margin;
   logic              pose_arrived;
   logic              pose_clear_error;
   logic              enables_arrived;
@@ -66,6 +68,7 @@ module nara_occ (
   logic              port_allow;
   logic              warp_enable;
   logic              cull_enable;
+  logic [15:0]       cull_margin;
   logic              fresh_pose;
   logic              hold;
   logic              frame_release;
@@ -169,6 +172,7 @@ module nara_occ (
     .pose_ack             (pose_ack),
     .transfer_coef        (transfer_coef),
     .transfer_enables     (transfer_enables),
+    .transfer_margin      (transfer_margin),
     .transfer_pose        (transfer_pose),
     .transfer_clear_error (transfer_clear_error),
     .status_req           (status_req),
@@ -185,11 +189,13 @@ module nara_occ (
     .pose_ack             (pose_ack),
     .transfer_coef        (transfer_coef),
     .transfer_enables     (transfer_enables),
+    .transfer_margin      (transfer_margin),
     .transfer_pose        (transfer_pose),
     .transfer_clear_error (transfer_clear_error),
     .pose_valid           (pose_valid),
     .pose_coef            (pose_coef),
     .pose_enables         (pose_enables),
+    .pose_margin          (pose_margin),
     .pose_arrived         (pose_arrived),
     .pose_clear_error     (pose_clear_error),
     .enables_arrived      (enables_arrived),
@@ -207,6 +213,7 @@ module nara_occ (
     .pose_valid          (pose_valid),
     .pose_coef           (pose_coef),
     .pose_enables        (pose_enables),
+    .pose_margin         (pose_margin),
     .pose_arrived        (pose_arrived),
     .pose_clear_error    (pose_clear_error),
     .enables_arrived     (enables_arrived),
@@ -235,6 +242,7 @@ module nara_occ (
     .fill_done           (fill_done),
     .cull_grid_valid     (cull_grid_valid),
     .cull_enable         (cull_enable),
+    .cull_margin         (cull_margin),
     .status_word         (status_word)
   );
 
@@ -688,6 +696,7 @@ module nara_occ (
     .port_enable       (core_port_enable),
     .grid_valid        (cull_grid_valid),
     .cull_enable       (cull_enable),
+    .cull_margin       (cull_margin),
     .cull_req_valid    (cull_req_valid),
     .cull_req_ready    (cull_req_ready),
     .cull_req_x        (cull_req_x),
diff --git a/rtl/occ_cull_port.sv b/rtl/occ_cull_port.sv
index 8bf2a97..4c3f013 100644
--- a/rtl/occ_cull_port.sv
+++ b/rtl/occ_cull_port.sv
@@ -7,6 +7,7 @@ module occ_cull_port (
   input  logic            port_enable,
   input  logic            grid_valid,
   input  logic            cull_enable,
+  input  logic [15:0]     cull_margin,
   input  logic            cull_req_valid,
   output logic            cull_req_ready,
   input  logic [5:0]      cull_req_x,
@@ -31,6 +32,8 @@ module occ_cull_port (
   logic            request_wide;
   logic            request_tall;
   logic [15:0]     request_depth;
+  logic [15:0]     request_margin;
+  logic [16:0]     depth_above_margin;
   logic            east_present;
   logic            south_present;
   logic [1:0]      east_x;
@@ -75,6 +78,7 @@ module occ_cull_port (
     request_wide <= cull_req_wide;
     request_tall <= cull_req_tall;
     request_depth <= cull_req_depth;
+    request_margin <= cull_margin;
   end
 
   // Track the request and compare stages
@@ -113,6 +117,11 @@ module occ_cull_port (
     assign read_address[b] = {quad_row[b / 2], quad_column[b % 2]};
   end
 
+  // Subtract the margin from the depth
+  // Use the request's own copy of the margin, because the applied margin can change at the edge that accepts
+  // the request. A borrow clears the test bit, since a depth below the margin never occludes.
+  assign depth_above_margin = {1'b0, request_depth} - {1'b0, request_margin};
+
   // Stage the compare while the banks read
   occ_clock_gate u_compare_gate (
     .clk         (clk),
@@ -122,9 +131,9 @@ module occ_cull_port (
   );
 
   always_ff @(posedge compare_clock) begin
-    compare_test <= request_test;
+    compare_test <= request_test & ~depth_above_margin[16];
     compare_mask <= box_mask;
-    compare_depth <= request_depth;
+    compare_depth <= depth_above_margin[15:0];
   end
 
   // Compare the depth with every cell of the box in parallel
diff --git a/rtl/occ_frame_ctrl.sv b/rtl/occ_frame_ctrl.sv
index 5605ac3..e357c9d 100644
--- a/rtl/occ_frame_ctrl.sv
+++ b/rtl/occ_frame_ctrl.sv
@@ -6,6 +6,7 @@ module occ_frame_ctrl (
   input  logic              pose_valid,
   input  logic [15:0][17:0] pose_coef,
   input  logic [1:0]        pose_enables,
+  input  logic [15:0]       pose_margin,
   input  logic              pose_arrived,
   input  logic              pose_clear_error,
   input  logic              enables_arrived,
@@ -34,6 +35,7 @@ module occ_frame_ctrl (
   input  logic              fill_done,
   output logic              cull_grid_valid,
   output logic              cull_enable,
+  output logic [15:0]       cull_margin,
   output logic [49:0]       status_word
 );
 
@@ -174,11 +176,13 @@ module occ_frame_ctrl (
     if (!rst_n) begin
       warp_enable <= 1'b0;
       cull_enable <= 1'b0;
+      cull_margin <= 16'd0;
       enables_wanted <= 1'b1;
     end else begin
       if (broadcast_last || (enables_arrived && enables_wanted)) begin
         warp_enable <= pose_enables[0];
         cull_enable <= pose_enables[1];
+        cull_margin <= pose_margin;
       end
       if (pose_arrived || enables_arrived) begin
         enables_wanted <= 1'b0;
diff --git a/rtl/occ_pose_cdc.sv b/rtl/occ_pose_cdc.sv
index 329d880..9375ac6 100644
--- a/rtl/occ_pose_cdc.sv
+++ b/rtl/occ_pose_cdc.sv
@@ -8,11 +8,13 @@ module occ_pose_cdc (
   output logic              pose_ack,
   input  logic [15:0][17:0] transfer_coef,
   input  logic [1:0]        transfer_enables,
+  input  logic [15:0]       transfer_margin,
   input  logic              transfer_pose,
   input  logic              transfer_clear_error,
   output logic              pose_valid,
   output logic [15:0][17:0] pose_coef,
   output logic [1:0]        pose_enables,
+  output logic [15:0]       pose_margin,
   output logic              pose_arrived,
   output logic              pose_clear_error,
   output logic              enables_arrived,
@@ -69,6 +71,7 @@ module occ_pose_cdc (
   always_ff @(posedge slot_clock) begin
     pose_coef <= transfer_coef;
     pose_enables <= transfer_enables;
+    pose_margin <= transfer_margin;
     slot_pose <= transfer_pose;
     pose_clear_error <= transfer_clear_error;
   end
diff --git a/rtl/occ_ring_node.sv b/rtl/occ_ring_node.sv
index a8e12e7..0ccf8a8 100644
--- a/rtl/occ_ring_node.sv
+++ b/rtl/occ_ring_node.sv
@@ -16,6 +16,7 @@ module occ_ring_node (
   input  logic              pose_ack,
   output logic [15:0][17:0] transfer_coef,
   output logic [1:0]        transfer_enables,
+  output logic [15:0]       transfer_margin,
   output logic              transfer_pose,
   output logic              transfer_clear_error,
   input  logic              status_req,
@@ -52,7 +53,9 @@ module occ_ring_node (
   logic [15:0]       coef_write;
   logic [15:0]       coef_clock;
   logic [1:0]        control_shadow;
+  logic [15:0]       control_margin;
   logic [1:0]        last_enables;
+  logic [15:0]       last_margin;
   logic              commit_write;
   logic              commit_request;
   logic              commit_overrun;
@@ -71,6 +74,7 @@ module occ_ring_node (
   logic              holding_clock;
   logic [15:0][17:0] holding_coef;
   logic [1:0]        holding_enables;
+  logic [15:0]       holding_margin;
   logic              holding_clear_error;
 
   logic              status_req_synced;
@@ -131,7 +135,7 @@ module occ_ring_node (
       read_value = coef_shadow[head_address[3:0]];
     end else begin
       case (head_address)
-        ADDR_CONTROL: read_value = {16'd0, control_shadow};
+        ADDR_CONTROL: read_value = {control_margin, control_shadow};
         ADDR_COMMIT: read_value = {14'd0, commit_overrun, holding_full, transfer_open, ~holding_full};
         ADDR_STATUS: read_value = {4'd0, status_shadow[13:0]};
         ADDR_EVICTION: read_value = status_shadow[31:14];
@@ -169,8 +173,10 @@ module occ_ring_node (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       control_shadow <= 2'b00;
+      control_margin <= 16'd0;
     end else if (write_fire && head_address == ADDR_CONTROL) begin
       control_shadow <= head_value[1:0];
+      control_margin <= head_value[17:2];
     end
   end
 
@@ -205,6 +211,7 @@ module occ_ring_node (
       holding_full <= 1'b0;
       commit_overrun <= 1'b0;
       last_enables <= 2'b00;
+      last_margin <= 16'd0;
     end else begin
       transfer_open <= transfer_load | (transfer_open & ~closing);
       pose_req <= transfer_load | (pose_req & ~ack_synced);
@@ -213,6 +220,7 @@ module occ_ring_node (
                       | (commit_overrun & ~(commit_write & head_value[2]));
       if (load_from_commit || holding_load) begin
         last_enables <= control_shadow;
+        last_margin <= control_margin;
       end
     end
   end
@@ -229,16 +237,19 @@ module occ_ring_node (
     if (load_from_holding) begin
       transfer_coef <= holding_coef;
       transfer_enables <= holding_enables;
+      transfer_margin <= holding_margin;
       transfer_pose <= 1'b1;
       transfer_clear_error <= holding_clear_error;
     end else if (load_from_commit) begin
       transfer_coef <= coef_shadow;
       transfer_enables <= control_shadow;
+      transfer_margin <= control_margin;
       transfer_pose <= 1'b1;
       transfer_clear_error <= head_value[1];
     end else begin
       transfer_coef <= coef_shadow;
       transfer_enables <= last_enables;
+      transfer_margin <= last_margin;
       transfer_pose <= 1'b0;
       transfer_clear_error <= 1'b0;
     end
@@ -255,6 +266,7 @@ module occ_ring_node (
   always_ff @(posedge holding_clock) begin
     holding_coef <= coef_shadow;
     holding_enables <= control_shadow;
+    holding_margin <= control_margin;
     holding_clear_error <= head_value[1];
   end
 
