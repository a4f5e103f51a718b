// Nara-OCC top

module nara_occ (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [127:0] src_tdata,
  input  logic         src_tuser,
  input  logic         src_tlast,
  input  logic         cull_req_valid,
  output logic         cull_req_ready,
  input  logic [5:0]   cull_req_x,
  input  logic [5:0]   cull_req_y,
  input  logic         cull_req_wide,
  input  logic         cull_req_tall,
  input  logic [15:0]  cull_req_depth,
  output logic         cull_rsp_valid,
  input  logic         cull_rsp_ready,
  output logic         cull_rsp_occluded,
  output logic         cull_grid_valid,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  input  logic [3:0]   ring_in_node_id,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data
);

  // Resets
  logic core_port_enable;
  logic core_rst_n;
  logic tile_rst_n;
  logic ring_port_enable;
  logic ring_logic_rst_n;

  // Ring to core
  logic              pose_req;
  logic              pose_ack;
  logic [15:0][17:0] transfer_coef;
  logic [1:0]        transfer_enables;
  logic              transfer_pose;
  logic              transfer_clear_error;
  logic              status_req;
  logic              status_ack;
  logic [49:0]       status_data;

  // Pending pose and frame control
  logic              pose_valid;
  logic [15:0][17:0] pose_coef;
  logic [1:0]        pose_enables;
  logic              pose_arrived;
  logic              pose_clear_error;
  logic              enables_arrived;
  logic              pose_release;
  logic [49:0]       status_word;
  logic              bcast_valid;
  logic [3:0]        bcast_index;
  logic [17:0]       bcast_data;
  logic              port_allow;
  logic              warp_enable;
  logic              cull_enable;
  logic              fresh_pose;
  logic              hold;
  logic              frame_release;
  logic              frame_start;
  logic              frame_drop;
  logic              framing_error;
  logic              ingress_idle;
  logic              ingress_done;
  logic              xbar_frame_start;
  logic              fill_start;
  logic              fill_done;

  // Sample distribution
  logic              dist_valid;
  logic              dist_sof;
  logic [127:0]      dist_depth;
  logic [7:0]        credit_return;

  // Lane tile ports
  logic [7:0]        smp_valid;
  logic [7:0]        smp_sof;
  logic [7:0][15:0]  smp_depth;
  logic [7:0]        smp_credit;
  logic [7:0]        pose_load_valid;
  logic [7:0][3:0]   pose_load_index;
  logic [7:0][17:0]  pose_load_data;
  logic [7:0]        tile_evt_valid;
  logic [7:0][11:0]  tile_evt_cell;
  logic [7:0][15:0]  tile_evt_depth;
  logic [7:0]        tile_evt_last;
  logic [7:0]        evt_credit;

  // Evictions and the build grid
  logic [7:0]        evt_valid;
  logic [7:0][11:0]  evt_cell;
  logic [7:0][15:0]  evt_depth;
  logic [7:0]        evt_last;
  logic [7:0]        upd_valid;
  logic [7:0][6:0]   upd_address;
  logic [7:0][1:0]   upd_field;
  logic [7:0][15:0]  upd_depth;
  logic              end_marks_done;
  logic [17:0]       xbar_eviction_count;
  logic              clear_valid;
  logic [6:0]        clear_address;
  logic [7:0]        build_read_valid;
  logic [7:0][6:0]   build_read_address;
  logic [7:0][63:0]  build_read_data;
  logic [7:0]        bank_idle;
  logic [7:0]        bank_write;

  // Cull grid
  logic [3:0]        fill_write_valid;
  logic [3:0][7:0]   fill_write_address;
  logic [3:0][63:0]  fill_write_data;
  logic [3:0]        cull_read_valid;
  logic [3:0][7:0]   cull_read_address;
  logic [3:0][63:0]  cull_read_data;

  // Scan inputs of the top's own chains, which are stitched during implementation
  logic              unused_scan_in;

  // Reset the core
  occ_reset_ctrl u_core_reset (
    .clk         (clk),
    .raw_rst_n   (rst_n),
    .port_enable (core_port_enable),
    .logic_rst_n (core_rst_n)
  );

  occ_reset_pipe #(
    .STAGES (3)
  ) u_tile_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (tile_rst_n)
  );

  // Reset the ring node
  occ_reset_ctrl u_ring_reset (
    .clk         (ring_clk),
    .raw_rst_n   (ring_rst_n),
    .port_enable (ring_port_enable),
    .logic_rst_n (ring_logic_rst_n)
  );

  // Register ring node
  occ_ring_node u_ring_node (
    .clk                  (ring_clk),
    .rst_n                (ring_logic_rst_n),
    .port_enable          (ring_port_enable),
    .scan_en              (scan_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_ready        (ring_in_ready),
    .ring_in_data         (ring_in_data),
    .ring_in_node_id      (ring_in_node_id),
    .ring_out_valid       (ring_out_valid),
    .ring_out_ready       (ring_out_ready),
    .ring_out_data        (ring_out_data),
    .pose_req             (pose_req),
    .pose_ack             (pose_ack),
    .transfer_coef        (transfer_coef),
    .transfer_enables     (transfer_enables),
    .transfer_pose        (transfer_pose),
    .transfer_clear_error (transfer_clear_error),
    .status_req           (status_req),
    .status_ack           (status_ack),
    .status_word          (status_data)
  );

  // Pose and status transfer
  occ_pose_cdc u_pose_cdc (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pose_req             (pose_req),
    .pose_ack             (pose_ack),
    .transfer_coef        (transfer_coef),
    .transfer_enables     (transfer_enables),
    .transfer_pose        (transfer_pose),
    .transfer_clear_error (transfer_clear_error),
    .pose_valid           (pose_valid),
    .pose_coef            (pose_coef),
    .pose_enables         (pose_enables),
    .pose_arrived         (pose_arrived),
    .pose_clear_error     (pose_clear_error),
    .enables_arrived      (enables_arrived),
    .pose_release         (pose_release),
    .status_word          (status_word),
    .status_req           (status_req),
    .status_ack           (status_ack),
    .status_data          (status_data)
  );

  // Frame sequencer
  occ_frame_ctrl u_frame_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pose_valid          (pose_valid),
    .pose_coef           (pose_coef),
    .pose_enables        (pose_enables),
    .pose_arrived        (pose_arrived),
    .pose_clear_error    (pose_clear_error),
    .enables_arrived     (enables_arrived),
    .pose_release        (pose_release),
    .bcast_valid         (bcast_valid),
    .bcast_index         (bcast_index),
    .bcast_data          (bcast_data),
    .port_allow          (port_allow),
    .warp_enable         (warp_enable),
    .fresh_pose          (fresh_pose),
    .hold                (hold),
    .frame_release       (frame_release),
    .frame_start         (frame_start),
    .frame_drop          (frame_drop),
    .framing_error       (framing_error),
    .ingress_idle        (ingress_idle),
    .ingress_done        (ingress_done),
    .xbar_frame_start    (xbar_frame_start),
    .end_marks_done      (end_marks_done),
    .xbar_eviction_count (xbar_eviction_count),
    .bank_idle           (bank_idle),
    .bank_write          (bank_write),
    .clear_valid         (clear_valid),
    .clear_address       (clear_address),
    .fill_start          (fill_start),
    .fill_done           (fill_done),
    .cull_grid_valid     (cull_grid_valid),
    .cull_enable         (cull_enable),
    .status_word         (status_word)
  );

  // Source ingress
  occ_src_ingress u_src_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_enable   (core_port_enable),
    .src_tvalid    (src_tvalid),
    .src_tready    (src_tready),
    .src_tdata     (src_tdata),
    .src_tuser     (src_tuser),
    .src_tlast     (src_tlast),
    .port_allow    (port_allow),
    .warp_enable   (warp_enable),
    .fresh_pose    (fresh_pose),
    .hold          (hold),
    .frame_release (frame_release),
    .frame_start   (frame_start),
    .frame_drop    (frame_drop),
    .framing_error (framing_error),
    .idle_closed   (ingress_idle),
    .frame_done    (ingress_done),
    .smp_valid     (dist_valid),
    .smp_sof       (dist_sof),
    .smp_depth     (dist_depth),
    .smp_credit    (credit_return)
  );

  // Register samples, coefficients and credits at each tile's south edge, and evictions at its north edge
  for (genvar k = 0; k < 8; k++) begin : g_lane
    occ_lane_feed u_feed (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .smp_valid_in  (dist_valid),
      .smp_sof_in    (dist_sof),
      .smp_depth_in  (dist_depth[16*k +: 16]),
      .pose_valid_in (bcast_valid),
      .pose_index_in (bcast_index),
      .pose_data_in  (bcast_data),
      .smp_credit_in (smp_credit[k]),
      .smp_valid     (smp_valid[k]),
      .smp_sof       (smp_sof[k]),
      .smp_depth     (smp_depth[k]),
      .pose_valid    (pose_load_valid[k]),
      .pose_index    (pose_load_index[k]),
      .pose_data     (pose_load_data[k]),
      .smp_credit    (credit_return[k])
    );

    occ_evict_stage u_evict_stage (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .evt_valid_in (tile_evt_valid[k]),
      .evt_cell_in  (tile_evt_cell[k]),
      .evt_depth_in (tile_evt_depth[k]),
      .evt_last_in  (tile_evt_last[k]),
      .evt_valid    (evt_valid[k]),
      .evt_cell     (evt_cell[k]),
      .evt_depth    (evt_depth[k]),
      .evt_last     (evt_last[k])
    );
  end

  // Lane tiles
  occ_tile u_lane0 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .lane_id    (3'd0),
    .pose_valid (pose_load_valid[0]),
    .pose_index (pose_load_index[0]),
    .pose_data  (pose_load_data[0]),
    .smp_valid  (smp_valid[0]),
    .smp_depth  (smp_depth[0]),
    .smp_sof    (smp_sof[0]),
    .smp_credit (smp_credit[0]),
    .evt_valid  (tile_evt_valid[0]),
    .evt_cell   (tile_evt_cell[0]),
    .evt_depth  (tile_evt_depth[0]),
    .evt_last   (tile_evt_last[0]),
    .evt_credit (evt_credit[0])
  );

  occ_tile u_lane1 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .lane_id    (3'd1),
    .pose_valid (pose_load_valid[1]),
    .pose_index (pose_load_index[1]),
    .pose_data  (pose_load_data[1]),
    .smp_valid  (smp_valid[1]),
    .smp_depth  (smp_depth[1]),
    .smp_sof    (smp_sof[1]),
    .smp_credit (smp_credit[1]),
    .evt_valid  (tile_evt_valid[1]),
    .evt_cell   (tile_evt_cell[1]),
    .evt_depth  (tile_evt_depth[1]),
    .evt_last   (tile_evt_last[1]),
    .evt_credit (evt_credit[1])
  );

  occ_tile u_lane2 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .lane_id    (3'd2),
    .pose_valid (pose_load_valid[2]),
    .pose_index (pose_load_index[2]),
    .pose_data  (pose_load_data[2]),
    .smp_valid  (smp_valid[2]),
    .smp_depth  (smp_depth[2]),
    .smp_sof    (smp_sof[2]),
    .smp_credit (smp_credit[2]),
    .evt_valid  (tile_evt_valid[2]),
    .evt_cell   (tile_evt_cell[2]),
    .evt_depth  (tile_evt_depth[2]),
    .evt_last   (tile_evt_last[2]),
    .evt_credit (evt_credit[2])
  );

  occ_tile u_lane3 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .lane_id    (3'd3),
    .pose_valid (pose_load_valid[3]),
    .pose_index (pose_load_index[3]),
    .pose_data  (pose_load_data[3]),
    .smp_valid  (smp_valid[3]),
    .smp_depth  (smp_depth[3]),
    .smp_sof    (smp_sof[3]),
    .smp_credit (smp_credit[3]),
    .evt_valid  (tile_evt_valid[3]),
    .evt_cell   (tile_evt_cell[3]),
    .evt_depth  (tile_evt_depth[3]),
    .evt_last   (tile_evt_last[3]),
    .evt_credit (evt_credit[3])
  );

  occ_tile u_lane4 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .lane_id    (3'd4),
    .pose_valid (pose_load_valid[4]),
    .pose_index (pose_load_index[4]),
    .pose_data  (pose_load_data[4]),
    .smp_valid  (smp_valid[4]),
    .smp_depth  (smp_depth[4]),
    .smp_sof    (smp_sof[4]),
    .smp_credit (smp_credit[4]),
    .evt_valid  (tile_evt_valid[4]),
    .evt_cell   (tile_evt_cell[4]),
    .evt_depth  (tile_evt_depth[4]),
    .evt_last   (tile_evt_last[4]),
    .evt_credit (evt_credit[4])
  );

  occ_tile u_lane5 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .lane_id    (3'd5),
    .pose_valid (pose_load_valid[5]),
    .pose_index (pose_load_index[5]),
    .pose_data  (pose_load_data[5]),
    .smp_valid  (smp_valid[5]),
    .smp_depth  (smp_depth[5]),
    .smp_sof    (smp_sof[5]),
    .smp_credit (smp_credit[5]),
    .evt_valid  (tile_evt_valid[5]),
    .evt_cell   (tile_evt_cell[5]),
    .evt_depth  (tile_evt_depth[5]),
    .evt_last   (tile_evt_last[5]),
    .evt_credit (evt_credit[5])
  );

  occ_tile u_lane6 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .lane_id    (3'd6),
    .pose_valid (pose_load_valid[6]),
    .pose_index (pose_load_index[6]),
    .pose_data  (pose_load_data[6]),
    .smp_valid  (smp_valid[6]),
    .smp_depth  (smp_depth[6]),
    .smp_sof    (smp_sof[6]),
    .smp_credit (smp_credit[6]),
    .evt_valid  (tile_evt_valid[6]),
    .evt_cell   (tile_evt_cell[6]),
    .evt_depth  (tile_evt_depth[6]),
    .evt_last   (tile_evt_last[6]),
    .evt_credit (evt_credit[6])
  );

  occ_tile u_lane7 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .lane_id    (3'd7),
    .pose_valid (pose_load_valid[7]),
    .pose_index (pose_load_index[7]),
    .pose_data  (pose_load_data[7]),
    .smp_valid  (smp_valid[7]),
    .smp_depth  (smp_depth[7]),
    .smp_sof    (smp_sof[7]),
    .smp_credit (smp_credit[7]),
    .evt_valid  (tile_evt_valid[7]),
    .evt_cell   (tile_evt_cell[7]),
    .evt_depth  (tile_evt_depth[7]),
    .evt_last   (tile_evt_last[7]),
    .evt_credit (evt_credit[7])
  );

  // Eviction crossbar
  occ_evict_xbar u_evict_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (xbar_frame_start),
    .evt_valid      (evt_valid),
    .evt_cell       (evt_cell),
    .evt_depth      (evt_depth),
    .evt_last       (evt_last),
    .evt_credit     (evt_credit),
    .upd_valid      (upd_valid),
    .upd_address    (upd_address),
    .upd_field      (upd_field),
    .upd_depth      (upd_depth),
    .end_marks_done (end_marks_done),
    .eviction_count (xbar_eviction_count)
  );

  // Build grid banks
  occ_build_bank u_build_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[0]),
    .upd_address       (upd_address[0]),
    .upd_field         (upd_field[0]),
    .upd_depth         (upd_depth[0]),
    .fill_read_valid   (build_read_valid[0]),
    .fill_read_address (build_read_address[0]),
    .fill_read_data    (build_read_data[0]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[0]),
    .write_strobe      (bank_write[0])
  );

  occ_build_bank u_build_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[1]),
    .upd_address       (upd_address[1]),
    .upd_field         (upd_field[1]),
    .upd_depth         (upd_depth[1]),
    .fill_read_valid   (build_read_valid[1]),
    .fill_read_address (build_read_address[1]),
    .fill_read_data    (build_read_data[1]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[1]),
    .write_strobe      (bank_write[1])
  );

  occ_build_bank u_build_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[2]),
    .upd_address       (upd_address[2]),
    .upd_field         (upd_field[2]),
    .upd_depth         (upd_depth[2]),
    .fill_read_valid   (build_read_valid[2]),
    .fill_read_address (build_read_address[2]),
    .fill_read_data    (build_read_data[2]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[2]),
    .write_strobe      (bank_write[2])
  );

  occ_build_bank u_build_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[3]),
    .upd_address       (upd_address[3]),
    .upd_field         (upd_field[3]),
    .upd_depth         (upd_depth[3]),
    .fill_read_valid   (build_read_valid[3]),
    .fill_read_address (build_read_address[3]),
    .fill_read_data    (build_read_data[3]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[3]),
    .write_strobe      (bank_write[3])
  );

  occ_build_bank u_build_bank4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[4]),
    .upd_address       (upd_address[4]),
    .upd_field         (upd_field[4]),
    .upd_depth         (upd_depth[4]),
    .fill_read_valid   (build_read_valid[4]),
    .fill_read_address (build_read_address[4]),
    .fill_read_data    (build_read_data[4]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[4]),
    .write_strobe      (bank_write[4])
  );

  occ_build_bank u_build_bank5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[5]),
    .upd_address       (upd_address[5]),
    .upd_field         (upd_field[5]),
    .upd_depth         (upd_depth[5]),
    .fill_read_valid   (build_read_valid[5]),
    .fill_read_address (build_read_address[5]),
    .fill_read_data    (build_read_data[5]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[5]),
    .write_strobe      (bank_write[5])
  );

  occ_build_bank u_build_bank6 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[6]),
    .upd_address       (upd_address[6]),
    .upd_field         (upd_field[6]),
    .upd_depth         (upd_depth[6]),
    .fill_read_valid   (build_read_valid[6]),
    .fill_read_address (build_read_address[6]),
    .fill_read_data    (build_read_data[6]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[6]),
    .write_strobe      (bank_write[6])
  );

  occ_build_bank u_build_bank7 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid[7]),
    .upd_address       (upd_address[7]),
    .upd_field         (upd_field[7]),
    .upd_depth         (upd_depth[7]),
    .fill_read_valid   (build_read_valid[7]),
    .fill_read_address (build_read_address[7]),
    .fill_read_data    (build_read_data[7]),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .idle              (bank_idle[7]),
    .write_strobe      (bank_write[7])
  );

  // Hole fill
  occ_hole_fill u_hole_fill (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (fill_start),
    .build_read_valid   (build_read_valid),
    .build_read_address (build_read_address),
    .build_read_data    (build_read_data),
    .cull_write_valid   (fill_write_valid),
    .cull_write_address (fill_write_address),
    .cull_write_data    (fill_write_data),
    .done               (fill_done)
  );

  // Cull grid banks
  occ_cull_bank u_cull_bank0 (
    .clk           (clk),
    .write_valid   (fill_write_valid[0]),
    .write_address (fill_write_address[0]),
    .write_data    (fill_write_data[0]),
    .read_valid    (cull_read_valid[0]),
    .read_address  (cull_read_address[0]),
    .read_data     (cull_read_data[0])
  );

  occ_cull_bank u_cull_bank1 (
    .clk           (clk),
    .write_valid   (fill_write_valid[1]),
    .write_address (fill_write_address[1]),
    .write_data    (fill_write_data[1]),
    .read_valid    (cull_read_valid[1]),
    .read_address  (cull_read_address[1]),
    .read_data     (cull_read_data[1])
  );

  occ_cull_bank u_cull_bank2 (
    .clk           (clk),
    .write_valid   (fill_write_valid[2]),
    .write_address (fill_write_address[2]),
    .write_data    (fill_write_data[2]),
    .read_valid    (cull_read_valid[2]),
    .read_address  (cull_read_address[2]),
    .read_data     (cull_read_data[2])
  );

  occ_cull_bank u_cull_bank3 (
    .clk           (clk),
    .write_valid   (fill_write_valid[3]),
    .write_address (fill_write_address[3]),
    .write_data    (fill_write_data[3]),
    .read_valid    (cull_read_valid[3]),
    .read_address  (cull_read_address[3]),
    .read_data     (cull_read_data[3])
  );

  // Cull port
  occ_cull_port u_cull_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port_enable       (core_port_enable),
    .grid_valid        (cull_grid_valid),
    .cull_enable       (cull_enable),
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
    .read_valid        (cull_read_valid),
    .read_address      (cull_read_address),
    .read_data         (cull_read_data)
  );

  // Tie the top's own scan outputs low until the chains are stitched
  assign scan_out[19:16] = 4'b0000;
  assign unused_scan_in = ^scan_in[19:16];

endmodule
