// ----------------------------------------------------------------------------
// kallavesi_isu.sv  Scoreboarded in-order issue unit, top level
// ----------------------------------------------------------------------------

module kallavesi_isu
  import isu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          l2_clk,
  input  logic          l2_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // Bundle input
  input  logic          bnd_valid,
  output logic          bnd_ready,
  input  logic [255:0]  bnd_data,

  // Issue output
  output logic          iss_valid,
  output logic [255:0]  iss_group,
  output logic [255:0]  iss_operand,
  output logic          iss_replay,
  output logic          iss_defer,

  // Execute feedback
  input  logic [5:0]    wb_valid,
  input  logic [47:0]   wb_reg,
  input  logic [1:0]    ld_miss,
  input  logic [9:0]    ld_miss_tag,
  input  logic [1:0]    ld_fill_valid,
  input  logic [9:0]    ld_fill_tag,
  input  logic [255:0]  opc_data,

  // Status
  output logic          sts_idle,
  output logic          sts_error,

  // Fill bus pass-through
  input  logic          fill_in_valid,
  input  logic [511:0]  fill_in_data,
  input  logic [15:0]   fill_in_ctrl,
  output logic          fill_out_valid,
  output logic [511:0]  fill_out_data,
  output logic [15:0]   fill_out_ctrl
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic rst_n;

  isu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // ==========================================================================
  // Fill bus
  // ==========================================================================
  isu_fill_pass u_fill_pass (
    .l2_clk         (l2_clk),
    .l2_rst_n       (l2_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_ctrl   (fill_in_ctrl),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .fill_out_ctrl  (fill_out_ctrl)
  );

  // ==========================================================================
  // Bundle buffer
  // ==========================================================================
  logic               p_valid;
  logic [GROUP_W-1:0] p_group;
  logic               p_take;
  logic               buffer_empty;

  isu_bundle_buffer u_bundle_buffer (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bnd_valid (bnd_valid),
    .bnd_ready (bnd_ready),
    .bnd_data  (bnd_data),
    .p_valid   (p_valid),
    .p_group   (p_group),
    .p_take    (p_take),
    .empty     (buffer_empty)
  );

  // ==========================================================================
  // Feedback port registers
  // ==========================================================================
  logic [SLOTS-1:0]    wb_valid_r;
  logic [8*SLOTS-1:0]  wb_reg_r;
  logic [1:0]          ld_miss_r;
  logic [2*TAG_W-1:0]  ld_miss_tag_r;
  logic [1:0]          ld_fill_valid_r;
  logic [2*TAG_W-1:0]  ld_fill_tag_r;

  isu_feedback_in u_feedback_in (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .wb_valid        (wb_valid),
    .wb_reg          (wb_reg),
    .ld_miss         (ld_miss),
    .ld_miss_tag     (ld_miss_tag),
    .ld_fill_valid   (ld_fill_valid),
    .ld_fill_tag     (ld_fill_tag),
    .wb_valid_r      (wb_valid_r),
    .wb_reg_r        (wb_reg_r),
    .ld_miss_r       (ld_miss_r),
    .ld_miss_tag_r   (ld_miss_tag_r),
    .ld_fill_valid_r (ld_fill_valid_r),
    .ld_fill_tag_r   (ld_fill_tag_r)
  );

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic [255:0]         pend_fb;
  logic [255:0]         def_fb;
  logic [255:0]         blk_fb;
  logic                 r0_candidate;
  logic [GROUP_W-1:0]   r0_group;
  logic [CAPTURE_W-1:0] r0_capture;
  logic [QPOS_W-1:0]    r0_qpos;
  logic [GROUP_W-1:0]   r1_group;
  logic                 load_recent;
  logic                 queue_stall;
  logic                 tracker_full;
  logic                 queued_store;
  logic                 queued_mem;
  logic                 config_ready;
  logic                 g_valid;
  logic [GROUP_W-1:0]   g_group;
  logic [CAPTURES-1:0]  g_capture_valid;
  logic                 new_issue;
  logic                 new_defer;
  logic                 rep_issue;
  logic                 config_apply;
  logic [255:0]         g_pend_set;
  logic [255:0]         g_load_set;
  logic [255:0]         g_def_set;
  logic [255:0]         g_held_set;
  logic [255:0]         r0_pend_set;
  logic [255:0]         r0_load_set;
  logic                 dec_valid;
  logic [GROUP_W-1:0]   dec_group;
  logic [CAPTURE_W-1:0] dec_operand;
  logic                 dec_replay;
  logic                 dec_defer;

  isu_decision u_decision (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .p_valid         (p_valid),
    .p_group         (p_group),
    .p_take          (p_take),
    .pend_fb         (pend_fb),
    .def_fb          (def_fb),
    .blk_fb          (blk_fb),
    .r0_candidate    (r0_candidate),
    .r0_group        (r0_group),
    .r0_capture      (r0_capture),
    .r1_group        (r1_group),
    .load_recent     (load_recent),
    .queue_stall     (queue_stall),
    .tracker_full    (tracker_full),
    .queued_store    (queued_store),
    .queued_mem      (queued_mem),
    .config_ready    (config_ready),
    .g_valid         (g_valid),
    .g_group         (g_group),
    .g_capture_valid (g_capture_valid),
    .new_issue       (new_issue),
    .new_defer       (new_defer),
    .rep_issue       (rep_issue),
    .config_apply    (config_apply),
    .g_pend_set      (g_pend_set),
    .g_load_set      (g_load_set),
    .g_def_set       (g_def_set),
    .g_held_set      (g_held_set),
    .r0_pend_set     (r0_pend_set),
    .r0_load_set     (r0_load_set),
    .dec_valid       (dec_valid),
    .dec_group       (dec_group),
    .dec_operand     (dec_operand),
    .dec_replay      (dec_replay),
    .dec_defer       (dec_defer)
  );

  // ==========================================================================
  // Issue register
  // ==========================================================================
  logic [GROUP_W-1:0] o_group;

  isu_issue_out u_issue_out (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .dec_valid   (dec_valid),
    .dec_group   (dec_group),
    .dec_operand (dec_operand),
    .dec_replay  (dec_replay),
    .dec_defer   (dec_defer),
    .o_group     (o_group),
    .iss_valid   (iss_valid),
    .iss_group   (iss_group),
    .iss_operand (iss_operand),
    .iss_replay  (iss_replay),
    .iss_defer   (iss_defer)
  );

  // ==========================================================================
  // History
  // ==========================================================================
  logic [STAMP_W-1:0]   stamp;
  logic                 h1_needs;
  logic [2:0]           needs_count;
  logic                 history_empty;
  logic [1:0]           load_due;
  logic [1:0]           load_miss;
  logic [15:0]          load_dst;
  logic                 miss_error;
  logic                 write_new;
  logic                 write_rep;
  logic                 free_rep;
  logic                 h5_defer;
  logic [STAMP_W-1:0]   h5_stamp;
  logic [QPOS_W-1:0]    h5_qpos;
  logic [GROUP_W-1:0]   write_group;
  logic [CAPTURE_W-1:0] write_capture;
  logic                 untagged;

  isu_history u_history (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .new_issue       (new_issue),
    .new_defer       (new_defer),
    .rep_issue       (rep_issue),
    .g_group         (g_group),
    .r0_group        (r0_group),
    .r0_qpos         (r0_qpos),
    .g_capture_valid (g_capture_valid),
    .o_group         (o_group),
    .opc_data        (opc_data),
    .ld_miss_r       (ld_miss_r),
    .untagged        (untagged),
    .stamp           (stamp),
    .load_recent     (load_recent),
    .h1_needs        (h1_needs),
    .needs_count     (needs_count),
    .empty           (history_empty),
    .load_due        (load_due),
    .load_miss       (load_miss),
    .load_dst        (load_dst),
    .miss_error      (miss_error),
    .write_new       (write_new),
    .write_rep       (write_rep),
    .free_rep        (free_rep),
    .h5_defer        (h5_defer),
    .h5_stamp        (h5_stamp),
    .h5_qpos         (h5_qpos),
    .write_group     (write_group),
    .write_capture   (write_capture)
  );

  // ==========================================================================
  // Replay queue
  // ==========================================================================
  logic [QPOS_W-1:0]      write_qpos;
  logic [QPOS_W-1:0]      tail_qpos;
  logic [2:0][QPOS_W-1:0] query_qpos;
  logic [2:0]             query_tagged;
  logic                   alloc_tagged;
  logic [8:0]             queue_limit_next;
  logic                   queue_empty;

  isu_replay_queue u_replay_queue (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_new        (write_new),
    .write_rep        (write_rep),
    .free_rep         (free_rep),
    .h5_defer         (h5_defer),
    .h5_qpos          (h5_qpos),
    .write_group      (write_group),
    .write_capture    (write_capture),
    .write_qpos       (write_qpos),
    .tail_qpos        (tail_qpos),
    .rep_issue        (rep_issue),
    .new_defer        (new_defer),
    .g_group          (g_group),
    .query_qpos       (query_qpos),
    .query_tagged     (query_tagged),
    .alloc_tagged     (alloc_tagged),
    .tracker_full     (tracker_full),
    .queue_limit_next (queue_limit_next),
    .needs_count      (needs_count),
    .h1_needs         (h1_needs),
    .queue_stall      (queue_stall),
    .r0_candidate     (r0_candidate),
    .r0_group         (r0_group),
    .r0_capture       (r0_capture),
    .r0_qpos          (r0_qpos),
    .r1_group         (r1_group),
    .queued_store     (queued_store),
    .queued_mem       (queued_mem),
    .empty            (queue_empty)
  );

  // ==========================================================================
  // Miss tracker
  // ==========================================================================
  logic [4:0] tracker_limit;
  logic [4:0] tracker_limit_next;
  logic       tracker_empty;
  logic       fill_error;

  isu_tracker #(
    .N (TRACKER_ENTRIES)
  ) u_tracker (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .load_miss    (load_miss),
    .miss_tag     (ld_miss_tag_r),
    .write_qpos   (write_qpos),
    .fill_valid   (ld_fill_valid_r),
    .fill_tag     (ld_fill_tag_r),
    .limit        (tracker_limit),
    .limit_next   (tracker_limit_next),
    .query_qpos   (query_qpos),
    .query_tagged (query_tagged),
    .alloc_tagged (alloc_tagged),
    .untagged     (untagged),
    .full         (tracker_full),
    .empty        (tracker_empty),
    .fill_error   (fill_error)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic wb_error;

  isu_scoreboard u_scoreboard (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .wb_valid      (wb_valid_r),
    .wb_reg        (wb_reg_r),
    .load_due      (load_due),
    .load_miss     (load_miss),
    .load_dst      (load_dst),
    .miss_qpos     (write_qpos),
    .convert       (write_new && h5_defer),
    .convert_stamp (h5_stamp),
    .convert_qpos  (tail_qpos),
    .new_issue     (new_issue),
    .new_defer     (new_defer),
    .g_pend_set    (g_pend_set),
    .g_load_set    (g_load_set),
    .g_def_set     (g_def_set),
    .g_held_set    (g_held_set),
    .stamp         (stamp),
    .rep_issue     (rep_issue),
    .r_pend_set    (r0_pend_set),
    .r_load_set    (r0_load_set),
    .r0_qpos       (r0_qpos),
    .pend_fb       (pend_fb),
    .def_fb        (def_fb),
    .blk_fb        (blk_fb),
    .wb_error      (wb_error)
  );

  // ==========================================================================
  // Configuration and status
  // ==========================================================================
  isu_config #(
    .N (TRACKER_ENTRIES)
  ) u_config (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .config_apply       (config_apply),
    .packet_address     (g_group[CFG_ADDR_LO +: 8]),
    .packet_value       (g_group[CFG_DATA_LO +: 32]),
    .buffer_empty       (buffer_empty),
    .g_valid            (g_valid),
    .history_empty      (history_empty),
    .queue_empty        (queue_empty),
    .tracker_empty      (tracker_empty),
    .config_ready       (config_ready),
    .wb_error           (wb_error),
    .miss_error         (miss_error),
    .fill_error         (fill_error),
    .tracker_limit      (tracker_limit),
    .tracker_limit_next (tracker_limit_next),
    .queue_limit_next   (queue_limit_next),
    .sts_idle           (sts_idle),
    .sts_error          (sts_error)
  );

endmodule
