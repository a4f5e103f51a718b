// Eviction crossbar

module occ_evict_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic [7:0]       evt_valid,
  input  logic [7:0][11:0] evt_cell,
  input  logic [7:0][15:0] evt_depth,
  input  logic [7:0]       evt_last,
  output logic [7:0]       evt_credit,
  output logic [7:0]       upd_valid,
  output logic [7:0][6:0]  upd_address,
  output logic [7:0][1:0]  upd_field,
  output logic [7:0][15:0] upd_depth,
  output logic             end_marks_done,
  output logic [17:0]      eviction_count
);

  logic [7:0]       arrive_valid;
  logic [7:0]       arrive_clock;
  logic [7:0][28:0] arrive_data;
  logic [7:0][28:0] head_data;
  logic [7:0]       head_valid;
  logic [7:0]       head_last;
  logic [7:0][2:0]  head_bank;
  logic [7:0][24:0] head_update;
  logic [7:0][7:0]  request;
  logic [7:0][7:0]  grant;
  logic [7:0]       granted;
  logic [7:0]       pop;
  logic [7:0]       bank_busy;
  logic [7:0]       update_clock;
  logic [7:0]       end_mark;
  logic [3:0]       update_count;
  logic [18:0]      count_sum;

  // Take each lane's evictions into an input register beside the banks
  // Keep logic off the wire from the lane's eviction stage at the tile edge to this register, because it crosses
  // the north tile row. The tile's credits also cover both registers, and the FIFO holds all eight.
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrive_valid <= '0;
    else
      arrive_valid <= evt_valid;
  end

  for (genvar k = 0; k < 8; k++) begin : g_arrive
    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (evt_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (arrive_clock[k])
    );

    always_ff @(posedge arrive_clock[k]) begin
      arrive_data[k] <= {evt_last[k], evt_cell[k][5:3], evt_cell[k][11:6], evt_cell[k][2], evt_cell[k][1:0],
                         evt_depth[k]};
    end
  end

  // Queue each lane's evictions by bank, address, field and depth
  for (genvar k = 0; k < 8; k++) begin : g_lane
    occ_evict_fifo #(
      .WIDTH (29)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (arrive_valid[k]),
      .push_data  (arrive_data[k]),
      .pop        (pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_data[k])
    );

    assign head_last[k] = head_data[k][28];
    assign head_bank[k] = head_data[k][27:25];
    assign head_update[k] = head_data[k][24:0];
  end

  // Request the bank of each head, end marks aside
  for (genvar b = 0; b < 8; b++) begin : g_request
    for (genvar k = 0; k < 8; k++) begin : g_lane
      assign request[b][k] = head_valid[k] & ~head_last[k] & (head_bank[k] == 3'(b));
    end
  end

  // Arbitrate per bank and register the granted head
  for (genvar b = 0; b < 8; b++) begin : g_bank
    occ_round_robin u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .grant   (grant[b])
    );

    assign bank_busy[b] = |grant[b];

    logic [24:0] choice;

    always_comb begin
      choice = '0;
      for (int k = 0; k < 8; k++)
        choice = choice | ({25{grant[b][k]}} & head_update[k]);
    end

    occ_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (bank_busy[b]),
      .test_enable (scan_en),
      .gated_clk   (update_clock[b])
    );

    logic [24:0] update;

    always_ff @(posedge update_clock[b]) begin
      update <= choice;
    end

    assign upd_address[b] = update[24:18];
    assign upd_field[b] = update[17:16];
    assign upd_depth[b] = update[15:0];
  end

  // Pop granted heads and end marks at once
  always_comb begin
    granted = '0;
    for (int b = 0; b < 8; b++)
      granted = granted | grant[b];
  end

  assign pop = granted | (head_valid & head_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
      evt_credit <= '0;
    end else begin
      upd_valid <= bank_busy;
      evt_credit <= pop;
    end
  end

  // Collect end marks
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_mark <= '0;
    else if (frame_start)
      end_mark <= '0;
    else
      end_mark <= end_mark | (head_valid & head_last);
  end

  // A lane sends nothing after its end mark, so all eight marks also mean that every FIFO is empty
  assign end_marks_done = &end_mark;

  // Count the granted evictions one cycle late, from the update registers
  always_comb begin
    update_count = '0;
    for (int b = 0; b < 8; b++)
      update_count = update_count + 4'(upd_valid[b]);
  end

  assign count_sum = {1'b0, eviction_count} + 19'(update_count);

  always_ff @(posedge clk) begin
    if (!rst_n)
      eviction_count <= '0;
    else if (frame_start)
      eviction_count <= '0;
    else if (count_sum[18])
      eviction_count <= '1;
    else
      eviction_count <= count_sum[17:0];
  end

  // Check each bank's grants
  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    always @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0(grant[b]))
          else $error("evict crossbar: bank %0d takes evictions of lanes %08b in one cycle", b, grant[b]);
        assert ((grant[b] & ~request[b]) == '0)
          else $error("evict crossbar: bank %0d grants lanes %08b, which request %08b", b, grant[b], request[b]);
      end
    end
  end

  // Check each lane's credits, pops and end mark
  // The input register, the FIFO and the credit register hold the part of the lane's eight credits that the
  // crossbar has taken and not yet returned. Their sum moves only with an arrival and a returned credit.
  for (genvar k = 0; k < 8; k++) begin : g_lane_check
    always @(posedge clk) begin
      if (rst_n) begin
        assert (int'(arrive_valid[k]) + $countones(g_lane[k].u_fifo.occupied) + int'(head_valid[k])
                + int'(evt_credit[k]) <= 8)
          else $error("evict crossbar: lane %0d holds %0d entries and %0d returning credits, more than 8", k,
                      int'(arrive_valid[k]) + $countones(g_lane[k].u_fifo.occupied) + int'(head_valid[k]),
                      evt_credit[k]);
        assert (!pop[k] || (head_valid[k] && (head_last[k] || granted[k])))
          else $error("evict crossbar: lane %0d popped without a head or without a grant", k);
        assert (!(head_valid[k] && head_last[k] && granted[k]))
          else $error("evict crossbar: lane %0d end mark granted to a bank", k);
        assert (!end_mark[k] || !(evt_valid[k] || arrive_valid[k] || head_valid[k]
                                  || g_lane[k].u_fifo.occupied != '0))
          else $error("evict crossbar: lane %0d holds an eviction after its end mark", k);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !$past(rst_n) || int'(arrive_valid[k]) + $countones(g_lane[k].u_fifo.occupied)
                                      + int'(head_valid[k]) + int'(evt_credit[k])
                                      == $past(int'(arrive_valid[k]) + $countones(g_lane[k].u_fifo.occupied)
                                               + int'(head_valid[k]) + int'(evt_credit[k])
                                               + int'(evt_valid[k]) - int'(evt_credit[k])))
      else $error("evict crossbar: lane %0d entries and returning credits do not follow its arrivals and returns",
                  k);
  end

  // Check the drain
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!end_marks_done || (evt_valid | arrive_valid | head_valid) == '0)
        else $error("evict crossbar: end_marks_done while lanes %08b still hold evictions",
                    evt_valid | arrive_valid | head_valid);
    end
  end

endmodule
