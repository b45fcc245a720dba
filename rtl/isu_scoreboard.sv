// ----------------------------------------------------------------------------
// isu_scoreboard.sv  Pending, deferred and held marks per register
// ----------------------------------------------------------------------------

module isu_scoreboard
  import isu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Registered feedback
  input  logic [SLOTS-1:0]             wb_valid,
  input  logic [8*SLOTS-1:0]           wb_reg,
  input  logic [1:0]                   load_due,
  input  logic [1:0]                   load_miss,
  input  logic [15:0]                  load_dst,
  input  logic [QPOS_W-1:0]            miss_qpos,

  // Stamp to queue position
  input  logic                         convert,
  input  logic [STAMP_W-1:0]           convert_stamp,
  input  logic [QPOS_W-1:0]            convert_qpos,

  // Decided group, decoded
  input  logic                         new_issue,
  input  logic                         new_defer,
  input  logic [255:0]                 g_pend_set,
  input  logic [255:0]                 g_load_set,
  input  logic [255:0]                 g_def_set,
  input  logic [255:0]                 g_held_set,
  input  logic [STAMP_W-1:0]           stamp,
  input  logic                         rep_issue,
  input  logic [255:0]                 r_pend_set,
  input  logic [255:0]                 r_load_set,
  input  logic [QPOS_W-1:0]            r0_qpos,

  // State after this cycle's feedback
  output logic [255:0]                 pend_fb,
  output logic [255:0]                 def_fb,
  output logic [255:0]                 blk_fb,
  output logic                         wb_error
);

  // ==========================================================================
  // Decoded events
  // ==========================================================================
  logic [255:0] wb_hit;
  logic [255:0] load_clear;
  logic [255:0] miss_hit;

  always_comb begin
    wb_hit     = '0;
    load_clear = '0;
    miss_hit   = '0;

    for (int s = 0; s < SLOTS; s++) begin
      wb_hit = wb_hit | ({256{wb_valid[s]}} & decode_id(wb_reg[8 * s +: 8]));
    end

    for (int p = 0; p < 2; p++) begin
      load_clear = load_clear | ({256{load_due[p]}} & decode_id(load_dst[8 * p +: 8]));
      miss_hit   = miss_hit | ({256{load_miss[p]}} & decode_id(load_dst[8 * p +: 8]));
    end
  end

  // ==========================================================================
  // Marks per register
  // ==========================================================================
  logic [255:0] wakeable;

  logic [ID_W-1:0] stamp_id;
  logic [ID_W-1:0] miss_id;
  logic [ID_W-1:0] convert_id;

  assign stamp_id   = {1'b1, {(QPOS_W - STAMP_W){1'b0}}, stamp};
  assign miss_id    = {1'b0, miss_qpos};
  assign convert_id = {1'b0, convert_qpos};

  for (genvar r = 0; r < 256; r++) begin : g_reg
    if (is_reg(8'(r))) begin : g_real
      logic [ID_W-1:0] def_id;
      logic [ID_W-1:0] held_id;
      logic            def_named;
      logic            held_named;
      logic            def_convert;
      logic            held_convert;
      logic            set_def;
      logic            set_held;
      logic            set_pend;
      logic            pend_q;
      logic            load_q;
      logic            def_q;
      logic            held_q;

      assign def_named    = !def_id[ID_W-1] && (def_id[QPOS_W-1:0] == r0_qpos);
      assign held_named   = !held_id[ID_W-1] && (held_id[QPOS_W-1:0] == r0_qpos);
      assign def_convert  = convert && def_id[ID_W-1] && (def_id[STAMP_W-1:0] == convert_stamp);
      assign held_convert = convert && held_id[ID_W-1] && (held_id[STAMP_W-1:0] == convert_stamp);
      assign set_def      = new_defer && g_def_set[r];
      assign set_held     = new_defer && g_held_set[r];
      assign set_pend     = (new_issue && g_pend_set[r]) || (rep_issue && r_pend_set[r]);

      assign pend_fb[r]   = pend_q && !(wb_hit[r] && !load_q) && !load_clear[r];
      assign def_fb[r]    = def_q || miss_hit[r];
      assign blk_fb[r]    = def_fb[r] || held_q;
      assign wakeable[r]  = pend_q && !load_q;

      // Pending
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pend_q <= 1'b0;
        end else begin
          pend_q <= pend_fb[r] || set_pend;
        end
      end

      always_ff @(posedge clk) begin
        if (set_pend) begin
          load_q <= (new_issue && g_load_set[r]) || (rep_issue && r_load_set[r]);
        end
      end

      // Deferred, youngest writer wins
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          def_q <= 1'b0;
        end else if (set_def || (miss_hit[r] && !def_q)) begin
          def_q <= 1'b1;
        end else if (rep_issue && def_named) begin
          def_q <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (set_def) begin
          def_id <= stamp_id;
        end else if (miss_hit[r] && !def_q) begin
          def_id <= miss_id;
        end else if (def_convert) begin
          def_id <= convert_id;
        end
      end

      // Held, youngest reader wins
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_q <= 1'b0;
        end else if (set_held) begin
          held_q <= 1'b1;
        end else if (rep_issue && held_named) begin
          held_q <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (set_held) begin
          held_id <= stamp_id;
        end else if (held_convert) begin
          held_id <= convert_id;
        end
      end
    end else begin : g_none
      assign pend_fb[r]   = 1'b0;
      assign def_fb[r]    = 1'b0;
      assign blk_fb[r]    = 1'b0;
      assign wakeable[r]  = 1'b0;
    end
  end

  // Wakeup of a register not pending by a long-latency operation
  assign wb_error = |(wb_hit & ~wakeable);

endmodule
