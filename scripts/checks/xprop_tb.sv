// Four-state reset bench

`timescale 1ps/1ps

module xprop_tb;

  localparam int CLK_PS = 943;
  localparam int RING_PS = 5000;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 5;
  localparam int READY_LOW_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;
  localparam int REQUESTS = 16;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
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

  nara_occ dut (.*);

  // Start every input unknown
  initial begin
    clk = 1'bx;
    ring_clk = 1'bx;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    src_tvalid = 1'bx;
    src_tdata = 'x;
    src_tuser = 1'bx;
    src_tlast = 1'bx;
    cull_req_valid = 1'bx;
    cull_req_x = 'x;
    cull_req_y = 'x;
    cull_req_wide = 1'bx;
    cull_req_tall = 1'bx;
    cull_req_depth = 'x;
    cull_rsp_ready = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    ring_in_node_id = 'x;
    ring_out_ready = 1'bx;
  end

  // Run both clocks from an unknown level
  initial begin
    #(CLK_PS / 2);
    clk = 1'b0;
    forever #(CLK_PS / 2) clk = ~clk;
  end

  initial begin
    #(RING_PS / 3);
    ring_clk = 1'b0;
    forever #(RING_PS / 2) ring_clk = ~ring_clk;
  end

  // Flag any X or Z bit. Icarus's $isunknown reports a concatenation of known bits as unknown.
  function automatic logic unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  int   errors = 0;
  int   responses = 0;
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  logic core_closed = 1'b0;
  logic ring_closed = 1'b0;

  // Check that the readies are low in reset
  always @(negedge clk) begin
    if (core_closed && {src_tready, cull_req_ready} !== 2'b00) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t ps: core ready not low in reset: src_tready=%b cull_req_ready=%b", $time, src_tready,
                 cull_req_ready);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_closed && ring_in_ready !== 1'b0) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t ps: ring_in_ready=%b in reset", $time, ring_in_ready);
    end
  end

  // Check the core's control outputs in mid-cycle
  always @(negedge clk) begin
    if (core_checked) begin
      if (unknown({src_tready, cull_req_ready, cull_rsp_valid, cull_grid_valid})) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %0t ps: core control unknown: src_tready=%b cull_req_ready=%b cull_rsp_valid=%b cull_grid_valid=%b",
                   $time, src_tready, cull_req_ready, cull_rsp_valid, cull_grid_valid);
      end
      if (cull_rsp_valid === 1'b1) begin
        responses++;
        if (unknown(cull_rsp_occluded)) begin
          errors++;
          if (errors <= 10)
            $display("ERROR %0t ps: cull_rsp_occluded=%b while cull_rsp_valid", $time, cull_rsp_occluded);
        end
      end
    end
  end

  // Check the ring's control outputs in mid-cycle
  always @(negedge ring_clk) begin
    if (ring_checked && unknown({ring_in_ready, ring_out_valid})) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t ps: ring control unknown: ring_in_ready=%b ring_out_valid=%b",
                 $time, ring_in_ready, ring_out_valid);
    end
  end

  // Release the ring reset after its minimum length
  initial begin
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (READY_LOW_CYCLES) @(posedge ring_clk);
    ring_closed = 1'b1;
    repeat (RING_RESET_CYCLES - READY_LOW_CYCLES) @(posedge ring_clk);
    ring_closed = 1'b0;
    ring_rst_n <= 1'b1;
    ring_in_valid <= 1'b0;
    ring_out_ready <= 1'b1;
    $display("ring_rst_n released at %0t ps after %0d ring_clk cycles", $time, RING_RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_checked = 1'b1;
    $display("ring outputs checked from %0t ps", $time);
  end

  // Hold the core reset for its minimum length, then idle and send a few cull requests
  initial begin
    @(posedge ring_clk);
    rst_n = 1'b0;
    scan_en = 1'b0;
    ring_in_node_id = 4'h3;
    $display("both resets asserted at %0t ps", $time);
    repeat (READY_LOW_CYCLES) @(posedge clk);
    core_closed = 1'b1;
    repeat (CORE_RESET_CYCLES - READY_LOW_CYCLES) @(posedge clk);
    core_closed = 1'b0;
    rst_n <= 1'b1;
    src_tvalid <= 1'b0;
    cull_req_valid <= 1'b0;
    cull_rsp_ready <= 1'b1;
    $display("rst_n released at %0t ps after %0d clk cycles", $time, CORE_RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_checked = 1'b1;
    $display("core outputs checked from %0t ps", $time);

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle for %0d clk cycles, %0d errors", IDLE_CYCLES, errors);

    for (int i = 0; i < REQUESTS; i++) begin
      cull_req_valid <= 1'b1;
      cull_req_x <= 6'(4 * i + 1);
      cull_req_y <= 6'(63 - 3 * i);
      cull_req_wide <= i[0];
      cull_req_tall <= i[1];
      cull_req_depth <= 16'hffff;
      @(posedge clk);
      while (cull_req_ready !== 1'b1)
        @(posedge clk);
    end
    cull_req_valid <= 1'b0;
    cull_req_x <= 'x;
    cull_req_y <= 'x;
    cull_req_wide <= 1'bx;
    cull_req_tall <= 1'bx;
    cull_req_depth <= 'x;
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    $display("%0d cull requests sent, %0d responses seen", REQUESTS, responses);

    if (responses != REQUESTS) begin
      errors++;
      $display("ERROR expected %0d cull responses, saw %0d", REQUESTS, responses);
    end
    if (errors == 0)
      $display("bench PASS");
    else
      $display("bench FAIL %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(20_000 * CLK_PS);
    $display("bench FAIL watchdog");
    $finish;
  end

endmodule
