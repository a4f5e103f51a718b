// Frame sequencer

module occ_frame_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pose_valid,
  input  logic [15:0][17:0] pose_coef,
  input  logic [1:0]        pose_enables,
  input  logic              pose_arrived,
  input  logic              pose_clear_error,
  input  logic              enables_arrived,
  output logic              pose_release,
  output logic              bcast_valid,
  output logic [3:0]        bcast_index,
  output logic [17:0]       bcast_data,
  output logic              port_allow,
  output logic              warp_enable,
  output logic              fresh_pose,
  output logic              hold,
  output logic              frame_release,
  input  logic              frame_start,
  input  logic              frame_drop,
  input  logic              framing_error,
  input  logic              ingress_idle,
  input  logic              ingress_done,
  output logic              xbar_frame_start,
  input  logic              end_marks_done,
  input  logic [17:0]       xbar_eviction_count,
  input  logic [7:0]        bank_idle,
  input  logic [7:0]        bank_write,
  output logic              clear_valid,
  output logic [6:0]        clear_address,
  output logic              fill_start,
  input  logic              fill_done,
  output logic              cull_grid_valid,
  output logic              cull_enable,
  output logic [49:0]       status_word
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    BROADCAST,
    WARP,
    FILL
  } phase_t;

  localparam logic [17:0] COUNT_MAX = 18'h3ffff;

  phase_t      phase;
  logic [6:0]  step;
  logic        step_last;
  logic        broadcast_last;
  logic        enables_wanted;
  logic        error_sticky;
  logic        frame_bad;
  logic [7:0]  frame_count;
  logic        drain_quiet;
  logic        drain_quiet_q;
  logic        drained;
  logic [17:0] warp_counter;
  logic [17:0] last_write;
  logic [17:0] warp_cycles;
  logic [17:0] eviction_count;

  // Clear and broadcast share one step counter
  assign step_last = (phase == BROADCAST) ? (step[3:0] == 4'd15) : (step == 7'd127);

  // End the drain once the source is sent, every end mark is in and the banks have been quiet for two cycles
  assign drain_quiet = end_marks_done & (&bank_idle);
  assign drained = ingress_done & drain_quiet & drain_quiet_q;

  // Keep a warping pose until its frame starts, so the next transfer waits. A pose with warp disabled is
  // used by no frame and goes with its last coefficient.
  assign broadcast_last = (phase == BROADCAST) & step_last;
  assign pose_release = (frame_start & fresh_pose) | (broadcast_last & ~pose_enables[0]);

  // Sequence the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= CLEAR;
      step <= 7'd0;
      hold <= 1'b0;
      fresh_pose <= 1'b0;
      frame_bad <= 1'b0;
      frame_release <= 1'b0;
      xbar_frame_start <= 1'b0;
      fill_start <= 1'b0;
      drain_quiet_q <= 1'b0;
    end else begin
      frame_release <= 1'b0;
      xbar_frame_start <= 1'b0;
      fill_start <= 1'b0;
      drain_quiet_q <= drain_quiet;
      case (phase)
        CLEAR: begin
          step <= step + 7'd1;
          if (step_last) begin
            phase <= IDLE;
            frame_release <= 1'b1;
          end
        end
        IDLE: begin
          step <= 7'd0;
          hold <= pose_valid & ~fresh_pose & ~frame_start;
          if (frame_start) begin
            phase <= WARP;
            fresh_pose <= 1'b0;
            frame_bad <= framing_error;
            xbar_frame_start <= 1'b1;
          end else if (hold && ingress_idle) begin
            phase <= BROADCAST;
          end
        end
        BROADCAST: begin
          step <= step + 7'd1;
          if (step_last) begin
            phase <= IDLE;
            hold <= 1'b0;
            fresh_pose <= pose_enables[0];
          end
        end
        WARP: begin
          step <= 7'd0;
          frame_bad <= frame_bad | framing_error;
          if (drained) begin
            if (frame_bad || framing_error) begin
              phase <= CLEAR;
            end else begin
              phase <= FILL;
              fill_start <= 1'b1;
            end
          end
        end
        default: begin
          step <= 7'd0;
          if (fill_done) begin
            phase <= CLEAR;
          end
        end
      endcase
    end
  end

  // Send one coefficient a cycle to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= phase == BROADCAST;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == BROADCAST) begin
      bcast_index <= step[3:0];
      bcast_data <= pose_coef[step[3:0]];
    end
  end

  // Write zero to every build bank word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_address <= 7'd0;
    end else begin
      clear_valid <= phase == CLEAR;
      clear_address <= step;
    end
  end

  // Keep the applied enables. Enables without a pose count only while the core still waits for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_enable <= 1'b0;
      cull_enable <= 1'b0;
      enables_wanted <= 1'b1;
    end else begin
      if (broadcast_last || (enables_arrived && enables_wanted)) begin
        warp_enable <= pose_enables[0];
        cull_enable <= pose_enables[1];
      end
      if (pose_arrived || enables_arrived) begin
        enables_wanted <= 1'b0;
      end
    end
  end

  // Open the port once the post-reset clear is over and the enables have arrived
  assign port_allow = ~enables_wanted & (phase != CLEAR);

  // Mark the cull grid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cull_grid_valid <= 1'b0;
      frame_count <= 8'd0;
    end else begin
      if (frame_start || frame_drop) begin
        cull_grid_valid <= 1'b0;
      end else if (phase == FILL && fill_done) begin
        cull_grid_valid <= 1'b1;
        frame_count <= frame_count + 8'd1;
      end
    end
  end

  // Keep the sticky framing error until a commit clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= 1'b0;
    end else if (framing_error) begin
      error_sticky <= 1'b1;
    end else if (pose_arrived && pose_clear_error) begin
      error_sticky <= 1'b0;
    end
  end

  // Count warp cycles from the accepting edge of beat 0 to the last build-bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_counter <= 18'd0;
      last_write <= 18'd0;
    end else begin
      if (frame_start) begin
        warp_counter <= 18'd1;
        last_write <= 18'd0;
      end else if (phase == WARP) begin
        if (warp_counter != COUNT_MAX) begin
          warp_counter <= warp_counter + 18'd1;
        end
        if (|bank_write) begin
          last_write <= (warp_counter == COUNT_MAX) ? COUNT_MAX : warp_counter + 18'd1;
        end
      end
    end
  end

  // Keep the figures of the last drained frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_cycles <= 18'd0;
      eviction_count <= 18'd0;
    end else if (phase == WARP && drained) begin
      warp_cycles <= last_write;
      eviction_count <= xbar_eviction_count;
    end
  end

  assign status_word = {warp_cycles, eviction_count, cull_enable, warp_enable, enables_wanted, error_sticky,
                        pose_valid, cull_grid_valid, frame_count};

endmodule
