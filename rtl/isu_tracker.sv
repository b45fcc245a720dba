// ----------------------------------------------------------------------------
// isu_tracker.sv  Miss tracker for outstanding load misses
// ----------------------------------------------------------------------------

module isu_tracker
  import isu_pkg::*;
#(
  parameter int N = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Misses of the stage 5 group
  input  logic [1:0]              load_miss,
  input  logic [2*TAG_W-1:0]      miss_tag,
  input  logic [QPOS_W-1:0]       write_qpos,

  // Registered fill wakeups
  input  logic [1:0]              fill_valid,
  input  logic [2*TAG_W-1:0]      fill_tag,

  // Limits
  input  logic [4:0]              limit,
  input  logic [4:0]              limit_next,

  // Read-ahead queries
  input  logic [2:0][QPOS_W-1:0]  query_qpos,
  output logic [2:0]              query_tagged,
  output logic                    alloc_tagged,

  output logic                    untagged,
  output logic                    full,
  output logic                    empty,
  output logic                    fill_error
);

  localparam int CW = $clog2(N + 1);

  logic [N-1:0]               live;
  logic [N-1:0][TAG_W-1:0]    tag;
  logic [N-1:0][QPOS_W-1:0]   qpos;
  logic [CW-1:0]              count;

  // ==========================================================================
  // Fill match
  // ==========================================================================
  logic [N-1:0] match;
  logic [N-1:0] kept;
  logic [1:0]   filtered;
  logic [1:0]   same_miss;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = live[i] && ((fill_valid[0] && tag[i] == fill_tag[0 +: TAG_W])
                          || (fill_valid[1] && tag[i] == fill_tag[TAG_W +: TAG_W]));
    end
    for (int p = 0; p < 2; p++) begin
      // A wakeup in the same cycle counts as already seen by the miss
      filtered[p] = load_miss[p]
                    && !(fill_valid[0] && fill_tag[0 +: TAG_W] == miss_tag[TAG_W * p +: TAG_W])
                    && !(fill_valid[1] && fill_tag[TAG_W +: TAG_W] == miss_tag[TAG_W * p +: TAG_W]);
      same_miss[p] = (load_miss[0] && miss_tag[0 +: TAG_W] == fill_tag[TAG_W * p +: TAG_W])
                     || (load_miss[1] && miss_tag[TAG_W +: TAG_W] == fill_tag[TAG_W * p +: TAG_W]);
    end
  end

  assign kept = live & ~match;

  // ==========================================================================
  // Allocation, port 0 first
  // ==========================================================================
  logic [1:0]   take;
  logic [N-1:0] first_free;
  logic [N-1:0] second_free;
  logic [N-1:0] alloc0;
  logic [N-1:0] alloc1;

  assign take[0]  = filtered[0] && (count < CW'(limit));
  assign take[1]  = filtered[1] && ((count + CW'(take[0])) < CW'(limit));
  assign untagged = (filtered[0] && !take[0]) || (filtered[1] && !take[1]);

  always_comb begin
    logic found;
    first_free  = '0;
    second_free = '0;
    found       = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (!live[i] && !found) begin
        first_free[i] = 1'b1;
        found         = 1'b1;
      end
    end
    found = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (!live[i] && !first_free[i] && !found) begin
        second_free[i] = 1'b1;
        found          = 1'b1;
      end
    end
  end

  assign alloc0 = take[0] ? first_free : '0;
  assign alloc1 = take[1] ? (take[0] ? second_free : first_free) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= kept | alloc0 | alloc1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc0[i]) begin
        tag[i]  <= miss_tag[0 +: TAG_W];
        qpos[i] <= write_qpos;
      end else if (alloc1[i]) begin
        tag[i]  <= miss_tag[TAG_W +: TAG_W];
        qpos[i] <= write_qpos;
      end
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  logic [CW-1:0] count_next;

  always_comb begin
    count_next = '0;
    for (int i = 0; i < N; i++) begin
      count_next = count_next + CW'(kept[i]);
    end
    count_next = count_next + CW'(take[0]) + CW'(take[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      full  <= 1'b0;
    end else begin
      count <= count_next;
      full  <= count_next >= CW'(limit_next);
    end
  end

  assign empty = (count == '0);

  // ==========================================================================
  // Read-ahead queries
  // ==========================================================================
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      query_tagged[q] = 1'b0;
      for (int i = 0; i < N; i++) begin
        query_tagged[q] = query_tagged[q] | (kept[i] && qpos[i] == query_qpos[q]);
      end
    end
  end

  assign alloc_tagged = |take;

  // ==========================================================================
  // Fill expected per tag
  // ==========================================================================
  logic [TAGS-1:0] expected;
  logic [TAGS-1:0] expect_set;
  logic [TAGS-1:0] expect_clear;
  logic [1:0]      fill_bad;

  always_comb begin
    expect_set   = '0;
    expect_clear = '0;
    for (int p = 0; p < 2; p++) begin
      if (filtered[p]) begin
        expect_set[miss_tag[TAG_W * p +: TAG_W]] = 1'b1;
      end
      if (fill_valid[p]) begin
        expect_clear[fill_tag[TAG_W * p +: TAG_W]] = 1'b1;
      end
      fill_bad[p] = fill_valid[p] && !expected[fill_tag[TAG_W * p +: TAG_W]] && !same_miss[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      expected <= (expected | expect_set) & ~expect_clear;
    end
  end

  assign fill_error = |fill_bad;

endmodule
