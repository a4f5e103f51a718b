// Source stream ingress

module occ_src_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [127:0] src_tdata,
  input  logic         src_tuser,
  input  logic         src_tlast,
  input  logic         port_allow,
  input  logic         warp_enable,
  input  logic         fresh_pose,
  input  logic         hold,
  input  logic         frame_release,
  output logic         frame_start,
  output logic         frame_drop,
  output logic         framing_error,
  output logic         idle_closed,
  output logic         frame_done,
  output logic         smp_valid,
  output logic         smp_sof,
  output logic [127:0] smp_depth,
  input  logic [7:0]   smp_credit
);

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    PAD,
    DONE
  } state_t;

  localparam int FIFO_DEPTH = 4;
  localparam logic [13:0] FRAME_BEATS = 14'd8192;

  state_t       state;
  state_t       state_next;
  logic [13:0]  count;
  logic [13:0]  count_next;
  logic         count_is_last;
  logic         ready_q;
  logic         in_fire;

  logic         start_open;
  logic         deferred_fire;
  logic         beat_fire;
  logic         beat_user;
  logic         beat_last;
  logic         take_sample;
  logic         take_hold;
  logic         start;
  logic         drop;
  logic         error;
  logic         stop_on_beat;
  logic         mode_open;

  logic         capture_valid;
  logic         capture_sof;
  logic [127:0] capture_data;
  logic         capture_last;
  logic         held;

  logic [128:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fifo_count;
  logic [2:0]   fifo_count_next;
  logic         pad_push;
  logic         push;
  logic [128:0] push_entry;
  logic         pop;
  logic         space;

  logic [7:0][3:0] credit;
  logic [7:0]   has_credit;

  assign in_fire = src_tvalid & ready_q;
  assign count_is_last = count == FRAME_BEATS - 14'd1;

  // Release a waiting beat once a frame may start
  assign start_open = port_allow & ~hold & (~warp_enable | fresh_pose);
  assign deferred_fire = held & (state == IDLE) & start_open & (fifo_count <= 3'd2);

  // The waiting beat always carries src_tuser, and the port stays closed while it waits
  assign beat_fire = in_fire | deferred_fire;
  assign beat_user = src_tuser | deferred_fire;
  assign beat_last = deferred_fire ? capture_last : src_tlast;

  // Classify the beat and step the frame
  always_comb begin
    state_next = state;
    count_next = count;
    take_sample = 1'b0;
    take_hold = 1'b0;
    start = 1'b0;
    drop = 1'b0;
    error = 1'b0;
    case (state)
      IDLE: begin
        if (beat_fire && beat_user) begin
          if (!warp_enable) begin
            drop = 1'b1;
          end else if (fresh_pose) begin
            start = 1'b1;
            take_sample = 1'b1;
            count_next = 14'd1;
            if (beat_last) begin
              error = 1'b1;
              state_next = PAD;
            end else begin
              state_next = FRAME;
            end
          end else begin
            take_hold = 1'b1;
          end
        end
      end
      FRAME: begin
        if (beat_fire && beat_user) begin
          take_hold = 1'b1;
          error = 1'b1;
          state_next = PAD;
        end else if (beat_fire) begin
          take_sample = 1'b1;
          count_next = count + 14'd1;
          if (count_is_last) begin
            error = ~beat_last;
            state_next = DONE;
          end else if (beat_last) begin
            error = 1'b1;
            state_next = PAD;
          end
        end
      end
      PAD: begin
        if (pad_push) begin
          count_next = count + 14'd1;
          if (count_is_last) begin
            state_next = DONE;
          end
        end
      end
      default: begin
        if (frame_release) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Close the port after a beat that ends the frame, starts padding or must wait. Only these few
  // gates lie between src_tuser, src_tlast and the ready flop, to meet the input delay.
  assign stop_on_beat = ((state == FRAME) & (src_tuser | src_tlast | count_is_last))
                      | ((state == IDLE) & src_tuser & warp_enable & (src_tlast | ~fresh_pose));
  assign mode_open = (state == FRAME) | ((state == IDLE) & ~hold & (~warp_enable | fresh_pose));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 14'd0;
      ready_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_sof <= 1'b0;
      held <= 1'b0;
      frame_start <= 1'b0;
      frame_drop <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      ready_q <= port_enable & port_allow & space & ~held & mode_open & ~(in_fire & stop_on_beat);
      capture_valid <= take_sample;
      capture_sof <= start;
      held <= take_hold | (held & ~deferred_fire);
      frame_start <= start;
      frame_drop <= drop;
      framing_error <= error;
    end
  end

  // Capture whatever the port offers while it is ready, so src_tvalid stays off the enable tree. A held
  // beat is never overwritten, because the port stays closed while it waits.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      capture_data <= src_tdata;
      capture_last <= src_tlast;
    end
  end

  // Queue samples and padding for the lanes
  assign pad_push = (state == PAD) & ~capture_valid & (fifo_count != 3'(FIFO_DEPTH));
  assign push = capture_valid | pad_push;
  assign push_entry = capture_valid ? {capture_sof, capture_data} : {1'b0, {128{1'b1}}};
  assign pop = (fifo_count != 3'd0) & (&has_credit);
  assign fifo_count_next = fifo_count + 3'(push) - 3'(pop);

  // Keep room for the captured beat and one more, so the registered ready never overruns the queue
  assign space = fifo_count_next <= 3'(FIFO_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= push_entry;
    end
  end

  // Count the credits of each lane's input FIFO
  for (genvar k = 0; k < 8; k++) begin : g_credit
    logic [3:0] credit_next;

    assign credit_next = credit[k] + 4'(smp_credit[k]) - 4'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[k] <= 4'd8;
        has_credit[k] <= 1'b1;
      end else begin
        credit[k] <= credit_next;
        has_credit[k] <= credit_next != 4'd0;
      end
    end
  end

  // Launch one sample to every lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_sof <= 1'b0;
    end else begin
      smp_valid <= pop;
      if (pop) begin
        smp_sof <= fifo_entry[read_pointer][128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      smp_depth <= fifo_entry[read_pointer][127:0];
    end
  end

  assign src_tready = ready_q;
  assign idle_closed = (state == IDLE) & ~ready_q;
  assign frame_done = state == DONE;

endmodule
