// Lane tile

module occ_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  lane_id,
  input  logic        pose_valid,
  input  logic [3:0]  pose_index,
  input  logic [17:0] pose_data,
  input  logic        smp_valid,
  input  logic [15:0] smp_depth,
  input  logic        smp_sof,
  output logic        smp_credit,
  output logic        evt_valid,
  output logic [11:0] evt_cell,
  output logic [15:0] evt_depth,
  output logic        evt_last,
  input  logic        evt_credit
);

  logic             advance;
  logic [2:0]       strip;
  logic             pose_loading;
  logic             pose_written;
  logic             strip_busy;
  logic [3:0][17:0] step_column;
  logic [3:0][17:0] step_row;
  logic [3:0][17:0] depth_weight;
  logic [3:0][17:0] offset;
  logic             pixel_valid;
  logic [15:0]      pixel_depth;
  logic             pixel_frame_start;
  logic             pixel_row_start;
  logic             pixel_last;
  logic             affine_valid;
  logic [3:0][27:0] affine_base;
  logic [15:0]      affine_depth;
  logic             affine_last;
  logic             term_valid;
  logic [3:0][35:0] term;
  logic             term_source_far;
  logic             term_last;
  logic             check_valid;
  logic             check_keep;
  logic             check_far;
  logic             check_last;
  logic [40:0]      column_numerator;
  logic [40:0]      row_numerator;
  logic [34:0]      depth_numerator;
  logic [34:0]      divisor;
  logic             result_valid;
  logic             result_keep;
  logic             result_last;
  logic [11:0]      result_cell;
  logic [15:0]      result_depth;
  logic             credit_available;
  logic             evict_valid;
  logic [11:0]      evict_cell;
  logic [15:0]      evict_depth;
  logic             evict_last;

  logic             reset_n_q;

  // Chains are stitched during implementation
  assign scan_out = 2'b00;

  // Register the reset at the tile edge
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  occ_tile_pose u_pose (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .lane_id      (lane_id),
    .pose_valid   (pose_valid),
    .pose_index   (pose_index),
    .pose_data    (pose_data),
    .strip        (strip),
    .pose_loading (pose_loading),
    .pose_written (pose_written),
    .step_column  (step_column),
    .step_row     (step_row),
    .depth_weight (depth_weight),
    .offset       (offset)
  );

  occ_tile_input_fifo u_input_fifo (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_depth         (smp_depth),
    .smp_sof           (smp_sof),
    .smp_credit        (smp_credit),
    .advance           (advance),
    .hold              (pose_loading || strip_busy),
    .pixel_valid       (pixel_valid),
    .pixel_depth       (pixel_depth),
    .pixel_frame_start (pixel_frame_start),
    .pixel_row_start   (pixel_row_start),
    .pixel_last        (pixel_last)
  );

  occ_tile_affine u_affine (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .advance           (advance),
    .strip             (strip),
    .pose_written      (pose_written),
    .pixel_valid       (pixel_valid),
    .pixel_depth       (pixel_depth),
    .pixel_frame_start (pixel_frame_start),
    .pixel_row_start   (pixel_row_start),
    .pixel_last        (pixel_last),
    .step_column       (step_column),
    .step_row          (step_row),
    .offset            (offset),
    .strip_busy        (strip_busy),
    .affine_valid      (affine_valid),
    .affine_base       (affine_base),
    .affine_depth      (affine_depth),
    .affine_last       (affine_last)
  );

  occ_tile_multiply u_multiply (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .advance         (advance),
    .affine_valid    (affine_valid),
    .affine_base     (affine_base),
    .affine_depth    (affine_depth),
    .affine_last     (affine_last),
    .depth_weight    (depth_weight),
    .term_valid      (term_valid),
    .term            (term),
    .term_source_far (term_source_far),
    .term_last       (term_last)
  );

  occ_tile_check u_check (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .advance          (advance),
    .term_valid       (term_valid),
    .term             (term),
    .term_source_far  (term_source_far),
    .term_last        (term_last),
    .check_valid      (check_valid),
    .check_keep       (check_keep),
    .check_far        (check_far),
    .check_last       (check_last),
    .column_numerator (column_numerator),
    .row_numerator    (row_numerator),
    .depth_numerator  (depth_numerator),
    .divisor          (divisor)
  );

  occ_tile_divide u_divide (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .advance          (advance),
    .check_valid      (check_valid),
    .check_keep       (check_keep),
    .check_far        (check_far),
    .check_last       (check_last),
    .column_numerator (column_numerator),
    .row_numerator    (row_numerator),
    .depth_numerator  (depth_numerator),
    .divisor          (divisor),
    .result_valid     (result_valid),
    .result_keep      (result_keep),
    .result_last      (result_last),
    .result_cell      (result_cell),
    .result_depth     (result_depth)
  );

  occ_tile_combine u_combine (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .sample_valid     (result_valid),
    .sample_keep      (result_keep),
    .sample_last      (result_last),
    .sample_cell      (result_cell),
    .sample_depth     (result_depth),
    .credit_available (credit_available),
    .advance          (advance),
    .evict_valid      (evict_valid),
    .evict_cell       (evict_cell),
    .evict_depth      (evict_depth),
    .evict_last       (evict_last)
  );

  occ_tile_evict u_evict (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .evict_valid      (evict_valid),
    .evict_cell       (evict_cell),
    .evict_depth      (evict_depth),
    .evict_last       (evict_last),
    .credit_available (credit_available),
    .evt_valid        (evt_valid),
    .evt_cell         (evt_cell),
    .evt_depth        (evt_depth),
    .evt_last         (evt_last),
    .evt_credit       (evt_credit)
  );

endmodule
