// Eviction FIFO

module occ_evict_fifo #(
  parameter int WIDTH = 29
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Seven ring entries and the head register hold eight in all
  localparam int SLOTS = 7;

  logic [SLOTS-1:0]            write_slot;
  logic [SLOTS-1:0]            read_slot;
  logic [SLOTS-1:0]            occupied;
  logic [SLOTS-1:0]            entry_load;
  logic [SLOTS-1:0]            entry_clock;
  logic [SLOTS-1:0][WIDTH-1:0] entry;
  logic                        ring_valid;
  logic [WIDTH-1:0]            ring_data;
  logic                        head_free;
  logic                        head_load;

  // Advance the one-hot slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      occupied <= '0;
    end else begin
      if (push)
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      if (head_load)
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      occupied <= (occupied & ~({SLOTS{head_load}} & read_slot)) | entry_load;
    end
  end

  // Store entries
  assign entry_load = {SLOTS{push}} & write_slot;

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // Select the oldest ring entry
  always_comb begin
    ring_valid = |(occupied & read_slot);
    ring_data = '0;
    for (int i = 0; i < SLOTS; i++)
      ring_data = ring_data | ({WIDTH{read_slot[i]}} & entry[i]);
  end

  // Refill the head register from the ring
  // The head comes from a register so that the arbiters see it early. Its load follows the same cycle's pop, too
  // late for a clock gate's enable, so the register takes a plain enable. It loads whenever the head is free,
  // also from an empty ring, because head_valid then stays low.
  assign head_free = ~head_valid | pop;
  assign head_load = ring_valid & head_free;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= ring_valid | ~head_free;
  end

  always_ff @(posedge clk) begin
    if (head_free)
      head_data <= ring_data;
  end

  // Check the slots and the entry count
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !head_valid))
        else $error("evict FIFO: popped while empty");
      assert (!(push && (occupied & write_slot & ~({SLOTS{head_load}} & read_slot)) != '0))
        else $error("evict FIFO: written over an occupied slot");
      assert (!(push && $countones(occupied) + int'(head_valid) - int'(pop) > SLOTS))
        else $error("evict FIFO: pushed while holding %0d entries", $countones(occupied) + int'(head_valid));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || $countones(occupied) + int'(head_valid)
                                    == $past($countones(occupied) + int'(head_valid) + int'(push) - int'(pop)))
    else $error("evict FIFO: holds %0d entries, one cycle after %0d with push %0b and pop %0b",
                $countones(occupied) + int'(head_valid), $past($countones(occupied) + int'(head_valid)),
                $past(push), $past(pop));

endmodule
