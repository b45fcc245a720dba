// ----------------------------------------------------------------------------
// isu_decision.sv  Group register, early lookup and issue decision
// ----------------------------------------------------------------------------

module isu_decision
  import isu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Prefetch register
  input  logic                  p_valid,
  input  logic [GROUP_W-1:0]    p_group,
  output logic                  p_take,

  // Scoreboard after feedback
  input  logic [255:0]          pend_fb,
  input  logic [255:0]          def_fb,
  input  logic [255:0]          blk_fb,

  // Read-ahead entries
  input  logic                  r0_candidate,
  input  logic [GROUP_W-1:0]    r0_group,
  input  logic [CAPTURE_W-1:0]  r0_capture,
  input  logic [GROUP_W-1:0]    r1_group,

  // Global stall and order state
  input  logic                  load_recent,
  input  logic                  queue_stall,
  input  logic                  tracker_full,
  input  logic                  queued_store,
  input  logic                  queued_mem,
  input  logic                  config_ready,

  // Outcome
  output logic                  g_valid,
  output logic [GROUP_W-1:0]    g_group,
  output logic [CAPTURES-1:0]   g_capture_valid,
  output logic                  new_issue,
  output logic                  new_defer,
  output logic                  rep_issue,
  output logic                  config_apply,

  // Decoded marks for the scoreboard
  output logic [255:0]          g_pend_set,
  output logic [255:0]          g_load_set,
  output logic [255:0]          g_def_set,
  output logic [255:0]          g_held_set,
  output logic [255:0]          r0_pend_set,
  output logic [255:0]          r0_load_set,

  // Decided group towards the issue register
  output logic                  dec_valid,
  output logic [GROUP_W-1:0]    dec_group,
  output logic [CAPTURE_W-1:0]  dec_operand,
  output logic                  dec_replay,
  output logic                  dec_defer
);

  // ==========================================================================
  // Group register G
  // ==========================================================================
  logic                g_take;
  logic                g_load;
  logic                g_gclk;
  logic [OPERANDS-1:0] g_uncaptured;

  assign g_load = g_take && p_valid;
  assign p_take = g_load;

  isu_clock_gate u_g_gate (
    .clk     (clk),
    .enable  (g_load),
    .scan_en (scan_en),
    .gclk    (g_gclk)
  );

  always_ff @(posedge g_gclk) begin
    g_group <= p_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else if (g_take) begin
      g_valid <= p_valid;
    end
  end

  // ==========================================================================
  // Decoded operands
  // ==========================================================================
  logic [255:0]                  p_read;
  logic [255:0]                  p_write;
  logic [255:0]                  g_read;
  logic [255:0]                  g_write;
  logic [255:0]                  r0_used;
  logic [255:0]                  r1_used;
  logic [CAPTURES-1:0][255:0]    p_capture_reg;
  logic [CAPTURES-1:0][255:0]    g_capture_reg;
  logic [OPERANDS-1:0][7:0]      p_ids;
  logic [OPERANDS-1:0][7:0]      g_ids;

  assign p_ids   = operands(p_group);
  assign g_ids   = operands(g_group);
  assign p_read  = read_mask(p_group);
  assign p_write = write_mask(p_group);
  assign g_read  = read_mask(g_group);
  assign g_write = write_mask(g_group);
  assign r0_used = read_mask(r0_group) | write_mask(r0_group);
  assign r1_used = read_mask(r1_group) | write_mask(r1_group);

  for (genvar k = 0; k < CAPTURES; k++) begin : g_capture_decode
    assign p_capture_reg[k] = decode_id(p_ids[capture_operand(k)]);
    assign g_capture_reg[k] = decode_id(g_ids[capture_operand(k)]);
  end

  // Marks that the group in G sets when decided now
  assign g_pend_set  = pending_mask(g_group, 1'b0);
  assign g_load_set  = pending_mask(g_group, 1'b1);
  assign g_def_set   = g_write;
  assign r0_pend_set = pending_mask(r0_group, 1'b0);
  assign r0_load_set = pending_mask(r0_group, 1'b1);

  always_comb begin
    g_held_set = '0;
    for (int o = 0; o < OPERANDS; o++) begin
      g_held_set = g_held_set | ({256{g_uncaptured[o]}} & decode_id(g_ids[o]));
    end
  end

  // ==========================================================================
  // Early lookup, registered
  // ==========================================================================
  logic                g_loaded;
  logic                prev_issue;
  logic                prev_defer;
  logic                prev_replay;
  logic                p_pend;
  logic                p_block;
  logic [CAPTURES-1:0] p_capdef;
  logic                p_hit_pend;
  logic                p_hit_def;
  logic [CAPTURES-1:0] p_hit_capdef;
  logic                g_pend_lk;
  logic                g_block_lk;
  logic [CAPTURES-1:0] g_capdef_lk;
  logic                r0_pend;
  logic                r1_pend;
  logic                r0_hit_g;
  logic                r1_hit_r0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_loaded    <= 1'b0;
      prev_issue  <= 1'b0;
      prev_defer  <= 1'b0;
      prev_replay <= 1'b0;
    end else begin
      g_loaded    <= g_load;
      prev_issue  <= new_issue;
      prev_defer  <= new_defer;
      prev_replay <= rep_issue;
    end
  end

  always_ff @(posedge clk) begin
    p_pend     <= |(pend_fb & (p_read | p_write));
    p_block    <= |(def_fb & p_read) | |(blk_fb & p_write);
    p_hit_pend <= |(g_pend_set & (p_read | p_write));
    p_hit_def  <= |(g_def_set & (p_read | p_write)) | |(g_held_set & p_write);
    g_pend_lk  <= |(pend_fb & (g_read | g_write));
    g_block_lk <= |(def_fb & g_read) | |(blk_fb & g_write);
    r0_pend    <= |(pend_fb & r0_used);
    r1_pend    <= |(pend_fb & r1_used);
    r0_hit_g   <= |(g_pend_set & r0_used);
    r1_hit_r0  <= |(r0_pend_set & r1_used);
    for (int k = 0; k < CAPTURES; k++) begin
      p_capdef[k]     <= |(def_fb & p_capture_reg[k]);
      p_hit_capdef[k] <= |(g_def_set & p_capture_reg[k]);
      g_capdef_lk[k]  <= |(def_fb & g_capture_reg[k]);
    end
  end

  // ==========================================================================
  // Corrected state of the candidates
  // ==========================================================================
  logic                cand_pend;
  logic                cand_block;
  logic [CAPTURES-1:0] cand_capdef;
  logic                rep_pend;

  // A group loaded at the last edge was looked up in P, before the group
  // decided at that edge had marked the scoreboard.
  assign cand_pend   = g_loaded ? (p_pend | (prev_issue & p_hit_pend)) : g_pend_lk;
  assign cand_block  = g_loaded ? (p_block | (prev_defer & p_hit_def)) : g_block_lk;
  assign cand_capdef = g_loaded ? (p_capdef | ({CAPTURES{prev_defer}} & p_hit_capdef)) : g_capdef_lk;

  // R0 moved up from R1 when the last replay issued
  assign rep_pend = prev_replay ? (r1_pend | r1_hit_r0) : (r0_pend | (prev_issue & r0_hit_g));

  for (genvar k = 0; k < CAPTURES; k++) begin : g_capture
    assign g_capture_valid[k] = slot_mem(g_group, k / 2) && !cand_capdef[k];
  end

  always_comb begin
    g_uncaptured = read_valid(g_group);
    for (int k = 0; k < CAPTURES; k++) begin
      g_uncaptured[capture_operand(k)] = g_uncaptured[capture_operand(k)] & !g_capture_valid[k];
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic g_kind;
  logic g_load_op;
  logic g_store_op;
  logic new_stall;
  logic new_decide;
  logic order_defer;

  assign g_kind     = g_group[HDR_KIND];
  assign g_load_op  = has_load(g_group);
  assign g_store_op = has_store(g_group);

  assign rep_issue = r0_candidate && !rep_pend && !(has_store(r0_group) && load_recent);

  assign new_stall = r0_candidate || prev_replay || cand_pend || tracker_full || queue_stall
                     || (g_store_op && load_recent);

  assign order_defer  = (g_load_op && queued_store) || (g_store_op && queued_mem);
  assign new_decide   = g_valid && !g_kind && !new_stall;
  assign new_defer    = new_decide && (cand_block || order_defer);
  assign new_issue    = new_decide && !new_defer;
  assign config_apply = g_valid && g_kind && config_ready;
  assign g_take       = !g_valid || new_decide || config_apply;

  // ==========================================================================
  // Towards the issue register
  // ==========================================================================
  assign dec_valid   = rep_issue || new_decide;
  assign dec_group   = rep_issue ? r0_group : g_group;
  assign dec_operand = rep_issue ? r0_capture : '0;
  assign dec_replay  = rep_issue;
  assign dec_defer   = new_defer;

endmodule
