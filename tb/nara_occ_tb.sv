// Nara-OCC top-level testbench

`timescale 1ns/1ps

module nara_occ_tb;

  localparam int CASES = 13;
  localparam int BEATS = 8192;
  localparam int CELLS = 4096;
  localparam int IDENTITY = 0;
  localparam int SHIFT_EAST = 1;
  localparam int SHIFT_SOUTH = 2;
  localparam int SKY_YAW = 3;
  localparam int FAR_DEPTHS = 4;
  localparam int RECENTRE = 5;
  localparam int HOLES = 6;
  localparam int WORKLOAD = 7;
  localparam int FRAME_A = 8;
  localparam int FRAME_B = 9;
  localparam int FRAME_C = 10;
  localparam int STEERED = 11;
  localparam int STEERED_FLIP = 12;

  localparam logic [5:0] ADDR_CONTROL = 6'h10;
  localparam logic [5:0] ADDR_COMMIT = 6'h11;
  localparam logic [5:0] ADDR_STATUS = 6'h12;
  localparam logic [5:0] ADDR_EVICTIONS = 6'h13;
  localparam logic [5:0] ADDR_WARP_CYCLES = 6'h14;

  localparam logic [17:0] STATUS_GRID_VALID = 18'h00100;
  localparam logic [17:0] STATUS_POSE_PENDING = 18'h00200;
  localparam logic [17:0] STATUS_FRAMING_ERROR = 18'h00400;
  localparam logic [17:0] STATUS_ENABLES_WANTED = 18'h00800;
  localparam logic [17:0] STATUS_WARP = 18'h01000;
  localparam logic [17:0] STATUS_CULL = 18'h02000;

  localparam logic [17:0] COMMIT_ALLOWED = 18'h1;
  localparam logic [17:0] COMMIT_OPEN = 18'h2;
  localparam logic [17:0] COMMIT_HOLDING = 18'h4;
  localparam logic [17:0] COMMIT_OVERRUN = 18'h8;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         src_tvalid;
  logic         src_tready;
  logic [127:0] src_tdata;
  logic         src_tuser;
  logic         src_tlast;
  logic         cull_req_valid;
  logic         cull_req_ready;
  logic [5:0]   cull_req_x;
  logic [5:0]   cull_req_y;
  logic         cull_req_wide;
  logic         cull_req_tall;
  logic [15:0]  cull_req_depth;
  logic         cull_rsp_valid;
  logic         cull_rsp_ready;
  logic         cull_rsp_occluded;
  logic         cull_grid_valid;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [31:0]  ring_in_data;
  logic [3:0]   ring_in_node_id;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  nara_occ dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .src_tvalid        (src_tvalid),
    .src_tready        (src_tready),
    .src_tdata         (src_tdata),
    .src_tuser         (src_tuser),
    .src_tlast         (src_tlast),
    .cull_req_valid    (cull_req_valid),
    .cull_req_ready    (cull_req_ready),
    .cull_req_x        (cull_req_x),
    .cull_req_y        (cull_req_y),
    .cull_req_wide     (cull_req_wide),
    .cull_req_tall     (cull_req_tall),
    .cull_req_depth    (cull_req_depth),
    .cull_rsp_valid    (cull_rsp_valid),
    .cull_rsp_ready    (cull_rsp_ready),
    .cull_rsp_occluded (cull_rsp_occluded),
    .cull_grid_valid   (cull_grid_valid),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_in_node_id   (ring_in_node_id),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Bench records
  typedef struct {
    int case_id;
    int first_beat;
    int last_beat;
    int tuser_beat;
    int tlast_beat;
  } segment_t;

  typedef struct {
    logic [5:0]  x;
    logic [5:0]  y;
    logic        wide;
    logic        tall;
    logic [15:0] depth;
  } request_t;

  typedef struct {
    request_t request;
    bit       expect_occluded;
    bit       dont_care;
    bit       in_reset;
    longint   accept_cycle;
  } response_t;

  typedef struct {
    logic [31:0] flit;
    int          read_id;
    bit          check;
    logic [17:0] expect_data;
  } ring_item_t;

  typedef struct {
    ring_item_t item;
    bit         response;
  } ring_expect_t;

  typedef struct {
    int  frame_count;
    bit  grid_valid;
    bit  pose_pending;
    bit  framing_error;
    bit  enables_wanted;
    bit  warp_enable;
    bit  cull_enable;
  } status_t;

  // Test data
  string       case_names [CASES];
  logic [127:0] depth_memory [0:CASES*BEATS-1];
  logic [19:0]  pose_memory [0:CASES*16-1];
  logic [15:0]  grid_memory [0:CASES*CELLS-1];
  logic [31:0]  stats_memory [0:CASES*3-1];
  bit           case_loaded [CASES];

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         ring_phase_ns;
  int unsigned rng_state;
  int          error_count;
  string       phase;
  logic [3:0]  node_id;
  longint      watchdog_cycles;
  bit          test_go;
  int          run_cases [$];
  bit          test_done;
  int          sweep_case;
  int          sweep_samples;
  bit          sweep_busy;
  int          coefficient_count;
  int          grid_side;

  // Core-side state
  longint      core_cycle;
  int          core_low_edges;
  int          core_high_edges;
  int          core_reset_length;
  bit          armed;
  int          src_gap_percent;
  segment_t    src_segments [$];
  int          src_next_beat;
  longint      src_presented;
  longint      src_accepted;
  longint      frame_starts;
  longint      frame_start_cycle;
  longint      last_beat_cycle;
  bit [1:0]    check_grid_low;
  bit          grid_open;
  bit          grid_valid_seen;
  int          grid_rises;
  int          grid_falls;
  longint      grid_rise_cycle;
  int          expected_frames [$];
  int          current_grid;
  int          cull_model;
  request_t    cull_queue [$];
  longint      cull_presented;
  longint      cull_accepted;
  int          cull_background_percent;
  int          rsp_stall_percent;
  response_t   rsp_queue [$];
  longint      rsp_checked;
  longint      rsp_mismatches;
  longint      previous_rsp_cycle;
  logic [63:0] rsp_ready_history;
  bit          rsp_stalled;
  bit          rsp_stalled_occluded;
  longint      latency_exact_checks;
  int          latency_max_seen;

  // Ring-side state
  longint      ring_cycle;
  int          ring_low_edges;
  int          ring_high_edges;
  int          ring_reset_length;
  bit          ring_armed;
  ring_item_t  ring_queue [$];
  ring_item_t  ring_current;
  longint      ring_presented;
  longint      ring_accepted;
  ring_expect_t ring_expected [$];
  bit          ring_out_stalled;
  logic [31:0] ring_out_stalled_data;
  int          ring_out_stall_percent;
  logic [7:0]  ring_out_ready_history;
  int          ring_background_percent;
  bit          ring_background_reads;
  longint      ring_passed;
  longint      commit_accepts;
  longint      commit_accept_cycle;
  logic [17:0] shadow_model [0:16];
  int          next_read_id;
  bit          read_done [int];
  bit          read_lost [int];
  logic [17:0] read_data [int];

  // Random numbers
  function automatic int unsigned random_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_below(10000)) / 10000.0;
  endfunction

  // Report
  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[tb] ERROR at %s in %s: %s", now_text(), phase, message);
    if (error_count >= 20) begin
      $display("[tb] stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[tb] %s", message);
  endfunction

  // Grid lookups
  function automatic int grid_cell(int case_id, int x, int y);
    return int'(grid_memory[case_id*CELLS + y*64 + x]);
  endfunction

  function automatic int box_maximum(int case_id, request_t request);
    int maximum;
    int x;
    int y;
    x = int'(request.x);
    y = int'(request.y);
    maximum = grid_cell(case_id, x, y);
    if (request.wide && x < 63 && grid_cell(case_id, x + 1, y) > maximum)
      maximum = grid_cell(case_id, x + 1, y);
    if (request.tall && y < 63 && grid_cell(case_id, x, y + 1) > maximum)
      maximum = grid_cell(case_id, x, y + 1);
    if (request.wide && request.tall && x < 63 && y < 63 && grid_cell(case_id, x + 1, y + 1) > maximum)
      maximum = grid_cell(case_id, x + 1, y + 1);
    return maximum;
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("(x %0d, y %0d, wide %0d, tall %0d, depth 0x%04x)", request.x, request.y, request.wide,
                     request.tall, request.depth);
  endfunction

  function automatic logic [17:0] pose_word(int case_id, int index);
    return pose_memory[case_id*16 + index][17:0];
  endfunction

  function automatic int pose_value(int case_id, int index);
    logic [17:0] word;
    word = pose_word(case_id, index);
    return word[17] ? int'(word) - 262144 : int'(word);
  endfunction

  function automatic status_t decode_status(logic [17:0] word);
    status_t status;
    status.frame_count = int'(word[7:0]);
    status.grid_valid = word[8];
    status.pose_pending = word[9];
    status.framing_error = word[10];
    status.enables_wanted = word[11];
    status.warp_enable = word[12];
    status.cull_enable = word[13];
    return status;
  endfunction

  // Clock edges for resets, kept away from both clocks' edges
  function automatic real safe_offset_ns();
    return random_real(0.05, period_ns - 0.2);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Core monitor

  always @(posedge clk) begin : core_monitor
    response_t  response;
    request_t   request;
    bit         handshake_start;
    int         latency;
    bit         high_after_accept;

    handshake_start = 1'b0;
    rsp_ready_history = {rsp_ready_history[62:0], cull_rsp_ready};

    // Track the core reset
    if (!rst_n) begin
      if (core_low_edges == 0) begin
        foreach (rsp_queue[i])
          rsp_queue[i].in_reset = 1'b1;
        expected_frames.delete();
        current_grid = -1;
      end
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 5 && (src_tready || cull_req_ready))
        fail($sformatf("ready still high %0d clk edges after rst_n fell (src_tready %0d, cull_req_ready %0d)",
                       core_low_edges, src_tready, cull_req_ready));
    end else begin
      if (core_high_edges == 0 && core_low_edges > 0) begin
        core_reset_length = core_low_edges;
        rsp_queue.delete();
        rsp_stalled = 1'b0;
        previous_rsp_cycle = -100;
        armed = 1'b1;
      end
      core_low_edges = 0;
      core_high_edges++;
      if (armed && core_reset_length >= 32) begin
        if (core_high_edges <= 2 && (cull_req_ready || cull_rsp_valid || cull_rsp_occluded || cull_grid_valid))
          fail($sformatf("clk edge %0d after rst_n rose: cull_req_ready %0d, cull_rsp_valid %0d, cull_rsp_occluded %0d, cull_grid_valid %0d",
                         core_high_edges, cull_req_ready, cull_rsp_valid, cull_rsp_occluded, cull_grid_valid));
        if (core_high_edges <= 128 && src_tready)
          fail($sformatf("src_tready high %0d clk edges after rst_n rose, before the build grid can be cleared",
                         core_high_edges));
        if (core_high_edges == 8 && !cull_req_ready)
          fail("cull_req_ready still low 8 clk edges after rst_n rose");
      end
    end

    // Source handshakes
    if (src_tvalid && src_tready) begin
      src_accepted++;
      last_beat_cycle = core_cycle;
      if (src_tuser) begin
        handshake_start = 1'b1;
        frame_starts++;
        frame_start_cycle = core_cycle;
      end
    end

    // Cull grid valid
    if (armed && rst_n && core_high_edges > 2) begin
      if (check_grid_low[1] && cull_grid_valid)
        fail("cull_grid_valid still high two cycles after the edge that accepted beat 0");
      if (cull_grid_valid && !grid_valid_seen) begin
        grid_rises++;
        grid_rise_cycle = core_cycle;
        if (expected_frames.size() == 0) begin
          fail("cull_grid_valid rose, but no frame that may set it was sent");
          current_grid = -1;
        end else begin
          current_grid = expected_frames.pop_front();
          note($sformatf("cull grid valid for %s at cycle %0d, %0d cycles after beat 0", case_names[current_grid],
                         core_cycle, core_cycle - frame_start_cycle));
        end
      end
      if (!cull_grid_valid && grid_valid_seen)
        grid_falls++;
    end
    if (cull_grid_valid && !grid_valid_seen)
      grid_open = 1'b1;
    if (!cull_grid_valid)
      grid_open = 1'b0;
    grid_valid_seen = cull_grid_valid;
    check_grid_low = {check_grid_low[0], handshake_start};

    // Cull requests
    if (cull_req_valid && cull_req_ready) begin
      cull_accepted++;
      request.x = cull_req_x;
      request.y = cull_req_y;
      request.wide = cull_req_wide;
      request.tall = cull_req_tall;
      request.depth = cull_req_depth;
      response.request = request;
      response.accept_cycle = core_cycle;
      response.in_reset = !rst_n;
      response.dont_care = 1'b0;
      response.expect_occluded = 1'b0;
      if (cull_grid_valid && grid_open) begin
        if (current_grid < 0 || cull_model > 1)
          response.dont_care = 1'b1;
        else
          response.expect_occluded = cull_model == 1 && int'(request.depth) > box_maximum(current_grid, request);
      end
      rsp_queue.push_back(response);
    end

    // Cull responses
    if (armed && rst_n && core_high_edges > 2 && rsp_stalled)
      if (!cull_rsp_valid || cull_rsp_occluded != rsp_stalled_occluded)
        fail("cull response withdrawn or changed while cull_rsp_ready was low");
    if (armed && cull_rsp_valid && cull_rsp_ready) begin
      if (rsp_queue.size() == 0) begin
        if (rst_n && core_high_edges > 2)
          fail("cull response without an outstanding request");
      end else begin
        response = rsp_queue.pop_front();
        latency = int'(core_cycle - response.accept_cycle);
        if (!response.dont_care) begin
          rsp_checked++;
          if (cull_rsp_occluded != response.expect_occluded) begin
            rsp_mismatches++;
            fail($sformatf("request %s accepted at cycle %0d: expected %s, seen %s (box maximum %s)",
                           request_text(response.request), response.accept_cycle,
                           response.expect_occluded ? "occluded" : "not occluded",
                           cull_rsp_occluded ? "occluded" : "not occluded",
                           current_grid >= 0 ? $sformatf("0x%04x", box_maximum(current_grid, response.request)) :
                           "unknown"));
          end
        end
        if (!response.in_reset && rst_n) begin
          if (latency < 3)
            fail($sformatf("response %0d cycles after its request, below 3", latency));
          high_after_accept = 1'b1;
          for (int k = 0; k < latency && k < 64; k++)
            if (!rsp_ready_history[k])
              high_after_accept = 1'b0;
          if (high_after_accept && latency > 6)
            fail($sformatf("response to %s took %0d cycles with cull_rsp_ready high throughout (at most 6)",
                           request_text(response.request), latency));
          if (latency >= 3 && latency < 60 && previous_rsp_cycle <= response.accept_cycle + 2 &&
              rsp_ready_history[latency-1] && rsp_ready_history[latency-2] && rsp_ready_history[latency-3]) begin
            latency_exact_checks++;
            if (latency != 3)
              fail($sformatf("response to %s took %0d cycles with an empty queue and cull_rsp_ready high (exactly 3)",
                             request_text(response.request), latency));
          end
          if (latency > latency_max_seen && high_after_accept)
            latency_max_seen = latency;
        end
        previous_rsp_cycle = core_cycle;
      end
    end
    rsp_stalled = cull_rsp_valid && !cull_rsp_ready && rst_n;
    rsp_stalled_occluded = cull_rsp_occluded;

    // Full rate while responses are taken
    if (armed && rst_n && core_high_edges > 16 && cull_req_valid && !cull_req_ready && (&rsp_ready_history[15:0]))
      fail("cull_req_ready low although cull_rsp_ready has been high for 16 cycles");

    core_cycle++;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Core drivers

  always @(negedge clk) begin : source_driver
    int beat;
    if (src_presented == src_accepted) begin
      if (src_segments.size() != 0 && !(src_gap_percent != 0 && random_below(100) < src_gap_percent)) begin
        beat = src_next_beat;
        src_tdata = depth_memory[src_segments[0].case_id*BEATS + (beat % BEATS)];
        src_tuser = beat == src_segments[0].tuser_beat;
        src_tlast = beat == src_segments[0].tlast_beat;
        src_tvalid = 1'b1;
        src_presented++;
        if (beat >= src_segments[0].last_beat) begin
          void'(src_segments.pop_front());
          if (src_segments.size() != 0)
            src_next_beat = src_segments[0].first_beat;
        end else begin
          src_next_beat = beat + 1;
        end
      end else begin
        src_tvalid = 1'b0;
        src_tuser = 1'b0;
        src_tlast = 1'b0;
      end
    end
  end

  always @(negedge clk) begin : cull_driver
    request_t request;
    if (cull_presented == cull_accepted) begin
      if (cull_queue.size() != 0) begin
        request = cull_queue.pop_front();
        cull_presented++;
      end else if (cull_background_percent != 0 && random_below(100) < cull_background_percent) begin
        request.x = 6'(random_below(64));
        request.y = 6'(random_below(64));
        request.wide = random_below(2) == 0;
        request.tall = random_below(2) == 0;
        request.depth = random_below(4) == 0 ? 16'hFFFF : 16'(random_next());
        cull_presented++;
      end else begin
        request.x = 6'(random_next());
        request.y = 6'(random_next());
        request.wide = 1'b0;
        request.tall = 1'b0;
        request.depth = 16'(random_next());
      end
      cull_req_valid = cull_presented != cull_accepted;
      cull_req_x = request.x;
      cull_req_y = request.y;
      cull_req_wide = request.wide;
      cull_req_tall = request.tall;
      cull_req_depth = request.depth;
    end
    cull_rsp_ready = rsp_stall_percent == 0 || random_below(100) >= rsp_stall_percent;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Ring monitor

  function automatic void ring_flush();
    for (int i = 0; i < ring_expected.size(); i++)
      if (ring_expected[i].response && ring_expected[i].item.read_id >= 0) begin
        read_lost[ring_expected[i].item.read_id] = 1'b1;
        read_done[ring_expected[i].item.read_id] = 1'b1;
      end
    ring_expected.delete();
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    ring_expect_t expected;
    logic [31:0]  flit;
    bit           own;

    // Track the ring reset
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 5 && ring_in_ready)
        fail($sformatf("ring_in_ready still high %0d ring_clk edges after ring_rst_n fell", ring_low_edges));
    end else begin
      if (ring_high_edges == 0 && ring_low_edges > 0) begin
        ring_reset_length = ring_low_edges;
        ring_flush();
        ring_out_stalled = 1'b0;
        ring_armed = 1'b1;
      end
      ring_low_edges = 0;
      ring_high_edges++;
      if (ring_armed && ring_reset_length >= 8) begin
        if (ring_high_edges <= 2 && (ring_in_ready || ring_out_valid))
          fail($sformatf("ring_clk edge %0d after ring_rst_n rose: ring_in_ready %0d, ring_out_valid %0d",
                         ring_high_edges, ring_in_ready, ring_out_valid));
        if (ring_high_edges == 8 && !ring_in_ready)
          fail("ring_in_ready still low 8 ring_clk edges after ring_rst_n rose");
      end
    end

    // Keep the input open while the output flows
    ring_out_ready_history = {ring_out_ready_history[6:0], ring_out_ready};
    if (ring_armed && ring_rst_n && ring_high_edges > 8 && (&ring_out_ready_history[5:0]) && !ring_in_ready)
      fail("ring_in_ready low although ring_out_ready has been high for 6 ring cycles");

    // Flits in
    if (ring_in_valid && ring_in_ready) begin
      ring_accepted++;
      flit = ring_in_data;
      own = flit[31:28] == node_id && flit[27:26] < 2'd2;
      if (own && flit[27:26] == 2'd0) begin
        if (flit[25:20] == ADDR_COMMIT && flit[0]) begin
          commit_accepts++;
          commit_accept_cycle = core_cycle;
        end
      end else begin
        expected.item = ring_current;
        expected.response = own;
        ring_expected.push_back(expected);
      end
    end

    // Flits out
    if (ring_armed && ring_rst_n && ring_high_edges > 2 && ring_out_stalled)
      if (!ring_out_valid || ring_out_data != ring_out_stalled_data)
        fail($sformatf("ring_out flit 0x%08x withdrawn or changed while ring_out_ready was low",
                       ring_out_stalled_data));
    if (ring_armed && ring_out_valid && ring_out_ready) begin
      flit = ring_out_data;
      if (ring_expected.size() == 0) begin
        if (ring_rst_n && ring_high_edges > 2)
          fail($sformatf("ring_out flit 0x%08x with nothing outstanding", flit));
      end else begin
        expected = ring_expected.pop_front();
        if (expected.response) begin
          if (flit[31:18] != {node_id, 2'd2, expected.item.flit[25:20], 2'd0})
            fail($sformatf("read 0x%08x answered by 0x%08x, expected node %0d, op 2, address 0x%02x",
                           expected.item.flit, flit, node_id, expected.item.flit[25:20]));
          else if (expected.item.check && flit[17:0] != expected.item.expect_data)
            fail($sformatf("register 0x%02x read 0x%05x, expected 0x%05x", expected.item.flit[25:20], flit[17:0],
                           expected.item.expect_data));
          if (expected.item.read_id >= 0) begin
            read_data[expected.item.read_id] = flit[17:0];
            read_lost[expected.item.read_id] = 1'b0;
            read_done[expected.item.read_id] = 1'b1;
          end
        end else begin
          ring_passed++;
          if (flit != expected.item.flit)
            fail($sformatf("flit 0x%08x passed on as 0x%08x", expected.item.flit, flit));
        end
      end
    end
    ring_out_stalled = ring_out_valid && !ring_out_ready && ring_rst_n;
    ring_out_stalled_data = ring_out_data;

    ring_cycle++;
  end

  always @(negedge ring_clk) begin : ring_driver
    if (ring_presented == ring_accepted) begin
      if (ring_queue.size() != 0) begin
        ring_current = ring_queue.pop_front();
        ring_in_data = ring_current.flit;
        ring_in_valid = 1'b1;
        ring_presented++;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = random_next();
      end
    end
    ring_out_ready = ring_out_stall_percent == 0 || random_below(100) >= ring_out_stall_percent;
  end

  // Background ring traffic: other nodes, responses, reserved flits and own reads
  always @(posedge ring_clk) begin : ring_background
    logic [31:0] flit;
    ring_item_t  item;
    int          kind;
    logic [3:0]  other;
    if (ring_armed && ring_rst_n && ring_background_percent != 0 && ring_queue.size() < 4 &&
        random_below(100) < ring_background_percent) begin
      flit = random_next();
      other = node_id + 4'(1 + random_below(15));
      kind = int'(random_below(ring_background_reads ? 6 : 4));
      item.read_id = -1;
      item.check = 1'b0;
      item.expect_data = '0;
      case (kind)
        0: flit[31:28] = other;
        1: flit = {node_id, 2'd3, flit[25:0]};
        2: flit = {node_id, 2'd2, flit[25:0]};
        3: flit = {other, 2'(random_below(2)), flit[25:0]};
        4: begin
          flit = {node_id, 2'd1, 6'(random_below(17)), 20'h0};
          item.check = 1'b1;
          item.expect_data = shadow_model[flit[25:20]];
        end
        default: begin
          flit = {node_id, 2'd1, 6'(6'h15 + random_below(43)), 2'd0, 18'(random_next())};
          item.check = 1'b1;
          item.expect_data = '0;
        end
      endcase
      item.flit = flit;
      ring_queue.push_back(item);
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Ring access

  task automatic ring_push(logic [31:0] flit);
    ring_item_t item;
    item.flit = flit;
    item.read_id = -1;
    item.check = 1'b0;
    item.expect_data = '0;
    ring_queue.push_back(item);
  endtask

  task automatic reg_write(logic [5:0] address, logic [17:0] data);
    ring_push({node_id, 2'd0, address, 2'd0, data});
    if (address < ADDR_CONTROL)
      shadow_model[address] = data;
    else if (address == ADDR_CONTROL)
      shadow_model[16] = data & 18'h3;
  endtask

  task automatic reg_read(logic [5:0] address, output logic [17:0] data, output bit lost);
    ring_item_t item;
    int         id;
    int         waited;
    id = next_read_id++;
    item.flit = {node_id, 2'd1, address, 20'h0};
    item.read_id = id;
    item.check = 1'b0;
    item.expect_data = '0;
    ring_queue.push_back(item);
    waited = 0;
    while (!read_done.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("no response to a read of register 0x%02x in 4000 ring cycles", address));
        read_done[id] = 1'b1;
        read_lost[id] = 1'b1;
        read_data[id] = '0;
      end
    end
    lost = read_lost[id];
    data = lost ? '0 : read_data[id];
    read_done.delete(id);
    read_lost.delete(id);
    if (read_data.exists(id))
      read_data.delete(id);
  endtask

  task automatic reg_read_checked(logic [5:0] address, output logic [17:0] data);
    bit lost;
    reg_read(address, data, lost);
    if (lost)
      fail($sformatf("read of register 0x%02x lost", address));
  endtask

  task automatic reg_expect(logic [5:0] address, logic [17:0] expected, string what);
    logic [17:0] data;
    reg_read_checked(address, data);
    if (data != expected)
      fail($sformatf("%s: register 0x%02x reads 0x%05x, expected 0x%05x", what, address, data, expected));
  endtask

  task automatic read_status(output status_t status, output logic [17:0] word);
    reg_read_checked(ADDR_STATUS, word);
    status = decode_status(word);
  endtask

  // Poll a register until the masked bits match
  task automatic wait_register(logic [5:0] address, logic [17:0] mask, logic [17:0] value, int limit_ring_cycles,
                               string what);
    logic [17:0] word;
    longint      start;
    start = ring_cycle;
    forever begin
      reg_read_checked(address, word);
      if ((word & mask) == (value & mask))
        break;
      if (ring_cycle - start > limit_ring_cycles) begin
        fail($sformatf("%s: register 0x%02x reads 0x%05x after %0d ring cycles, expected 0x%05x under mask 0x%05x",
                       what, address, word, ring_cycle - start, value & mask, mask));
        break;
      end
      repeat (4) @(posedge ring_clk);
    end
  endtask

  task automatic wait_ring_drained();
    int waited;
    waited = 0;
    while (ring_queue.size() != 0 || ring_presented != ring_accepted) begin
      @(posedge ring_clk);
      waited++;
      if (waited == 20000) begin
        fail("ring input never drained");
        break;
      end
    end
  endtask

  task automatic commit_pose(int case_id, logic [1:0] control, logic [2:0] commit_bits);
    for (int i = 0; i < coefficient_count; i++)
      reg_write(6'(i), pose_word(case_id, i));
    reg_write(ADDR_CONTROL, {16'h0, control});
    reg_write(ADDR_COMMIT, {15'h0, commit_bits});
  endtask

  task automatic wait_transfer_closed(string what);
    repeat (2) @(posedge ring_clk);
    wait_register(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING, 18'h0, 400, what);
  endtask

  // Commit in idle and wait until the core has applied the pose
  task automatic commit_and_apply(int case_id, logic [1:0] control, logic [2:0] commit_bits);
    if (cull_model != int'(control[1]))
      cull_model = 2;
    commit_pose(case_id, control, commit_bits);
    wait_transfer_closed($sformatf("commit of %s", case_names[case_id]));
    repeat (20) @(posedge ring_clk);
    wait_register(ADDR_STATUS, (control[0] ? STATUS_POSE_PENDING : 18'h0) | STATUS_ENABLES_WANTED | STATUS_WARP |
                  STATUS_CULL, STATUS_POSE_PENDING | {4'h0, control, 12'h0}, 400,
                  $sformatf("pose of %s applied", case_names[case_id]));
    cull_model = int'(control[1]);
  endtask

  task automatic expect_counters(int case_id, int frame_count);
    logic [17:0] word;
    wait_register(ADDR_STATUS, 18'hFF, 18'(frame_count & 8'hFF), 400,
                  $sformatf("frame_count after %s", case_names[case_id]));
    repeat (8) @(posedge ring_clk);
    reg_read_checked(ADDR_EVICTIONS, word);
    if (word != stats_memory[case_id*3][17:0])
      fail($sformatf("%s: eviction_count reads %0d, the reference model gives %0d", case_names[case_id], word,
                     stats_memory[case_id*3]));
    else
      note($sformatf("%s: eviction_count %0d as expected", case_names[case_id], word));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Test data

  task automatic load_case(int case_id);
    string folder;
    int    far_cells;
    if (case_loaded[case_id])
      return;
    folder = {"tests/cases/", case_names[case_id], "/"};
    note($sformatf("reading %s", folder));
    $readmemh({folder, "depth.hex"}, depth_memory, case_id*BEATS, case_id*BEATS + BEATS - 1);
    $readmemh({folder, "pose.hex"}, pose_memory, case_id*16, case_id*16 + 15);
    $readmemh({folder, "grid.hex"}, grid_memory, case_id*CELLS, case_id*CELLS + CELLS - 1);
    $readmemh({folder, "stats.hex"}, stats_memory, case_id*3, case_id*3 + 2);
    case_loaded[case_id] = 1'b1;

    // Check the files against each other
    far_cells = 0;
    for (int i = 0; i < CELLS; i++)
      if (grid_memory[case_id*CELLS + i] == 16'hFFFF)
        far_cells++;
    if (far_cells != int'(stats_memory[case_id*3 + 2]))
      fail($sformatf("%s: grid.hex has %0d far cells, stats.hex says %0d", case_names[case_id], far_cells,
                     stats_memory[case_id*3 + 2]));
    for (int i = 0; i < CELLS; i++)
      if (grid_memory[case_id*CELLS + i] == 16'h0000)
        fail($sformatf("%s: grid.hex holds zero at cell %0d", case_names[case_id], i));
    check_translation(case_id);
  endtask

  // Compute the grid of an identity or whole-cell shift without the warp arithmetic
  task automatic check_translation(int case_id);
    int          shift_x;
    int          shift_y;
    int          build [CELLS];
    int          expected;
    int          maximum;
    int          mismatches;
    int          first;
    int          depth;
    int          cell_x;
    int          cell_y;
    for (int i = 0; i < 16; i++) begin
      int identity;
      identity = (i == 0 || i == 5) ? 65536 : (i == 10 || i == 15) ? 1024 : 0;
      if (i != 3 && i != 7 && pose_value(case_id, i) != identity)
        return;
    end
    if (pose_value(case_id, 3) % 1024 != 0 || pose_value(case_id, 7) % 1024 != 0)
      return;
    shift_x = pose_value(case_id, 3) / 1024;
    shift_y = pose_value(case_id, 7) / 1024;
    foreach (build[i])
      build[i] = 0;
    for (int beat = 0; beat < BEATS; beat++)
      for (int lane = 0; lane < 8; lane++) begin
        depth = int'(depth_memory[case_id*BEATS + beat][16*lane +: 16]);
        if (depth == 0)
          depth = 1;
        cell_x = (32*lane + beat % 32) / 4 + shift_x;
        cell_y = (beat / 32) / 4 + shift_y;
        if (cell_x >= 0 && cell_x < 64 && cell_y >= 0 && cell_y < 64 && depth > build[cell_y*64 + cell_x])
          build[cell_y*64 + cell_x] = depth;
      end
    mismatches = 0;
    first = -1;
    for (int y = 0; y < grid_side; y++)
      for (int x = 0; x < grid_side; x++) begin
        expected = build[y*64 + x];
        if (expected == 0) begin
          maximum = 0;
          for (int dy = -1; dy <= 1; dy++)
            for (int dx = -1; dx <= 1; dx++)
              if (x + dx >= 0 && x + dx < 64 && y + dy >= 0 && y + dy < 64 && build[(y+dy)*64 + x + dx] > maximum)
                maximum = build[(y+dy)*64 + x + dx];
          expected = maximum != 0 ? maximum : 65535;
        end
        if (expected != grid_cell(case_id, x, y)) begin
          mismatches++;
          if (first < 0)
            first = y*64 + x;
        end
      end
    if (mismatches != 0)
      fail($sformatf("%s: grid.hex differs from the block maximum of the source shifted by (%0d, %0d) at %0d cells, first (%0d, %0d)",
                     case_names[case_id], shift_x, shift_y, mismatches, first % 64, first / 64));
    else
      note($sformatf("%s: grid.hex agrees with the block maximum of the source shifted by (%0d, %0d)",
                     case_names[case_id], shift_x, shift_y));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Stimulus

  task automatic send_segment(int case_id, int first_beat, int last_beat, int tuser_beat, int tlast_beat);
    segment_t segment;
    segment.case_id = case_id;
    segment.first_beat = first_beat;
    segment.last_beat = last_beat;
    segment.tuser_beat = tuser_beat;
    segment.tlast_beat = tlast_beat;
    if (src_segments.size() == 0)
      src_next_beat = first_beat;
    src_segments.push_back(segment);
  endtask

  task automatic send_frame(int case_id);
    send_segment(case_id, 0, BEATS - 1, 0, BEATS - 1);
  endtask

  task automatic wait_source_done(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (src_segments.size() != 0 || src_presented != src_accepted) begin
      @(posedge clk);
      waited++;
      if (waited == limit_cycles) begin
        fail($sformatf("%s: source stream hung, %0d beats accepted in total", what, src_accepted));
        break;
      end
    end
  endtask

  task automatic wait_accepted(longint count, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (src_accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited == limit_cycles) begin
        fail($sformatf("%s: %0d beats accepted, waited for %0d", what, src_accepted, count));
        break;
      end
    end
  endtask

  task automatic wait_grid(int rises, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (grid_rises < rises) begin
      @(posedge clk);
      waited++;
      if (waited == limit_cycles) begin
        fail($sformatf("%s: cull_grid_valid did not rise within %0d cycles", what, limit_cycles));
        break;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_cull_idle(int limit_cycles);
    int waited;
    waited = 0;
    while (cull_queue.size() != 0 || cull_presented != cull_accepted || rsp_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit_cycles) begin
        fail($sformatf("cull port stalled with %0d requests queued and %0d responses outstanding",
                       cull_queue.size(), rsp_queue.size()));
        break;
      end
    end
  endtask

  function automatic request_t make_request(int x, int y, bit wide, bit tall, int depth);
    request_t request;
    request.x = 6'(x);
    request.y = 6'(y);
    request.wide = wide;
    request.tall = tall;
    request.depth = 16'(depth);
    return request;
  endfunction

  // Query a box at its maximum, one above it, and at a random depth
  function automatic int queue_box(int case_id, int x, int y, bit wide, bit tall);
    request_t request;
    int       maximum;
    request = make_request(x, y, wide, tall, 0);
    maximum = box_maximum(case_id, request);
    request.depth = 16'(maximum);
    cull_queue.push_back(request);
    if (maximum < 65535) begin
      request.depth = 16'(maximum + 1);
      cull_queue.push_back(request);
      return 2;
    end
    return 1;
  endfunction

  // Check the cull grid through the cull port, every cell or a random sample
  task automatic sweep(int case_id, int samples);
    sweep_case = case_id;
    sweep_samples = samples;
    sweep_busy = 1'b1;
    while (sweep_busy)
      @(posedge clk);
  endtask

  initial begin : sweep_engine
    longint   checked_before;
    longint   mismatches_before;
    int       falls_before;
    int       queued;
    int       case_id;
    int       x;
    int       y;
    request_t boxes [$];
    forever begin
      while (!sweep_busy)
        @(posedge clk);
      case_id = sweep_case;
      checked_before = rsp_checked;
      mismatches_before = rsp_mismatches;
      falls_before = grid_falls;
      if (current_grid != case_id)
        fail($sformatf("sweep of %s, but the grid that became valid belongs to %s", case_names[case_id],
                       current_grid >= 0 ? case_names[current_grid] : "no frame"));
      if (!cull_grid_valid)
        fail($sformatf("sweep of %s with cull_grid_valid low", case_names[case_id]));

      // List single cells, then boxes along the east and south edges and at random
      // A negative sample count adds every far cell and every cell of the two outer rows and columns
      boxes.delete();
      if (sweep_samples == 0) begin
        for (int index = 0; index < CELLS; index++)
          boxes.push_back(make_request(index % 64, index / 64, 1'b0, 1'b0, 0));
      end else begin
        for (int i = 0; i < (sweep_samples < 0 ? -sweep_samples : sweep_samples); i++)
          boxes.push_back(make_request(int'(random_below(64)), int'(random_below(64)), 1'b0, 1'b0, 0));
      end
      if (sweep_samples < 0)
        for (int index = 0; index < CELLS; index++) begin
          x = index % 64;
          y = index / 64;
          if (grid_cell(case_id, x, y) == 65535 || x < 2 || x > 61 || y < 2 || y > 61)
            boxes.push_back(make_request(x, y, 1'b0, 1'b0, 0));
        end
      for (int i = 0; i < grid_side; i++) begin
        boxes.push_back(make_request(63, i, 1'b1, 1'b0, 0));
        boxes.push_back(make_request(i, 63, 1'b0, 1'b1, 0));
        boxes.push_back(make_request(63, i, 1'b1, 1'b1, 0));
        boxes.push_back(make_request(i, 63, 1'b1, 1'b1, 0));
      end
      for (int i = 0; i < 128; i++) begin
        x = int'(random_below(64));
        y = int'(random_below(64));
        boxes.push_back(make_request(x, y, random_below(2) == 0, random_below(2) == 0, 0));
      end

      // Query each at its maximum and one above, and random boxes at a random depth too
      queued = 0;
      foreach (boxes[i])
        queued += queue_box(case_id, int'(boxes[i].x), int'(boxes[i].y), boxes[i].wide, boxes[i].tall);
      for (int i = 0; i < 128; i++) begin
        cull_queue.push_back(make_request(int'(random_below(64)), int'(random_below(64)), random_below(2) == 0,
                                          random_below(2) == 0, int'(random_below(65536))));
        queued++;
      end
      wait_cull_idle(queued * 8 + 2000);
      if (grid_falls != falls_before)
        fail($sformatf("cull_grid_valid fell during the sweep of %s", case_names[case_id]));
      note($sformatf("%s: %0d requests, %0d checked, %0d mismatches", case_names[case_id], queued,
                     rsp_checked - checked_before, rsp_mismatches - mismatches_before));
      sweep_busy = 1'b0;
    end
  end

  // Queries with the grid invalid or culling disabled: never occluded
  task automatic query_never_occluded(int count);
    request_t request;
    longint   checked_before;
    checked_before = rsp_checked;
    for (int i = 0; i < count; i++) begin
      request = make_request(int'(random_below(64)), int'(random_below(64)), random_below(2) == 0,
                             random_below(2) == 0, 65535);
      cull_queue.push_back(request);
    end
    wait_cull_idle(count * 8 + 2000);
    note($sformatf("%0d requests answered, %0d checked", count, rsp_checked - checked_before));
  endtask

  // Reset pulses at a random phase, of the minimum length unless stated
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(safe_offset_ns());
    rst_n = 1'b0;
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #(random_real(0.1, 4.9));
    ring_rst_n = 1'b0;
    #(real'(cycles) * 5.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    real position;
    @(posedge clk);
    #(safe_offset_ns());
    position = $realtime - ring_phase_ns;
    while (position >= 2.5)
      position = position - 2.5;
    if (position < 0.05 || position > 2.45)
      #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(32.0 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #40.0;
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!rst_n || core_high_edges < 10) begin
      @(posedge clk);
      waited++;
      if (waited == 10000) begin
        fail("core never left reset");
        break;
      end
    end
  endtask

  task automatic wait_ring_ready();
    int waited;
    waited = 0;
    while (!ring_rst_n || ring_high_edges < 10) begin
      @(posedge ring_clk);
      waited++;
      if (waited == 10000) begin
        fail("ring never left reset");
        break;
      end
    end
  endtask

  // Wait for enables to be resent after a core reset
  task automatic wait_enables(logic [1:0] enables, string what);
    wait_register(ADDR_STATUS, STATUS_ENABLES_WANTED | STATUS_WARP | STATUS_CULL, {4'h0, enables, 12'h0}, 600, what);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Bring-up

  task automatic bring_up();
    phase = "bring-up";
    repeat (45) @(posedge clk);
    #(safe_offset_ns());
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(random_real(0.1, 4.9));
    ring_rst_n = 1'b1;
    wait_core_ready();
    wait_ring_ready();
    note($sformatf("out of reset at cycle %0d, node id %0d", core_cycle, node_id));
    wait_enables(2'b00, "enables after reset");
    wait_register(ADDR_STATUS, 18'h3FFFF, 18'h0, 200, "status after reset");
    reg_expect(ADDR_COMMIT, COMMIT_ALLOWED, "commit after reset");
  endtask

  // Check the register map after reset
  task automatic check_register_map();
    logic [17:0] word;
    logic [17:0] value;
    phase = "register map";
    reg_expect(ADDR_CONTROL, 18'h0, "control after reset");
    for (int i = 0; i < coefficient_count; i++) begin
      value = 18'(random_next());
      reg_write(6'(i), value);
    end
    for (int i = 0; i < coefficient_count; i++)
      reg_expect(6'(i), shadow_model[i], "coefficient shadow");
    reg_write(6'h2A, 18'h15555);
    reg_write(ADDR_CONTROL, 18'h3FFFF);
    reg_expect(6'h2A, 18'h0, "unused address");
    reg_expect(6'h3F, 18'h0, "unused address");
    reg_expect(ADDR_CONTROL, 18'h3, "control");
    reg_write(ADDR_CONTROL, 18'h0);
    reg_expect(ADDR_EVICTIONS, 18'h0, "eviction_count after reset");
    reg_expect(ADDR_WARP_CYCLES, 18'h0, "warp_cycles after reset");
    reg_read_checked(ADDR_STATUS, word);
    note($sformatf("registers checked, status 0x%05x", word));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Tests

  task automatic run_frame(int case_id, int samples, int frame_number);
    phase = case_names[case_id];
    commit_and_apply(case_id, 2'b11, 3'b001);
    expected_frames.push_back(case_id);
    send_frame(case_id);
    wait_grid(grid_rises + 1, 40000, case_names[case_id]);
    wait_source_done(100, case_names[case_id]);
    sweep(case_id, samples);
    expect_counters(case_id, frame_number);
  endtask

  task automatic wait_frame_starts(longint count, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (frame_starts < count) begin
      @(posedge clk);
      waited++;
      if (waited == limit_cycles) begin
        fail($sformatf("%s: beat 0 not accepted within %0d cycles", what, limit_cycles));
        break;
      end
    end
  endtask

  // Full-rate workload, its figures and the response latency
  initial begin : test_workload
    logic [17:0] evictions;
    logic [17:0] warp_cycles;
    logic [17:0] again;
    longint      start_cycle;
    while (!test_go)
      @(posedge clk);
    if (test_name == "workload") begin
      phase = "workload";
      ring_background_percent = 10;
      commit_and_apply(WORKLOAD, 2'b11, 3'b001);
      expected_frames.push_back(WORKLOAD);
      send_frame(WORKLOAD);
      wait_accepted(1, 2000, "beat 0 of the workload");
      start_cycle = frame_start_cycle;
      $display("FIGURE frame_start_ns %0d", longint'($realtime));
      wait_grid(1, 30000, "workload");
      $display("FIGURE grid_valid_ns %0d", longint'($realtime));
      wait_source_done(100, "workload");
      sweep(WORKLOAD, 0);
      expect_counters(WORKLOAD, 1);

      // Read the figures once the status copy has settled
      reg_read_checked(ADDR_WARP_CYCLES, warp_cycles);
      reg_read_checked(ADDR_EVICTIONS, evictions);
      reg_read_checked(ADDR_WARP_CYCLES, again);
      if (again != warp_cycles)
        fail($sformatf("warp_cycles changed from %0d to %0d after the frame", warp_cycles, again));
      $display("FIGURE warp_cycles %0d", warp_cycles);
      $display("FIGURE evictions %0d", evictions);
      note($sformatf("beat 0 to cull_grid_valid: %0d cycles", grid_rise_cycle - start_cycle));
      if (warp_cycles > 18'd8300)
        fail($sformatf("warp_cycles %0d is above the goal of 8300", warp_cycles));
      if (warp_cycles < 18'd8191 || longint'(warp_cycles) > grid_rise_cycle - start_cycle)
        fail($sformatf("warp_cycles %0d does not fit between 8191 and the %0d cycles from beat 0 to grid valid",
                       warp_cycles, grid_rise_cycle - start_cycle));
      note($sformatf("response latency: %0d exact checks, at most %0d cycles seen", latency_exact_checks,
                     latency_max_seen));
      if (latency_exact_checks < 1000)
        fail("too few responses were checked for a latency of exactly 3");
      test_done = 1'b1;
    end
  end

  // Software runs poses ahead of the depth stream, with back-pressure on every port
  initial begin : test_ahead
    status_t     status;
    logic [17:0] word;
    while (!test_go)
      @(posedge clk);
    if (test_name == "ahead") begin
      src_gap_percent = 15;
      rsp_stall_percent = 25;
      ring_out_stall_percent = 30;
      ring_background_percent = 15;
      ring_background_reads = 1'b1;
      cull_background_percent = 20;

      phase = "frame_a";
      commit_and_apply(FRAME_A, 2'b11, 3'b001);
      expected_frames.push_back(FRAME_A);
      send_frame(FRAME_A);
      wait_accepted(600, 4000, "frame_a start");

      // Commit B, which the core takes into its pending pose
      phase = "commit ahead";
      commit_pose(FRAME_B, 2'b11, 3'b001);
      wait_transfer_closed("commit of frame_b during frame_a");
      repeat (20) @(posedge ring_clk);
      wait_register(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_GRID_VALID, STATUS_POSE_PENDING, 200,
                    "frame_b pending during frame_a");

      // Commit C, which waits in an open transfer
      commit_pose(FRAME_C, 2'b11, 3'b001);
      wait_register(ADDR_COMMIT, 18'hF, COMMIT_ALLOWED | COMMIT_OPEN, 100, "frame_c transfer open");
      repeat (50) @(posedge ring_clk);
      reg_expect(ADDR_COMMIT, COMMIT_ALLOWED | COMMIT_OPEN, "frame_c transfer held open");

      // Commit a fourth pose into the holding register, then one too many
      commit_pose(SHIFT_SOUTH, 2'b11, 3'b001);
      reg_expect(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING, "fourth pose held");
      for (int i = 0; i < coefficient_count; i++)
        reg_write(6'(i), 18'(random_next()));
      reg_write(ADDR_COMMIT, 18'h1);
      reg_expect(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING | COMMIT_OVERRUN, "commit while holding is full");
      reg_write(ADDR_COMMIT, 18'h4);
      reg_expect(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING, "commit_overrun cleared");
      for (int i = 0; i < coefficient_count; i++)
        reg_write(6'(i), 18'(random_next()));
      reg_write(ADDR_CONTROL, 18'h0);
      if (src_segments.size() == 0)
        fail("frame_a ended before the commits ahead were made; the test proves nothing");

      // Frame A, then B and C with their own poses
      phase = "frame_a";
      wait_grid(1, 40000, "frame_a");
      wait_source_done(100, "frame_a");
      sweep(FRAME_A, 600);
      expect_counters(FRAME_A, 1);
      reg_expect(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING, "frame_c still held while frame_b is unused");
      reg_expect(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_GRID_VALID | STATUS_WARP | STATUS_CULL | 18'h1,
                 "frame_b pending after frame_a");

      phase = "frame_b";
      expected_frames.push_back(FRAME_B);
      send_frame(FRAME_B);
      wait_grid(2, 40000, "frame_b");
      wait_source_done(100, "frame_b");
      sweep(FRAME_B, 600);
      expect_counters(FRAME_B, 2);
      wait_register(ADDR_COMMIT, 18'hF, COMMIT_ALLOWED | COMMIT_OPEN, 200, "fourth pose in transfer after frame_b");

      phase = "frame_c";
      expected_frames.push_back(FRAME_C);
      send_frame(FRAME_C);
      wait_grid(3, 40000, "frame_c");
      wait_source_done(100, "frame_c");
      sweep(FRAME_C, 600);
      expect_counters(FRAME_C, 3);
      wait_register(ADDR_COMMIT, 18'hF, COMMIT_ALLOWED, 200, "transfers closed after frame_c");
      read_status(status, word);
      if (status.framing_error)
        fail("framing_error set after three clean frames");
      test_done = 1'b1;
    end
  end

  // Framing errors and a core reset in mid-frame, with the source running on
  initial begin : test_framing
    longint base;
    longint starts;
    longint start_x;
    while (!test_go)
      @(posedge clk);
    if (test_name == "framing") begin
      ring_background_percent = 10;
      cull_background_percent = 20;
      src_gap_percent = 5;

      // Reset the core in mid-frame; the rest of the frame must be dropped without an error
      phase = "core reset in mid-frame";
      commit_and_apply(IDENTITY, 2'b11, 3'b001);
      send_segment(IDENTITY, 0, 1499, 0, -1);
      wait_accepted(1000, 4000, "identity before the reset");
      fork
        core_reset_pulse(32);
        begin
          repeat (8) @(posedge clk);
          cull_queue.push_back(make_request(5, 5, 1'b1, 1'b1, 16'hFFFF));
        end
      join
      wait_core_ready();
      note($sformatf("core reset after beat %0d of the frame", src_accepted));
      wait_enables(2'b11, "enables resent after the core reset");
      wait_register(ADDR_STATUS, STATUS_GRID_VALID | STATUS_FRAMING_ERROR | 18'hFF, 18'h0, 100, "status after core reset");
      commit_and_apply(FAR_DEPTHS, 2'b11, 3'b001);
      wait_source_done(4000, "rest of the interrupted frame");
      repeat (100) @(posedge clk);
      reg_expect(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_WARP | STATUS_CULL, "status after the dropped rest of the frame");

      // Miss the src_tlast of beat 8191, then send it late
      phase = "src_tlast missing on beat 8191";
      base = src_accepted;
      send_segment(FAR_DEPTHS, 0, BEATS - 1, 0, -1);
      send_segment(FAR_DEPTHS, BEATS, BEATS + 7, -1, BEATS + 3);
      wait_accepted(base + BEATS, 20000, "frame without src_tlast");
      wait_register(ADDR_STATUS, STATUS_FRAMING_ERROR | STATUS_GRID_VALID, STATUS_FRAMING_ERROR, 400,
                    "framing_error after a frame without src_tlast");
      commit_and_apply(IDENTITY, 2'b11, 3'b011);
      wait_register(ADDR_STATUS, STATUS_FRAMING_ERROR, 18'h0, 200, "framing_error cleared with the commit");
      wait_source_done(2000, "beats after the missing src_tlast");

      // End a frame early; the next frame waits for its own commit
      phase = "early src_tlast";
      base = src_accepted;
      send_segment(IDENTITY, 0, 999, 0, 999);
      send_segment(IDENTITY, 1000, 1099, -1, -1);
      wait_accepted(base + 1000, 4000, "frame ended early");
      starts = frame_starts;
      send_segment(IDENTITY, 0, 1999, 0, -1);
      repeat (7600) @(posedge clk);
      wait_register(ADDR_STATUS, STATUS_FRAMING_ERROR | STATUS_GRID_VALID, STATUS_FRAMING_ERROR, 200,
                    "framing_error after an early src_tlast");
      if (frame_starts != starts)
        fail("a frame started after the early src_tlast without a new commit");

      // Cut the next frame with a src_tuser at beat 2000
      phase = "src_tuser in mid-frame";
      commit_pose(IDENTITY, 2'b11, 3'b011);
      wait_frame_starts(starts + 1, 3000, "frame after the early src_tlast");
      if (frame_start_cycle < commit_accept_cycle)
        fail("the frame after the early src_tlast started before its pose was committed");
      start_x = frame_start_cycle;
      wait_register(ADDR_STATUS, STATUS_FRAMING_ERROR, 18'h0, 200, "framing_error cleared with the commit");
      expected_frames.push_back(SHIFT_EAST);
      send_frame(SHIFT_EAST);

      // The waiting beat starts shift_east only after the cut frame was padded and its pose committed
      while (core_cycle < start_x + BEATS + 400)
        @(posedge clk);
      wait_register(ADDR_STATUS, STATUS_FRAMING_ERROR | STATUS_GRID_VALID, STATUS_FRAMING_ERROR, 200,
                    "framing_error after a mid-frame src_tuser");
      if (src_accepted > base + 1100 + 2001)
        fail("shift_east went on before its pose was committed");
      commit_pose(SHIFT_EAST, 2'b11, 3'b001);
      wait_accepted(base + 1100 + 2002, 20000, "second beat of shift_east");
      if (last_beat_cycle < commit_accept_cycle)
        fail("shift_east went on before its pose was committed");
      note($sformatf("the waiting src_tuser beat was taken at the port %0d cycles after the cut frame started",
                     frame_start_cycle - start_x));
      if (last_beat_cycle - start_x < BEATS)
        fail($sformatf("shift_east went on %0d cycles after the start of the cut frame, before its padding",
                       last_beat_cycle - start_x));
      wait_grid(1, 30000, "shift_east after the cut frame");
      wait_source_done(100, "shift_east");
      sweep(SHIFT_EAST, 0);
      expect_counters(SHIFT_EAST, 1);
      reg_expect(ADDR_STATUS, STATUS_GRID_VALID | STATUS_FRAMING_ERROR | STATUS_WARP | STATUS_CULL | 18'h1,
                 "status after the cut frame");
      test_done = 1'b1;
    end
  end

  // A frame waits for its own pose; enables; a core reset alone with warp_enable set
  initial begin : test_pose_wait
    longint starts;
    longint start_cycle;
    while (!test_go)
      @(posedge clk);
    if (test_name == "pose_wait") begin
      ring_background_percent = 10;
      ring_background_reads = 1'b1;
      cull_background_percent = 30;
      phase = "first pose";
      commit_and_apply(IDENTITY, 2'b11, 3'b001);

      // Reset the core alone in mid-traffic, and offer beat 0 and a request in the first cycle after it
      phase = "core reset with warp_enable set";
      repeat (200) @(posedge clk);
      fork
        core_reset_pulse(32);
        begin
          repeat (10) @(posedge clk);
          cull_queue.push_back(make_request(63, 63, 1'b1, 1'b1, 16'hFFFF));
          send_frame(IDENTITY);
        end
      join
      starts = frame_starts;
      wait_core_ready();
      wait_enables(2'b11, "enables resent after the core reset");
      reg_expect(ADDR_STATUS, STATUS_WARP | STATUS_CULL, "status after the core reset");
      repeat (600) @(posedge clk);
      if (frame_starts != starts)
        fail("beat 0 was accepted after a core reset without a new commit");
      query_never_occluded(200);

      // Commit after beat 0 has been offered
      phase = "identity committed after beat 0 was offered";
      expected_frames.push_back(IDENTITY);
      commit_pose(IDENTITY, 2'b11, 3'b001);
      wait_grid(1, 30000, "identity after the late commit");
      if (frame_start_cycle < commit_accept_cycle)
        fail("beat 0 was accepted before the pose was committed");
      wait_source_done(100, "identity");
      sweep(IDENTITY, -600);
      expect_counters(IDENTITY, 1);

      // After a frame, beat 0 waits again; far_depths is warped with culling off
      phase = "far_depths with cull_enable clear";
      starts = frame_starts;
      send_frame(FAR_DEPTHS);
      repeat (400) @(posedge clk);
      if (frame_starts != starts)
        fail("beat 0 was accepted with the previous frame's pose");
      cull_model = 2;
      expected_frames.push_back(FAR_DEPTHS);
      commit_pose(FAR_DEPTHS, 2'b01, 3'b001);
      wait_grid(2, 30000, "far_depths after the late commit");
      if (frame_start_cycle < commit_accept_cycle)
        fail("beat 0 was accepted before the pose was committed");
      wait_source_done(100, "far_depths");
      wait_register(ADDR_STATUS, 18'h3FFFF, STATUS_GRID_VALID | STATUS_WARP | 18'h2, 200, "status with culling off");
      cull_model = 0;
      sweep(FAR_DEPTHS, 200);
      expect_counters(FAR_DEPTHS, 2);

      // Turn culling on with the grid valid; the used pose lets the commit apply at once
      phase = "cull_enable set with the grid valid";
      commit_and_apply(IDENTITY, 2'b10, 3'b001);
      sweep(FAR_DEPTHS, 700);

      // With warp_enable clear a frame is taken at full rate and dropped
      phase = "warp_enable clear";
      send_frame(FAR_DEPTHS);
      wait_frame_starts(starts + 2, 2000, "beat 0 with warp_enable clear");
      start_cycle = frame_start_cycle;
      wait_source_done(BEATS + 200, "frame with warp_enable clear");
      if (last_beat_cycle - start_cycle > BEATS + 31)
        fail($sformatf("a frame with warp_enable clear took %0d cycles, not the full rate",
                       last_beat_cycle - start_cycle));
      repeat (1200) @(posedge clk);
      if (cull_grid_valid || grid_rises != 2)
        fail("a frame with warp_enable clear made the grid valid");
      wait_register(ADDR_STATUS, STATUS_GRID_VALID | 18'hFF, 18'h2, 200, "status after a dropped frame");
      query_never_occluded(300);
      test_done = 1'b1;
    end
  end

  // A ring reset alone in mid-traffic leaves the frame and the core's pose alone
  initial begin : test_ring_reset
    logic [17:0] word;
    bit          lost;
    while (!test_go)
      @(posedge clk);
    if (test_name == "ring_reset") begin
      ring_out_stall_percent = 30;
      ring_background_percent = 30;
      cull_background_percent = 20;
      src_gap_percent = 5;
      check_register_map();

      phase = "holes with a pending pose";
      commit_and_apply(HOLES, 2'b11, 3'b001);
      expected_frames.push_back(HOLES);
      send_frame(HOLES);
      wait_accepted(500, 4000, "holes start");
      commit_pose(SKY_YAW, 2'b11, 3'b001);
      wait_transfer_closed("commit of sky_yaw during holes");
      repeat (20) @(posedge ring_clk);
      wait_register(ADDR_STATUS, STATUS_POSE_PENDING, STATUS_POSE_PENDING, 200, "sky_yaw pending");
      reg_write(6'd3, 18'h12345);
      reg_write(ADDR_CONTROL, 18'h3);

      // Reset the ring with flits inside, and write in the first ring cycle after release
      phase = "ring reset in mid-traffic";
      ring_background_percent = 0;
      wait_ring_drained();
      ring_out_stall_percent = 70;
      for (int i = 0; i < 4; i++)
        ring_push({node_id + 4'd1, 28'(random_next())});
      ring_push({node_id, 2'd1, ADDR_STATUS, 20'h0});
      wait_ring_drained();
      fork
        ring_reset_pulse(8);
        begin
          repeat (6) @(posedge ring_clk);
          reg_write(6'd5, 18'h2AAAA);
        end
      join
      ring_out_stall_percent = 30;
      for (int i = 0; i < 17; i++)
        shadow_model[i] = (i == 5) ? 18'h2AAAA : 18'h0;
      wait_ring_drained();
      note($sformatf("ring reset after beat %0d of holes", src_accepted));
      reg_expect(6'd5, 18'h2AAAA, "write in the first ring cycle after release");
      reg_expect(6'd3, 18'h0, "coefficient after ring reset");
      reg_expect(ADDR_CONTROL, 18'h0, "control after ring reset");
      reg_expect(ADDR_COMMIT, COMMIT_ALLOWED, "commit after ring reset");
      repeat (20) @(posedge ring_clk);
      wait_register(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_WARP | STATUS_CULL | STATUS_ENABLES_WANTED | 18'hFF,
                    STATUS_POSE_PENDING | STATUS_WARP | STATUS_CULL, 200, "core state after ring reset");
      ring_background_percent = 30;
      ring_background_reads = 1'b1;

      // Both frames come out as if nothing happened
      phase = "holes after ring reset";
      wait_grid(1, 40000, "holes");
      wait_source_done(100, "holes");
      sweep(HOLES, 800);
      expect_counters(HOLES, 1);
      phase = "sky_yaw with the pose from before the ring reset";
      expected_frames.push_back(SKY_YAW);
      send_frame(SKY_YAW);
      wait_grid(2, 40000, "sky_yaw");
      wait_source_done(100, "sky_yaw");
      sweep(SKY_YAW, -600);
      expect_counters(SKY_YAW, 2);

      // A second ring reset in idle, with a read in flight
      phase = "ring reset in idle";
      ring_background_reads = 1'b0;
      wait_ring_drained();
      fork
        ring_reset_pulse(8);
        begin
          reg_read(ADDR_STATUS, word, lost);
          if (!lost && word[7:0] != 8'd2)
            fail($sformatf("status 0x%05x read across a ring reset", word));
        end
      join
      wait_ring_ready();
      wait_ring_drained();
      for (int i = 0; i < 17; i++)
        shadow_model[i] = 18'h0;
      wait_register(ADDR_STATUS, STATUS_GRID_VALID | 18'hFF, STATUS_GRID_VALID | 18'h2, 200,
                    "status after idle ring reset");

      // Lane 0 drops every sample of recentre and must still end the frame
      ring_background_reads = 1'b1;
      run_frame(RECENTRE, 600, 3);
      test_done = 1'b1;
    end
  end

  // Resets at minimum length from random traffic and across a pose transfer
  initial begin : test_reset_sweep
    logic [17:0] word;
    status_t     status;
    longint      accepts;
    longint      starts;
    int          window;
    int          mode;
    int          step;
    int          positions;
    logic [1:0]  enables;
    logic [1:0]  previous;
    logic [1:0]  seen;
    logic [1:0]  ring_enables;
    bit          pending;
    while (!test_go)
      @(posedge clk);
    if (test_name == "reset_sweep") begin
      rsp_stall_percent = 10;
      ring_out_stall_percent = 10;

      // Measure a pose transfer into an empty core
      phase = "transfer length";
      commit_and_apply(IDENTITY, 2'b11, 3'b001);
      core_reset_pulse(32);
      wait_core_ready();
      wait_enables(2'b11, "enables before the measurement");
      accepts = commit_accepts;
      reg_write(ADDR_COMMIT, 18'h1);
      while (commit_accepts == accepts)
        @(posedge clk);
      wait_register(ADDR_COMMIT, COMMIT_OPEN, 18'h0, 400, "transfer closes");
      window = int'(core_cycle - commit_accept_cycle);
      note($sformatf("a commit and its transfer take at most %0d clk cycles", window));
      previous = 2'b11;
      ring_enables = 2'b11;
      pending = 1'b1;

      // Sweep each reset's start over the transfer, with traffic on every port
      cull_background_percent = 30;
      ring_background_percent = 20;
      for (mode = 0; mode < 3; mode++) begin
        phase = mode == 0 ? "core reset over a transfer" : mode == 1 ? "ring reset over a transfer" :
                "both resets over a transfer";
        step = mode == 0 ? 1 : 3;
        positions = 0;
        for (int offset = 0; offset < window + 6; offset += step) begin

          // Empty the core first, so the transfer is acknowledged at once; it gets the last commit's enables
          if (mode == 1 || pending) begin
            core_reset_pulse(32);
            wait_core_ready();
            wait_enables(ring_enables, "enables before the ring reset");
            previous = ring_enables;
          end
          if (random_below(3) == 0)
            send_segment(IDENTITY, 100, 100 + int'(random_below(30)), -1, -1);
          enables = positions % 2 == 0 ? 2'b01 : 2'b10;
          accepts = commit_accepts;
          reg_write(ADDR_CONTROL, {16'h0, enables});
          reg_write(ADDR_COMMIT, 18'h1);
          while (commit_accepts == accepts)
            @(posedge clk);
          repeat (offset) @(posedge clk);
          if (mode == 0)
            core_reset_pulse(32);
          else if (mode == 1)
            ring_reset_pulse(8);
          else
            both_reset_pulse();
          wait_core_ready();
          wait_ring_ready();
          ring_enables = enables;
          if (mode != 0) begin
            ring_enables = 2'b00;
            for (int i = 0; i < 17; i++)
              shadow_model[i] = 18'h0;
          end

          // The transfer completed or was lost whole
          wait_register(ADDR_COMMIT, COMMIT_OPEN | COMMIT_HOLDING | COMMIT_OVERRUN, 18'h0, 600, "transfer settles");
          repeat (8) @(posedge ring_clk);
          // Wait for the enables, which a core reset applies only after its clear
          if (mode == 0)
            wait_register(ADDR_STATUS, STATUS_ENABLES_WANTED | STATUS_WARP | STATUS_CULL, {4'h0, enables, 12'h0}, 600,
                          $sformatf("offset %0d: last commit's enables after a core reset", offset));
          else if (mode == 2)
            wait_register(ADDR_STATUS, STATUS_ENABLES_WANTED | STATUS_WARP | STATUS_CULL, 18'h0, 600,
                          $sformatf("offset %0d: enables after both resets", offset));
          else
            wait_register(ADDR_STATUS, STATUS_ENABLES_WANTED, 18'h0, 600, "enables settle");
          repeat (20) @(posedge ring_clk);
          read_status(status, word);
          seen = {status.cull_enable, status.warp_enable};
          pending = status.pose_pending;
          if (mode == 2 && pending)
            fail($sformatf("offset %0d: a pose is pending after both resets", offset));
          if (mode == 0 && seen != enables)
            fail($sformatf("offset %0d: enables %b after a core reset, last commit %b", offset, seen, enables));
          if (mode == 1 && seen != enables && seen != previous)
            fail($sformatf("offset %0d: enables %b after a ring reset, expected %b or %b", offset, seen, previous,
                           enables));
          if (mode == 2 && seen != 2'b00)
            fail($sformatf("offset %0d: enables %b after both resets, expected 00", offset, seen));
          if (mode != 1 && (status.frame_count != 0 || status.framing_error || status.grid_valid))
            fail($sformatf("offset %0d: status 0x%05x after a core reset", offset, word));
          previous = seen;
          positions++;
        end
        note($sformatf("%s: %0d reset positions checked by cycle %0d", phase, positions, core_cycle));
      end

      // A pose cut by a ring reset in mid-transfer either arrives whole or is lost
      phase = "ring reset in mid-transfer, then a frame";
      cull_background_percent = 10;
      ring_background_percent = 10;
      core_reset_pulse(32);
      wait_core_ready();
      wait_enables(ring_enables, "enables after the sweeps");
      commit_and_apply(IDENTITY, 2'b11, 3'b001);
      wait_source_done(4000, "random beats");
      core_reset_pulse(32);
      wait_core_ready();
      wait_enables(2'b11, "enables resent before the transfer");
      commit_pose(SHIFT_SOUTH, 2'b11, 3'b001);
      accepts = commit_accepts;
      while (commit_accepts == accepts)
        @(posedge clk);
      repeat (window / 2) @(posedge clk);
      ring_reset_pulse(8);
      wait_ring_ready();
      for (int i = 0; i < 17; i++)
        shadow_model[i] = 18'h0;
      wait_register(ADDR_STATUS, STATUS_ENABLES_WANTED | STATUS_WARP | STATUS_CULL, STATUS_WARP | STATUS_CULL, 600,
                    "enables after the ring reset");
      starts = frame_starts;
      expected_frames.push_back(SHIFT_SOUTH);
      send_frame(SHIFT_SOUTH);
      repeat (400) @(posedge clk);
      if (frame_starts == starts) begin
        note("the pose was lost with the ring reset; committing it again");
        commit_pose(SHIFT_SOUTH, 2'b11, 3'b001);
      end else begin
        note("the pose arrived whole before the ring reset");
      end
      wait_grid(grid_rises + 1, 40000, "shift_south after a ring reset in mid-transfer");
      wait_source_done(100, "shift_south");
      sweep(SHIFT_SOUTH, 0);
      expect_counters(SHIFT_SOUTH, 1);
      test_done = 1'b1;
    end
  end

  // Depth steers every sample to a random column, so most samples evict and the evictions hold back the
  // tiles and the source. The second frame's first samples meet the cells that the first frame left last.
  task automatic run_steered_frame(int case_id, int frame_number);
    longint beat_cycles;
    run_frame(case_id, 0, frame_number);
    beat_cycles = last_beat_cycle - frame_start_cycle + 1;
    note($sformatf("%s: %0d beats took %0d cycles", case_names[case_id], BEATS, beat_cycles));
    if (beat_cycles < BEATS + BEATS / 4)
      fail($sformatf("%s: %0d beats took only %0d cycles, so the evictions hardly held back the source",
                     case_names[case_id], BEATS, beat_cycles));
  endtask

  initial begin : test_steered
    while (!test_go)
      @(posedge clk);
    if (test_name == "steered") begin
      ring_background_percent = 10;
      run_steered_frame(STEERED, 1);
      run_steered_frame(STEERED_FLIP, 2);
      test_done = 1'b1;
    end
  end

  // Core resets while evictions sit in the lane stages, the crossbar input registers and the FIFOs, and in the fill
  initial begin : test_evict_reset
    int drain_offsets [4];
    int rises;
    while (!test_go)
      @(posedge clk);
    if (test_name == "evict_reset") begin
      ring_background_percent = 10;
      cull_background_percent = 20;

      // Cut a steered frame and reset a few cycles after its last beat, with every lane held back
      for (int i = 0; i < 3; i++) begin
        phase = $sformatf("core reset %0d under back-pressure", i);
        commit_and_apply(STEERED, 2'b11, 3'b001);
        send_segment(STEERED, 0, 999 + 700 * i, 0, -1);
        wait_source_done(8000, phase);
        repeat (random_below(12)) @(posedge clk);
        note($sformatf("%s at cycle %0d, %0d beats accepted", phase, core_cycle, src_accepted));
        core_reset_pulse(32);
        wait_core_ready();
        wait_enables(2'b11, $sformatf("enables after %s", phase));
        wait_register(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_GRID_VALID | 18'hFF, 18'h0, 200,
                      $sformatf("status after %s", phase));
      end

      // Send whole frames and reset in their drain and in their fill
      drain_offsets = '{3, 11, 22, 400};
      foreach (drain_offsets[i]) begin
        phase = $sformatf("core reset %0d cycles after beat 8191", drain_offsets[i]);
        rises = grid_rises;
        commit_and_apply(STEERED, 2'b11, 3'b001);
        send_frame(STEERED);
        wait_source_done(20000, phase);
        repeat (drain_offsets[i]) @(posedge clk);
        if (grid_rises != rises)
          fail($sformatf("%s: the grid was already valid, so the reset missed the drain and the fill", phase));
        note($sformatf("%s at cycle %0d", phase, core_cycle));
        core_reset_pulse(32);
        wait_core_ready();
        wait_enables(2'b11, $sformatf("enables after %s", phase));
        wait_register(ADDR_STATUS, STATUS_POSE_PENDING | STATUS_GRID_VALID | 18'hFF, 18'h0, 200,
                      $sformatf("status after %s", phase));
      end

      // The next frame warps and fills as if nothing had been cut
      run_frame(STEERED_FLIP, 0, 1);
      test_done = 1'b1;
    end
  end

  // Two steered frames back to back, the second committed ahead, so that its first beat waits at the port while
  // the first frame drains and fills
  initial begin : test_steered_ahead
    longint starts;
    while (!test_go)
      @(posedge clk);
    if (test_name == "steered_ahead") begin
      ring_background_percent = 10;
      cull_background_percent = 30;
      rsp_stall_percent = 20;

      phase = "steered ahead";
      commit_and_apply(STEERED, 2'b11, 3'b001);
      expected_frames.push_back(STEERED);
      expected_frames.push_back(STEERED_FLIP);
      send_frame(STEERED);
      send_frame(STEERED_FLIP);
      wait_accepted(600, 4000, "steered start");
      commit_pose(STEERED_FLIP, 2'b11, 3'b001);
      wait_transfer_closed("commit of steered_flip during steered");
      starts = frame_starts;

      // Read the first frame's count before the second one drains
      wait_grid(grid_rises + 1, 40000, "steered");
      if (frame_starts != starts)
        fail("steered_flip started before the grid of steered was valid");
      expect_counters(STEERED, 1);
      wait_frame_starts(starts + 1, 4000, "steered_flip after steered");
      note($sformatf("steered_flip started %0d cycles after the grid of steered became valid",
                     frame_start_cycle - grid_rise_cycle));

      phase = "steered_flip ahead";
      wait_grid(grid_rises + 1, 40000, "steered_flip");
      wait_source_done(100, "steered_flip");
      sweep(STEERED_FLIP, 0);
      expect_counters(STEERED_FLIP, 2);
      test_done = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Main sequence

  // Hold the design's assertions off until the first reset has reached every register
  // A netlist starts from random or all-ones registers, and a tile's reset arrives some edges after rst_n.
  initial begin : assertion_enable
    $assertoff;
    repeat (32) @(posedge clk);
    $asserton;
  end

  initial begin
    case_names[IDENTITY] = "identity";
    case_names[SHIFT_EAST] = "shift_east";
    case_names[SHIFT_SOUTH] = "shift_south";
    case_names[SKY_YAW] = "sky_yaw";
    case_names[FAR_DEPTHS] = "far_depths";
    case_names[RECENTRE] = "recentre";
    case_names[HOLES] = "holes";
    case_names[WORKLOAD] = "workload";
    case_names[FRAME_A] = "frame_a";
    case_names[FRAME_B] = "frame_b";
    case_names[FRAME_C] = "frame_c";
    case_names[STEERED] = "steered";
    case_names[STEERED_FLIP] = "steered_flip";

    // Read the run's settings
    test_name = "workload";
    seed = 1;
    period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0)
      rng_state = 1;
    repeat (4) void'(random_next());
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    ring_phase_ns = random_real(0.2, 4.8);
    node_id = 4'(random_below(16));
    phase = "start";
    grid_side = 64;
    coefficient_count = 16;
    watchdog_cycles = test_name == "workload" ? 80000 : 400000;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, ring_clk phase %0.2f ns", test_name, seed, period_ns,
                   ring_phase_ns));

    // Start in reset with every input idle
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    src_tvalid = 1'b0;
    src_tdata = '0;
    src_tuser = 1'b0;
    src_tlast = 1'b0;
    cull_req_valid = 1'b0;
    cull_req_x = '0;
    cull_req_y = '0;
    cull_req_wide = 1'b0;
    cull_req_tall = 1'b0;
    cull_req_depth = '0;
    cull_rsp_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_node_id = node_id;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    // Set every piece of bench state, since gate simulation starts variables at random
    error_count = 0;
    core_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_length = 0;
    armed = 1'b0;
    src_gap_percent = 0;
    src_next_beat = 0;
    src_presented = 0;
    src_accepted = 0;
    frame_starts = 0;
    frame_start_cycle = 0;
    last_beat_cycle = 0;
    check_grid_low = 2'b00;
    grid_open = 1'b0;
    grid_valid_seen = 1'b0;
    grid_rises = 0;
    grid_falls = 0;
    grid_rise_cycle = 0;
    cull_presented = 0;
    cull_accepted = 0;
    cull_background_percent = 0;
    rsp_stall_percent = 0;
    rsp_checked = 0;
    rsp_mismatches = 0;
    rsp_stalled = 1'b0;
    rsp_stalled_occluded = 1'b0;
    latency_exact_checks = 0;
    latency_max_seen = 0;
    ring_cycle = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_reset_length = 0;
    ring_armed = 1'b0;
    ring_presented = 0;
    ring_accepted = 0;
    ring_out_stalled = 1'b0;
    ring_out_stalled_data = '0;
    ring_out_stall_percent = 0;
    ring_out_ready_history = '0;
    ring_background_percent = 0;
    ring_background_reads = 1'b0;
    ring_passed = 0;
    commit_accepts = 0;
    commit_accept_cycle = 0;
    next_read_id = 0;
    test_go = 1'b0;
    test_done = 1'b0;
    sweep_case = 0;
    sweep_samples = 0;
    sweep_busy = 1'b0;
    foreach (case_loaded[i])
      case_loaded[i] = 1'b0;
    current_grid = -1;
    cull_model = 2;
    previous_rsp_cycle = -100;
    rsp_ready_history = '1;
    for (int i = 0; i < 17; i++)
      shadow_model[i] = '0;

    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #2.5;
          ring_clk = 1'b0;
          #2.5;
        end
      end
      begin
        while (core_cycle < watchdog_cycles)
          @(posedge clk);
        fail($sformatf("watchdog: the run did not finish in %0d clk cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Load the run's cases, bring the block up, and start the test
    case (test_name)
      "workload": run_cases = '{WORKLOAD};
      "ahead": run_cases = '{FRAME_A, FRAME_B, FRAME_C, SHIFT_SOUTH};
      "framing": run_cases = '{IDENTITY, FAR_DEPTHS, SHIFT_EAST};
      "pose_wait": run_cases = '{IDENTITY, FAR_DEPTHS};
      "ring_reset": run_cases = '{HOLES, SKY_YAW, RECENTRE};
      "reset_sweep": run_cases = '{IDENTITY, SHIFT_SOUTH};
      "steered": run_cases = '{STEERED, STEERED_FLIP};
      "evict_reset": run_cases = '{STEERED, STEERED_FLIP};
      "steered_ahead": run_cases = '{STEERED, STEERED_FLIP};
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    foreach (run_cases[i])
      load_case(run_cases[i]);
    bring_up();
    test_go = 1'b1;
    while (!test_done)
      @(posedge clk);

    // Let outstanding traffic finish
    phase = "end";
    cull_background_percent = 0;
    ring_background_percent = 0;
    wait_cull_idle(5000);
    wait_ring_drained();
    repeat (50) @(posedge ring_clk);
    if (ring_expected.size() != 0)
      fail($sformatf("%0d ring flits never came out", ring_expected.size()));
    note($sformatf("%0d clk cycles, %0d beats, %0d cull responses checked, %0d flits passed on", core_cycle,
                   src_accepted, rsp_checked, ring_passed));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
