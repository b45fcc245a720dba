// ----------------------------------------------------------------------------
// isu_history.sv  Five-cycle history of decided groups
// ----------------------------------------------------------------------------

module isu_history
  import isu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Decision of this cycle
  input  logic                  new_issue,
  input  logic                  new_defer,
  input  logic                  rep_issue,
  input  logic [GROUP_W-1:0]    g_group,
  input  logic [GROUP_W-1:0]    r0_group,
  input  logic [QPOS_W-1:0]     r0_qpos,
  input  logic [CAPTURES-1:0]   g_capture_valid,

  // Stage 1 group, held in the issue register
  input  logic [GROUP_W-1:0]    o_group,

  // Execute feedback
  input  logic [CAPTURE_W-1:0]  opc_data,
  input  logic [1:0]            ld_miss_r,
  input  logic                  untagged,

  // Decision support
  output logic [STAMP_W-1:0]    stamp,
  output logic                  load_recent,
  output logic                  h1_needs,
  output logic [2:0]            needs_count,
  output logic                  empty,

  // Stage 5 outcome
  output logic [1:0]            load_due,
  output logic [1:0]            load_miss,
  output logic [15:0]           load_dst,
  output logic                  miss_error,
  output logic                  write_new,
  output logic                  write_rep,
  output logic                  free_rep,
  output logic                  h5_defer,
  output logic [STAMP_W-1:0]    h5_stamp,
  output logic [QPOS_W-1:0]     h5_qpos,
  output logic [GROUP_W-1:0]    write_group,
  output logic [CAPTURE_W-1:0]  write_capture
);

  localparam int DEPTH = 5;

  // ==========================================================================
  // Stamp counter
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  // ==========================================================================
  // Stage control, index 1 to 5
  // ==========================================================================
  logic [DEPTH:1]                 valid;
  logic [DEPTH:1]                 deferred;
  logic [DEPTH:1]                 replay;
  logic [DEPTH:1]                 needs;
  logic [DEPTH:1]                 load_issued;
  logic [DEPTH:1][QPOS_W-1:0]     qpos;
  logic [DEPTH:1][STAMP_W-1:0]    stamps;
  logic [DEPTH:1][CAPTURES-1:0]   capture_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], new_issue | new_defer | rep_issue};
    end
  end

  always_ff @(posedge clk) begin
    deferred[1]      <= new_defer;
    replay[1]        <= rep_issue;
    needs[1]         <= new_defer | (new_issue & has_load(g_group));
    load_issued[1]   <= (new_issue & has_load(g_group)) | (rep_issue & has_load(r0_group));
    qpos[1]          <= r0_qpos;
    stamps[1]        <= stamp;
    capture_valid[1] <= g_capture_valid;
    for (int k = 2; k <= DEPTH; k++) begin
      deferred[k]      <= deferred[k-1];
      replay[k]        <= replay[k-1];
      needs[k]         <= needs[k-1];
      load_issued[k]   <= load_issued[k-1];
      qpos[k]          <= qpos[k-1];
      stamps[k]        <= stamps[k-1];
      capture_valid[k] <= capture_valid[k-1];
    end
  end

  assign empty = !(|valid);

  // ==========================================================================
  // Decision support
  // ==========================================================================
  logic recent_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_load <= 1'b0;
    end else begin
      recent_load <= |(valid[DEPTH-1:1] & load_issued[DEPTH-1:1]);
    end
  end

  assign load_recent = (valid[1] & load_issued[1]) | recent_load;
  assign h1_needs    = valid[1] & needs[1];

  always_comb begin
    needs_count = '0;
    for (int k = 1; k < DEPTH; k++) begin
      needs_count = needs_count + 3'(valid[k] & needs[k]);
    end
  end

  // ==========================================================================
  // Group data, stages 2 to 5
  // ==========================================================================
  logic [DEPTH:2][GROUP_W-1:0] group;
  logic [CAPTURE_W-1:0]        opc_held;
  logic [CAPTURE_W-1:0]        capture;

  for (genvar k = 2; k <= DEPTH; k++) begin : g_stage
    logic gclk;

    isu_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid[k-1]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    if (k == 2) begin : g_first
      always_ff @(posedge gclk) begin
        group[k] <= o_group;
      end
    end else begin : g_next
      always_ff @(posedge gclk) begin
        group[k] <= group[k-1];
      end
    end
  end

  // Captures arrive C = 2 cycles after issue
  logic opc_gclk;
  logic capture_gclk;

  isu_clock_gate u_opc_gate (
    .clk     (clk),
    .enable  (valid[3]),
    .scan_en (scan_en),
    .gclk    (opc_gclk)
  );

  isu_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (valid[4]),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge opc_gclk) begin
    opc_held <= opc_data;
  end

  always_ff @(posedge capture_gclk) begin
    capture <= opc_held;
  end

  // ==========================================================================
  // Stage 5: load reports and queue write
  // ==========================================================================
  logic [GROUP_W-1:0]  last;
  logic [CAPTURES-1:0] write_capture_valid;

  assign last = group[DEPTH];

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign load_due[p]          = valid[DEPTH] && !deferred[DEPTH] && slot_load(last, p);
    assign load_miss[p]         = load_due[p] && ld_miss_r[p];
    assign load_dst[8 * p +: 8] = last[HEADER_W + SLOT_W * p + SLOT_DST +: 8];
  end

  assign miss_error = |(ld_miss_r & ~load_due);
  assign write_new  = valid[DEPTH] && !replay[DEPTH] && (deferred[DEPTH] || (|load_miss));
  assign write_rep  = valid[DEPTH] && replay[DEPTH] && (|load_miss);
  assign free_rep   = valid[DEPTH] && replay[DEPTH] && !(|load_miss);
  assign h5_defer   = deferred[DEPTH];
  assign h5_stamp   = stamps[DEPTH];
  assign h5_qpos    = qpos[DEPTH];

  // A missed load keeps its slot alone, guarded by p0, with both sources captured
  always_comb begin
    write_group = last;
    write_group[HEADER_W-1:HDR_CAPTURE_VALID + CAPTURES] = '0;
    if (deferred[DEPTH]) begin
      write_capture_valid = capture_valid[DEPTH];
    end else begin
      write_capture_valid = {{2{load_miss[1]}}, {2{load_miss[0]}}};
      write_group[HDR_SLOT_VALID +: SLOTS] = {4'b0000, load_miss};
      for (int p = 0; p < 2; p++) begin
        if (load_miss[p]) begin
          write_group[HEADER_W + SLOT_W * p + SLOT_GUARD +: 6] = '0;
        end
      end
    end
    write_group[HDR_CAPTURE_VALID +: CAPTURES] = write_capture_valid;
    write_group[HDR_UNTAGGED]                  = untagged;
    for (int k = 0; k < CAPTURES; k++) begin
      write_capture[64 * k +: 64] = capture[64 * k +: 64] & {64{write_capture_valid[k]}};
    end
  end

endmodule
