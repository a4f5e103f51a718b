diff --git a/tb/nara_occ_tb.sv b/tb/nara_occ_tb.sv
index fce2058..4bbdfed 100644
--- a/tb/nara_occ_tb.sv
+++ b/tb/nara_occ_tb.sv
@@ -4,7 +4,7 @@
 
 module nara_occ_tb;
 
-  localparam int CASES = 13;
+  localparam int CASES = 14;
   localparam int BEATS = 8192;
   localparam int CELLS = 4096;
   localparam int IDENTITY = 0;
@@ -20,6 +20,8 @@ module nara_occ_tb;
   localparam int FRAME_C = 10;
   localparam int STEERED = 11;
   localparam int STEERED_FLIP = 12;
+  localparam int MARGIN = 13;
+  localparam int PROBES = 1024;
 
   localparam logic [5:0] ADDR_CONTROL = 6'h10;
   localparam logic [5:0] ADDR_COMMIT = 6'h11;
@@ -113,20 +115,29 @@ module nara_occ_tb;
     int tlast_beat;
   } segment_t;
 
+  typedef enum int {TAG_NONE, TAG_BEHIND, TAG_PROBE} tag_t;
+
   typedef struct {
     logic [5:0]  x;
     logic [5:0]  y;
     logic        wide;
     logic        tall;
     logic [15:0] depth;
+    tag_t        tag;
   } request_t;
 
   typedef struct {
-    request_t request;
-    bit       expect_occluded;
-    bit       dont_care;
-    bit       in_reset;
-    longint   accept_cycle;
+    longint accept_cycle;
+    bit     occluded;
+  } probe_result_t;
+
+  typedef struct {
+    request_t    request;
+    logic [15:0] margin;
+    bit          expect_occluded;
+    bit          dont_care;
+    bit          in_reset;
+    longint      accept_cycle;
   } response_t;
 
   typedef struct {
@@ -157,7 +168,9 @@ module nara_occ_tb;
   logic [19:0]  pose_memory [0:CASES*16-1];
   logic [15:0]  grid_memory [0:CASES*CELLS-1];
   logic [31:0]  stats_memory [0:CASES*3-1];
+  logic [47:0]  probe_memory [0:PROBES-1];
   bit           case_loaded [CASES];
+  string        case_root;
 
   // Run settings
   string       test_name;
@@ -177,8 +190,10 @@ module nara_occ_tb;
   int          sweep_case;
   int          sweep_samples;
   bit          sweep_busy;
+  bit          sweep_behind;
   int          coefficient_count;
   int          grid_side;
+  logic [15:0] run_margin;
 
   // Core-side state
   longint      core_cycle;
@@ -204,6 +219,7 @@ module nara_occ_tb;
   int          current_grid;
   int          cull_model;
   request_t    cull_queue [$];
+  tag_t        cull_tag;
   longint      cull_presented;
   longint      cull_accepted;
   int          cull_background_percent;
@@ -217,6 +233,18 @@ module nara_occ_tb;
   bit          rsp_stalled_occluded;
   longint      latency_exact_checks;
   int          latency_max_seen;
+  logic [15:0] margin_model;
+  bit          src_tready_seen;
+  int          tready_falls;
+  longint      tready_fall_cycle;
+  int          tready_low_cycles;
+  bit          apply_known;
+  longint      apply_offset;
+  bit          probe_on;
+  request_t    probe_request;
+  probe_result_t probe_log [$];
+  longint      behind_count;
+  longint      behind_occluded;
 
   // Ring-side state
   longint      ring_cycle;
@@ -410,6 +438,15 @@ module nara_occ_tb;
       if (!cull_grid_valid && grid_valid_seen)
         grid_falls++;
     end
+    // Count the falls of src_tready, which mark a pose broadcast in idle
+    if (armed && rst_n && core_high_edges > 2 && src_tready_seen && !src_tready) begin
+      tready_falls++;
+      tready_fall_cycle = core_cycle;
+    end
+    if (armed && rst_n && core_high_edges > 2 && !src_tready_seen && src_tready)
+      tready_low_cycles = int'(core_cycle - tready_fall_cycle);
+    src_tready_seen = src_tready && rst_n;
+
     if (cull_grid_valid && !grid_valid_seen)
       grid_open = 1'b1;
     if (!cull_grid_valid)
@@ -425,8 +462,10 @@ module nara_occ_tb;
       request.wide = cull_req_wide;
       request.tall = cull_req_tall;
       request.depth = cull_req_depth;
+      request.tag = cull_tag;
       response.request = request;
       response.accept_cycle = core_cycle;
+      response.margin = margin_model;
       response.in_reset = !rst_n;
       response.dont_care = 1'b0;
       response.expect_occluded = 1'b0;
@@ -434,7 +473,8 @@ module nara_occ_tb;
         if (current_grid < 0 || cull_model > 1)
           response.dont_care = 1'b1;
         else
-          response.expect_occluded = cull_model == 1 && int'(request.depth) > box_maximum(current_grid, request);
+          response.expect_occluded = cull_model == 1 &&
+                                     int'(request.depth) > box_maximum(current_grid, request) + int'(margin_model);
       end
       rsp_queue.push_back(response);
     end
@@ -454,14 +494,21 @@ module nara_occ_tb;
           rsp_checked++;
           if (cull_rsp_occluded != response.expect_occluded) begin
             rsp_mismatches++;
-            fail($sformatf("request %s accepted at cycle %0d: expected %s, seen %s (box maximum %s)",
+            fail($sformatf("request %s accepted at cycle %0d: expected %s, seen %s (box maximum %s, margin 0x%04x)",
                            request_text(response.request), response.accept_cycle,
                            response.expect_occluded ? "occluded" : "not occluded",
                            cull_rsp_occluded ? "occluded" : "not occluded",
                            current_grid >= 0 ? $sformatf("0x%04x", box_maximum(current_grid, response.request)) :
-                           "unknown"));
+                           "unknown", response.margin));
           end
         end
+        if (response.request.tag == TAG_BEHIND) begin
+          behind_count++;
+          if (cull_rsp_occluded)
+            behind_occluded++;
+        end
+        if (response.request.tag == TAG_PROBE)
+          probe_log.push_back('{response.accept_cycle, cull_rsp_occluded});
         if (!response.in_reset && rst_n) begin
           if (latency < 3)
             fail($sformatf("response %0d cycles after its request, below 3", latency));
@@ -529,12 +576,16 @@ module nara_occ_tb;
       if (cull_queue.size() != 0) begin
         request = cull_queue.pop_front();
         cull_presented++;
+      end else if (probe_on) begin
+        request = probe_request;
+        cull_presented++;
       end else if (cull_background_percent != 0 && random_below(100) < cull_background_percent) begin
         request.x = 6'(random_below(64));
         request.y = 6'(random_below(64));
         request.wide = random_below(2) == 0;
         request.tall = random_below(2) == 0;
         request.depth = random_below(4) == 0 ? 16'hFFFF : 16'(random_next());
+        request.tag = TAG_NONE;
         cull_presented++;
       end else begin
         request.x = 6'(random_next());
@@ -542,8 +593,10 @@ module nara_occ_tb;
         request.wide = 1'b0;
         request.tall = 1'b0;
         request.depth = 16'(random_next());
+        request.tag = TAG_NONE;
       end
       cull_req_valid = cull_presented != cull_accepted;
+      cull_tag = request.tag;
       cull_req_x = request.x;
       cull_req_y = request.y;
       cull_req_wide = request.wide;
@@ -720,7 +773,7 @@ module nara_occ_tb;
     if (address < ADDR_CONTROL)
       shadow_model[address] = data;
     else if (address == ADDR_CONTROL)
-      shadow_model[16] = data & 18'h3;
+      shadow_model[16] = data;
   endtask
 
   task automatic reg_read(logic [5:0] address, output logic [17:0] data, output bit lost);
@@ -803,10 +856,10 @@ module nara_occ_tb;
     end
   endtask
 
-  task automatic commit_pose(int case_id, logic [1:0] control, logic [2:0] commit_bits);
+  task automatic commit_pose(int case_id, logic [1:0] control, logic [2:0] commit_bits, logic [15:0] margin = 16'h0);
     for (int i = 0; i < coefficient_count; i++)
       reg_write(6'(i), pose_word(case_id, i));
-    reg_write(ADDR_CONTROL, {16'h0, control});
+    reg_write(ADDR_CONTROL, {margin, control});
     reg_write(ADDR_COMMIT, {15'h0, commit_bits});
   endtask
 
@@ -816,15 +869,18 @@ module nara_occ_tb;
   endtask
 
   // Commit in idle and wait until the core has applied the pose
-  task automatic commit_and_apply(int case_id, logic [1:0] control, logic [2:0] commit_bits);
-    if (cull_model != int'(control[1]))
+  // A pose without warp_enable is pending only until its broadcast has ended, so its margin is in force then.
+  task automatic commit_and_apply(int case_id, logic [1:0] control, logic [2:0] commit_bits,
+                                  logic [15:0] margin = 16'h0);
+    if (cull_model != int'(control[1]) || (control[1] && margin_model != margin))
       cull_model = 2;
-    commit_pose(case_id, control, commit_bits);
+    commit_pose(case_id, control, commit_bits, margin);
     wait_transfer_closed($sformatf("commit of %s", case_names[case_id]));
     repeat (20) @(posedge ring_clk);
-    wait_register(ADDR_STATUS, (control[0] ? STATUS_POSE_PENDING : 18'h0) | STATUS_ENABLES_WANTED | STATUS_WARP |
-                  STATUS_CULL, STATUS_POSE_PENDING | {4'h0, control, 12'h0}, 400,
+    wait_register(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_ENABLES_WANTED | STATUS_WARP | STATUS_CULL,
+                  (control[0] ? STATUS_POSE_PENDING : 18'h0) | {4'h0, control, 12'h0}, 400,
                   $sformatf("pose of %s applied", case_names[case_id]));
+    margin_model = margin;
     cull_model = int'(control[1]);
   endtask
 
@@ -847,10 +903,19 @@ module nara_occ_tb;
   task automatic load_case(int case_id);
     string folder;
     int    far_cells;
+    int    file;
+    int    probes;
     if (case_loaded[case_id])
       return;
-    folder = {"tests/cases/", case_names[case_id], "/"};
+    folder = {case_root, case_names[case_id], "/"};
     note($sformatf("reading %s", folder));
+    file = $fopen({folder, "depth.hex"}, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot read %sdepth.hex", folder));
+      $display("BENCH FAIL");
+      $finish;
+    end
+    $fclose(file);
     $readmemh({folder, "depth.hex"}, depth_memory, case_id*BEATS, case_id*BEATS + BEATS - 1);
     $readmemh({folder, "pose.hex"}, pose_memory, case_id*16, case_id*16 + 15);
     $readmemh({folder, "grid.hex"}, grid_memory, case_id*CELLS, case_id*CELLS + CELLS - 1);
@@ -869,6 +934,20 @@ module nara_occ_tb;
       if (grid_memory[case_id*CELLS + i] == 16'h0000)
         fail($sformatf("%s: grid.hex holds zero at cell %0d", case_names[case_id], i));
     check_translation(case_id);
+
+    // Read the model's margin probes, which end at the first line with bit 3 set
+    if (case_id == MARGIN) begin
+      foreach (probe_memory[i])
+        probe_memory[i] = '1;
+      $readmemh({folder, "probes.hex"}, probe_memory);
+      probes = 0;
+      while (probes < PROBES && !probe_memory[probes][3])
+        probes++;
+      if (probes == 0)
+        fail($sformatf("%sprobes.hex holds no request", folder));
+      else
+        note($sformatf("%s: %0d probes from the model", case_names[case_id], probes));
+    end
   endtask
 
   // Compute the grid of an identity or whole-cell shift without the warp arithmetic
@@ -1012,25 +1091,41 @@ module nara_occ_tb;
     request.wide = wide;
     request.tall = tall;
     request.depth = 16'(depth);
+    request.tag = TAG_NONE;
     return request;
   endfunction
 
-  // Query a box at its maximum, one above it, and at a random depth
+  // Query a box at its maximum plus the margin and one above
+  // A sum above 0xFFFF is asked at far and at one above the sum's low 16 bits, which a wrapped sum would occlude.
   function automatic int queue_box(int case_id, int x, int y, bit wide, bit tall);
     request_t request;
-    int       maximum;
+    int       total;
     request = make_request(x, y, wide, tall, 0);
-    maximum = box_maximum(case_id, request);
-    request.depth = 16'(maximum);
+    total = box_maximum(case_id, request) + int'(margin_model);
+    if (total > 65535) begin
+      request.depth = 16'hFFFF;
+      cull_queue.push_back(request);
+      request.depth = 16'(total + 1);
+      cull_queue.push_back(request);
+      return 2;
+    end
+    request.depth = 16'(total);
     cull_queue.push_back(request);
-    if (maximum < 65535) begin
-      request.depth = 16'(maximum + 1);
+    if (total < 65535) begin
+      request.depth = 16'(total + 1);
       cull_queue.push_back(request);
       return 2;
     end
     return 1;
   endfunction
 
+  function automatic int find_cell(int case_id, int value);
+    for (int index = 0; index < CELLS; index++)
+      if (grid_cell(case_id, index % 64, index / 64) == value)
+        return index;
+    return -1;
+  endfunction
+
   // Check the cull grid through the cull port, every cell or a random sample
   task automatic sweep(int case_id, int samples);
     sweep_case = case_id;
@@ -1048,7 +1143,10 @@ module nara_occ_tb;
     int       case_id;
     int       x;
     int       y;
+    int       depth;
+    int unsigned behind_state;
     request_t boxes [$];
+    request_t request;
     forever begin
       while (!sweep_busy)
         @(posedge clk);
@@ -1100,6 +1198,24 @@ module nara_occ_tb;
                                           random_below(2) == 0, int'(random_below(65536))));
         queued++;
       end
+
+      // Ask every cell short of far once at 1 to 2048 behind it
+      // The depths come from a generator of their own, so that every run asks the same requests.
+      if (sweep_behind) begin
+        behind_state = 32'h2545F491;
+        for (int index = 0; index < CELLS; index++) begin
+          behind_state = behind_state ^ (behind_state << 13);
+          behind_state = behind_state ^ (behind_state >> 17);
+          behind_state = behind_state ^ (behind_state << 5);
+          if (grid_cell(case_id, index % 64, index / 64) == 65535)
+            continue;
+          depth = grid_cell(case_id, index % 64, index / 64) + 1 + int'(behind_state % 2048);
+          request = make_request(index % 64, index / 64, 1'b0, 1'b0, depth > 65535 ? 65535 : depth);
+          request.tag = TAG_BEHIND;
+          cull_queue.push_back(request);
+          queued++;
+        end
+      end
       wait_cull_idle(queued * 8 + 2000);
       if (grid_falls != falls_before)
         fail($sformatf("cull_grid_valid fell during the sweep of %s", case_names[case_id]));
@@ -1123,6 +1239,149 @@ module nara_occ_tb;
     note($sformatf("%0d requests answered, %0d checked", count, rsp_checked - checked_before));
   endtask
 
+  // Ask the model's probes of one margin, which must also agree with grid.hex and the margin
+  task automatic run_probes(logic [15:0] margin);
+    request_t request;
+    int       count;
+    int       occluded;
+    longint   checked_before;
+    longint   mismatches_before;
+    checked_before = rsp_checked;
+    mismatches_before = rsp_mismatches;
+    if (cull_model != 1 || margin_model != margin)
+      fail($sformatf("probes of margin 0x%04x asked with margin 0x%04x in force", margin, margin_model));
+    count = 0;
+    occluded = 0;
+    for (int i = 0; i < PROBES && !probe_memory[i][3]; i++) begin
+      if (probe_memory[i][47:32] != margin)
+        continue;
+      request = make_request(int'(probe_memory[i][9:4]), int'(probe_memory[i][15:10]), probe_memory[i][0],
+                             probe_memory[i][1], int'(probe_memory[i][31:16]));
+      if (probe_memory[i][2] != (int'(request.depth) > box_maximum(MARGIN, request) + int'(margin)))
+        fail($sformatf("probes.hex answers %s with %0d at margin 0x%04x, against grid.hex", request_text(request),
+                       probe_memory[i][2], margin));
+      cull_queue.push_back(request);
+      count++;
+      occluded += int'(probe_memory[i][2]);
+    end
+    if (count == 0)
+      fail($sformatf("probes.hex has no request for margin 0x%04x", margin));
+    wait_cull_idle(count * 8 + 2000);
+    note($sformatf("margin 0x%04x: %0d probes, %0d occluded in the model, %0d checked, %0d mismatches", margin, count,
+                   occluded, rsp_checked - checked_before, rsp_mismatches - mismatches_before));
+  endtask
+
+  // Commit new enables and margin in idle, with one probe in every cycle around the broadcast
+  // The apply cycle is counted from the fall of src_tready, which is high before the broadcast because
+  // warp_enable is clear. A step that changes cull_enable alone measures it, and every other step must then show
+  // its answer change at exactly that cycle, because the margin changes with the enables.
+  task automatic apply_step(bit warp, bit cull, logic [15:0] margin, int probe_cell, int depth, bit measure);
+    request_t    request;
+    int          falls;
+    int          waited;
+    int          grid_value;
+    bit          old_answer;
+    bit          new_answer;
+    bit          expected;
+    bit          old_cull;
+    logic [15:0] old_margin;
+    longint      switch_cycle;
+    longint      apply;
+    longint      previous;
+    int          wrong;
+    int          around;
+    grid_value = grid_cell(MARGIN, probe_cell % 64, probe_cell / 64);
+    old_cull = cull_model == 1;
+    old_margin = margin_model;
+    old_answer = old_cull && depth > grid_value + int'(old_margin);
+    new_answer = cull && depth > grid_value + int'(margin);
+    if (measure && old_answer == new_answer)
+      fail("an apply measurement needs a probe whose answer changes");
+    request = make_request(probe_cell % 64, probe_cell / 64, 1'b0, 1'b0, depth);
+    request.tag = TAG_PROBE;
+    probe_request = request;
+    probe_log.delete();
+    cull_model = 2;
+    probe_on = 1'b1;
+    repeat (4) @(posedge clk);
+
+    falls = tready_falls;
+    reg_write(ADDR_CONTROL, {margin, cull, warp});
+    reg_write(ADDR_COMMIT, 18'h1);
+    waited = 0;
+    while (tready_falls == falls && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    repeat (60) @(posedge clk);
+    probe_on = 1'b0;
+    wait_cull_idle(2000);
+    if (tready_falls != falls + 1) begin
+      fail($sformatf("src_tready fell %0d times for one broadcast, so the apply cycle has no mark",
+                     tready_falls - falls));
+      return;
+    end
+
+    // Find the switch, and require a probe in every cycle around it
+    switch_cycle = -1;
+    previous = -1;
+    foreach (probe_log[i]) begin
+      if (switch_cycle < 0 && probe_log[i].occluded == new_answer && old_answer != new_answer)
+        switch_cycle = probe_log[i].accept_cycle;
+      if (previous >= 0 && probe_log[i].accept_cycle != previous + 1 &&
+          probe_log[i].accept_cycle > tready_fall_cycle - 30 && previous < tready_fall_cycle + 50)
+        fail($sformatf("no probe accepted between cycles %0d and %0d", previous, probe_log[i].accept_cycle));
+      previous = probe_log[i].accept_cycle;
+    end
+    if (measure) begin
+      if (switch_cycle < 0) begin
+        fail($sformatf("cull_enable %0d never took effect", cull));
+        return;
+      end
+      if (apply_known && switch_cycle - tready_fall_cycle != apply_offset)
+        fail($sformatf("cull_enable %0d took effect %0d cycles after src_tready fell, earlier %0d", cull,
+                       switch_cycle - tready_fall_cycle, apply_offset));
+      apply_offset = switch_cycle - tready_fall_cycle;
+      apply_known = 1'b1;
+      note($sformatf("cull_enable %0d applied at cycle %0d, %0d cycles after src_tready fell for %0d cycles", cull,
+                     switch_cycle, apply_offset, tready_low_cycles));
+    end else if (!apply_known) begin
+      fail("margin step before the apply cycle was measured");
+      return;
+    end
+
+    // Check every probe against the state in force at its accept edge
+    apply = tready_fall_cycle + apply_offset;
+    wrong = 0;
+    around = 0;
+    foreach (probe_log[i]) begin
+      expected = probe_log[i].accept_cycle >= apply ? new_answer : old_answer;
+      if (probe_log[i].accept_cycle >= apply - 1 && probe_log[i].accept_cycle <= apply + 1)
+        around++;
+      if (probe_log[i].occluded != expected) begin
+        wrong++;
+        rsp_mismatches++;
+        fail($sformatf("probe depth 0x%04x at cell (%0d, %0d), G 0x%04x, accepted %0d cycles from the apply cycle: %s, expected %s (cull_enable %0d to %0d, margin 0x%04x to 0x%04x)",
+                       depth, probe_cell % 64, probe_cell / 64, grid_value, probe_log[i].accept_cycle - apply,
+                       probe_log[i].occluded ? "occluded" : "not occluded", expected ? "occluded" : "not occluded",
+                       old_cull, cull, old_margin, margin));
+      end
+    end
+    rsp_checked += probe_log.size();
+    if (around != 3)
+      fail($sformatf("%0d probes in the apply cycle and the cycles either side, expected 3", around));
+    note($sformatf("cull_enable %0d to %0d with margin 0x%04x to 0x%04x, depth 0x%04x on G 0x%04x: %0d probes, %0d wrong, %s before cycle %0d and %s from it",
+                   old_cull, cull, old_margin, margin, depth, grid_value, probe_log.size(), wrong,
+                   old_answer ? "occluded" : "not occluded", apply, new_answer ? "occluded" : "not occluded"));
+
+    // Wait for the broadcast to end
+    wait_register(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING, 18'h0, 400, "apply step transfer closed");
+    wait_register(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_WARP | STATUS_CULL,
+                  (warp ? STATUS_POSE_PENDING : 18'h0) | {4'h0, cull, warp, 12'h0}, 400, "apply step enables");
+    cull_model = int'(cull);
+    margin_model = margin;
+  endtask
+
   // Reset pulses at a random phase, of the minimum length unless stated
   task automatic core_reset_pulse(int cycles);
     @(posedge clk);
@@ -1229,7 +1488,7 @@ module nara_occ_tb;
     reg_write(ADDR_CONTROL, 18'h3FFFF);
     reg_expect(6'h2A, 18'h0, "unused address");
     reg_expect(6'h3F, 18'h0, "unused address");
-    reg_expect(ADDR_CONTROL, 18'h3, "control");
+    reg_expect(ADDR_CONTROL, 18'h3FFFF, "control");
     reg_write(ADDR_CONTROL, 18'h0);
     reg_expect(ADDR_EVICTIONS, 18'h0, "eviction_count after reset");
     reg_expect(ADDR_WARP_CYCLES, 18'h0, "warp_cycles after reset");
@@ -1275,7 +1534,7 @@ module nara_occ_tb;
     if (test_name == "workload") begin
       phase = "workload";
       ring_background_percent = 10;
-      commit_and_apply(WORKLOAD, 2'b11, 3'b001);
+      commit_and_apply(WORKLOAD, 2'b11, 3'b001, run_margin);
       expected_frames.push_back(WORKLOAD);
       send_frame(WORKLOAD);
       wait_accepted(1, 2000, "beat 0 of the workload");
@@ -1284,7 +1543,9 @@ module nara_occ_tb;
       wait_grid(1, 30000, "workload");
       $display("FIGURE grid_valid_ns %0d", longint'($realtime));
       wait_source_done(100, "workload");
+      sweep_behind = 1'b1;
       sweep(WORKLOAD, 0);
+      sweep_behind = 1'b0;
       expect_counters(WORKLOAD, 1);
 
       // Read the figures once the status copy has settled
@@ -1295,6 +1556,13 @@ module nara_occ_tb;
         fail($sformatf("warp_cycles changed from %0d to %0d after the frame", warp_cycles, again));
       $display("FIGURE warp_cycles %0d", warp_cycles);
       $display("FIGURE evictions %0d", evictions);
+      if (behind_count != CELLS - int'(stats_memory[WORKLOAD*3 + 2]))
+        fail($sformatf("%0d requests behind the grid were answered, for %0d cells short of far", behind_count,
+                       CELLS - int'(stats_memory[WORKLOAD*3 + 2])));
+      $display("FIGURE cull_margin %0d", run_margin);
+      $display("FIGURE occluded_fraction %0.4f", real'(behind_occluded) / real'(behind_count));
+      note($sformatf("margin 0x%04x: %0d of %0d requests 1 to 2048 behind the grid occluded", run_margin,
+                     behind_occluded, behind_count));
       note($sformatf("beat 0 to cull_grid_valid: %0d cycles", grid_rise_cycle - start_cycle));
       if (warp_cycles > 18'd8300)
         fail($sformatf("warp_cycles %0d is above the goal of 8300", warp_cycles));
@@ -1936,6 +2204,165 @@ module nara_occ_tb;
     end
   end
 
+  // The cull margin against the model's probes, the control register and the cycle in which a margin applies
+  initial begin : test_margin
+    logic [17:0] word;
+    logic [15:0] margins [5];
+    int          probe_cell;
+    while (!test_go)
+      @(posedge clk);
+    if (test_name == "margin") begin
+      ring_background_percent = 10;
+      ring_background_reads = 1'b1;
+      cull_background_percent = 10;
+
+      // Reads of control return all 18 bits
+      phase = "control register";
+      reg_expect(ADDR_CONTROL, 18'h0, "control after reset");
+      for (int i = 0; i < 6; i++) begin
+        word = 18'(random_next());
+        reg_write(ADDR_CONTROL, word);
+        reg_expect(ADDR_CONTROL, word, "control read back");
+      end
+      reg_write(ADDR_CONTROL, 18'h3FFFC);
+      reg_expect(ADDR_CONTROL, 18'h3FFFC, "control with every margin bit set");
+
+      // Margin 0 answers as release 1.1
+      phase = "margin 0";
+      run_frame(MARGIN, 0, 1);
+      run_probes(16'h0);
+
+      // Commit each margin without warp_enable, so that no frame is needed
+      margins = '{16'h0001, 16'h0400, 16'h8000, 16'hFFFE, 16'hFFFF};
+      foreach (margins[i]) begin
+        phase = $sformatf("margin 0x%04x", margins[i]);
+        commit_and_apply(MARGIN, 2'b10, 3'b001, margins[i]);
+        reg_expect(ADDR_CONTROL, {margins[i], 2'b10}, "control after the commit");
+        run_probes(margins[i]);
+        sweep(MARGIN, 300);
+      end
+
+      // Measure the apply cycle by cull_enable alone, then change the margin around it
+      phase = "apply cycle";
+      cull_background_percent = 0;
+      probe_cell = find_cell(MARGIN, 16'h3000);
+      if (probe_cell < 0)
+        fail("grid.hex of margin has no cell of 0x3000");
+      commit_and_apply(MARGIN, 2'b00, 3'b001, 16'h0400);
+      apply_step(1'b0, 1'b1, 16'h0400, probe_cell, 16'h3401, 1'b1);
+      apply_step(1'b0, 1'b0, 16'h0400, probe_cell, 16'h3401, 1'b1);
+
+      // Steps whose answer changes, and steps whose answer stays but would change for one cycle if the margin
+      // came a cycle late or early
+      apply_step(1'b0, 1'b1, 16'h0000, probe_cell, 16'h3200, 1'b0);
+      apply_step(1'b0, 1'b1, 16'h0400, probe_cell, 16'h3200, 1'b0);
+      apply_step(1'b0, 1'b1, 16'h0000, probe_cell, 16'h3200, 1'b0);
+      apply_step(1'b0, 1'b0, 16'h0400, probe_cell, 16'h3200, 1'b0);
+      apply_step(1'b0, 1'b0, 16'h0000, probe_cell, 16'h3200, 1'b0);
+      apply_step(1'b0, 1'b1, 16'h0400, probe_cell, 16'h3200, 1'b0);
+      apply_step(1'b0, 1'b0, 16'h0000, probe_cell, 16'h3200, 1'b0);
+      apply_step(1'b0, 1'b1, 16'h0400, probe_cell, 16'h3401, 1'b1);
+
+      // End with a frame's own pose, which stays pending
+      apply_step(1'b1, 1'b1, 16'h0000, probe_cell, 16'h3200, 1'b0);
+      test_done = 1'b1;
+    end
+  end
+
+  // The margin through a held transfer and the holding register, the enables-only transfer and both resets alone
+  initial begin : test_margin_transfer
+    while (!test_go)
+      @(posedge clk);
+    if (test_name == "margin_transfer") begin
+      ring_background_percent = 10;
+      ring_background_reads = 1'b1;
+      cull_background_percent = 20;
+      rsp_stall_percent = 10;
+
+      phase = "margin 0x0100";
+      commit_and_apply(MARGIN, 2'b11, 3'b001, 16'h0100);
+      expected_frames.push_back(MARGIN);
+      send_frame(MARGIN);
+      wait_grid(1, 40000, "margin");
+      wait_source_done(100, "margin");
+      sweep(MARGIN, 300);
+      expect_counters(MARGIN, 1);
+
+      // Pose A is applied and pending, B waits in the open transfer and C in the holding register
+      phase = "margin in the holding register";
+      commit_and_apply(MARGIN, 2'b11, 3'b001, 16'h0200);
+      commit_pose(MARGIN, 2'b10, 3'b001, 16'h0300);
+      wait_register(ADDR_COMMIT, 18'hF, COMMIT_ALLOWED | COMMIT_OPEN, 200, "pose B held in the transfer");
+      commit_pose(MARGIN, 2'b10, 3'b001, 16'h0500);
+      reg_expect(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING, "pose C in the holding register");
+      reg_write(ADDR_CONTROL, {16'h0700, 2'b01});
+      reg_expect(ADDR_CONTROL, {16'h0700, 2'b01}, "control written after the commits");
+      sweep(MARGIN, 200);
+
+      // The frame uses A, then B and C are applied in turn
+      cull_model = 2;
+      expected_frames.push_back(MARGIN);
+      send_frame(MARGIN);
+      wait_grid(2, 40000, "margin with pose A");
+      wait_source_done(100, "margin with pose A");
+      wait_register(ADDR_COMMIT, 18'hF, COMMIT_ALLOWED, 400, "poses B and C transferred");
+      wait_register(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_ENABLES_WANTED | STATUS_WARP | STATUS_CULL, STATUS_CULL,
+                    400, "pose C applied");
+      cull_model = 1;
+      margin_model = 16'h0500;
+      sweep(MARGIN, 300);
+      expect_counters(MARGIN, 2);
+
+      // A core reset alone: the enables-only transfer brings C's enables
+      // The grid is invalid from a core reset until a frame, whose own pose brings a margin, so the margin of the
+      // enables-only transfer cannot be seen at the cull port.
+      phase = "core reset after the holding register";
+      core_reset_pulse(32);
+      wait_core_ready();
+      wait_enables(2'b10, "enables of pose C after the core reset");
+      cull_model = 1;
+      query_never_occluded(100);
+      commit_and_apply(MARGIN, 2'b11, 3'b001, 16'h0600);
+      expected_frames.push_back(MARGIN);
+      send_frame(MARGIN);
+      wait_grid(3, 40000, "margin after the core reset");
+      wait_source_done(100, "margin after the core reset");
+      sweep(MARGIN, 300);
+      expect_counters(MARGIN, 1);
+
+      // A ring reset alone leaves the margin in force and clears the last commit's
+      phase = "ring reset alone";
+      ring_background_reads = 1'b0;
+      wait_ring_drained();
+      ring_reset_pulse(8);
+      wait_ring_ready();
+      wait_ring_drained();
+      for (int i = 0; i < 17; i++)
+        shadow_model[i] = 18'h0;
+      ring_background_reads = 1'b1;
+      reg_expect(ADDR_CONTROL, 18'h0, "control after the ring reset");
+      wait_register(ADDR_STATUS, STATUS_GRID_VALID | STATUS_WARP | STATUS_CULL | STATUS_POSE_PENDING,
+                    STATUS_GRID_VALID | STATUS_WARP | STATUS_CULL, 200, "core state after the ring reset");
+      sweep(MARGIN, 300);
+
+      // Then a core reset: the enables-only transfer sends zero enables
+      phase = "core reset after the ring reset";
+      core_reset_pulse(32);
+      wait_core_ready();
+      wait_enables(2'b00, "zero enables after the ring reset and the core reset");
+      cull_model = 0;
+      query_never_occluded(100);
+      commit_and_apply(MARGIN, 2'b11, 3'b001, 16'h0000);
+      expected_frames.push_back(MARGIN);
+      send_frame(MARGIN);
+      wait_grid(4, 40000, "margin 0 after both resets");
+      wait_source_done(100, "margin 0 after both resets");
+      sweep(MARGIN, 0);
+      expect_counters(MARGIN, 1);
+      test_done = 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------------------------------------------
   // Main sequence
 
@@ -1961,12 +2388,19 @@ module nara_occ_tb;
     case_names[FRAME_C] = "frame_c";
     case_names[STEERED] = "steered";
     case_names[STEERED_FLIP] = "steered_flip";
+    case_names[MARGIN] = "margin";
 
     // Read the run's settings
     test_name = "workload";
     seed = 1;
     period_ns = 0.943;
+    run_margin = 16'h0;
+
+    // Read the patched copy's cases, which make writes beside the patched bench
+    case_root = "build/nara_occ_eco/src/tests/cases/";
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("margin=%d", run_margin));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
@@ -2064,6 +2498,19 @@ module nara_occ_tb;
     cull_model = 2;
     previous_rsp_cycle = -100;
     rsp_ready_history = '1;
+    margin_model = 16'h0;
+    src_tready_seen = 1'b0;
+    tready_falls = 0;
+    tready_fall_cycle = 0;
+    tready_low_cycles = 0;
+    apply_known = 1'b0;
+    apply_offset = 0;
+    probe_on = 1'b0;
+    probe_request = make_request(0, 0, 1'b0, 1'b0, 0);
+    cull_tag = TAG_NONE;
+    behind_count = 0;
+    behind_occluded = 0;
+    sweep_behind = 1'b0;
     for (int i = 0; i < 17; i++)
       shadow_model[i] = '0;
 
@@ -2103,6 +2550,8 @@ module nara_occ_tb;
       "steered": run_cases = '{STEERED, STEERED_FLIP};
       "evict_reset": run_cases = '{STEERED, STEERED_FLIP};
       "steered_ahead": run_cases = '{STEERED, STEERED_FLIP};
+      "margin": run_cases = '{MARGIN};
+      "margin_transfer": run_cases = '{MARGIN};
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
