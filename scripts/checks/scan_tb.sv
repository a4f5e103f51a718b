// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  `include "chain_count.svh"

  localparam int PATTERN = 64;
  localparam int MAX_ERRORS = 20;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                on_ring [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int                errors = 0;

  `include "chain_table.svh"

`ifdef RING_CLOCK
  `DUT dut (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`else
  `DUT dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // Shift every chain of one clock, with the other clock held low
  task automatic shift(input bit ring);
    int longest = 0;
    int chains = 0;
    logic [CHAINS-1:0] sample;
    int emerged [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      emerged[c] = 0;
      if (on_ring[c] == ring) begin
        chains++;
        if (length[c] > longest)
          longest = length[c];
      end
    end
    if (chains == 0)
      return;
    $display("shifting %0d chains on %0s for %0d cycles", chains, ring ? "ring_clk" : "clk", longest + PATTERN);

    // Before each edge, compare the outputs and present the next pattern bit
    for (int i = 0; i < longest + PATTERN; i++) begin
      #2.5;
      sample = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (on_ring[c] != ring)
          continue;
        if (i < length[c]) begin
          if (sample[c] !== 1'bx) begin
            errors++;
            if (errors <= MAX_ERRORS)
              $display("ERROR chain %0d: scan_out is %b after %0d cycles, before the pattern can arrive", c, sample[c], i);
          end
        end else if (i < length[c] + PATTERN) begin
          // Each SDFH stage drives the next stage from QN, so a chain of odd length inverts
          if (sample[c] !== (pattern[c][i - length[c]] ^ length[c][0])) begin
            errors++;
            if (errors <= MAX_ERRORS)
              $display("ERROR chain %0d: scan_out is %b after %0d cycles, pattern bit %0d expected %b", c, sample[c], i,
                       i - length[c], pattern[c][i - length[c]] ^ length[c][0]);
          end else begin
            emerged[c]++;
          end
        end
        scan_in[c] = i < PATTERN ? pattern[c][i] : 1'b0;
      end
      #2.5;
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      clk = 1'b0;
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (on_ring[c] == ring)
        $display("chain %0d on %0s: %0d stages, %0d of %0d pattern bits emerged in place%0s", c, ring ? "ring_clk" : "clk",
                 length[c], emerged[c], PATTERN, length[c][0] ? ", inverted" : "");
    end
  endtask

  initial begin
    load_chains();
    for (int c = 0; c < CHAINS; c++)
      for (int b = 0; b < PATTERN; b++)
        pattern[c][b] = $urandom % 2;
    shift(1'b0);
    shift(1'b1);
    if (errors == 0)
      $display("bench PASS");
    else
      $display("bench FAIL %0d errors", errors);
    $finish;
  end

endmodule
