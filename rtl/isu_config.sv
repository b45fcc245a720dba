// ----------------------------------------------------------------------------
// isu_config.sv  Configuration registers and status outputs
// ----------------------------------------------------------------------------

module isu_config
  import isu_pkg::*;
#(
  parameter int N = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // Configuration packet in G
  input  logic                config_apply,
  input  logic [7:0]          packet_address,
  input  logic [31:0]         packet_value,

  // Emptiness
  input  logic                buffer_empty,
  input  logic                g_valid,
  input  logic                history_empty,
  input  logic                queue_empty,
  input  logic                tracker_empty,
  output logic                config_ready,

  // Protocol errors
  input  logic                wb_error,
  input  logic                miss_error,
  input  logic                fill_error,

  output logic [4:0]          tracker_limit,
  output logic [4:0]          tracker_limit_next,
  output logic [8:0]          queue_limit_next,
  output logic                sts_idle,
  output logic                sts_error
);

  // ==========================================================================
  // Limits
  // ==========================================================================
  logic [8:0]  queue_limit;
  logic        tracker_write;
  logic        queue_write;

  // Out-of-range values leave the register unchanged
  assign tracker_write = config_apply && (packet_address == CFG_TRACKER_LIMIT)
                         && (packet_value >= 32'd1) && (packet_value <= 32'(N));
  assign queue_write   = config_apply && (packet_address == CFG_QUEUE_LIMIT)
                         && (packet_value >= 32'd8) && (packet_value <= 32'd256);

  assign tracker_limit_next = tracker_write ? packet_value[4:0] : tracker_limit;
  assign queue_limit_next   = queue_write ? packet_value[8:0] : queue_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_limit <= 5'(N);
      queue_limit   <= 9'd256;
    end else begin
      tracker_limit <= tracker_limit_next;
      queue_limit   <= queue_limit_next;
    end
  end

  assign config_ready = history_empty && queue_empty && tracker_empty;

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle  <= 1'b1;
      sts_error <= 1'b0;
    end else begin
      sts_idle  <= buffer_empty && !g_valid && history_empty && queue_empty && tracker_empty;
      sts_error <= sts_error || wb_error || miss_error || fill_error;
    end
  end

endmodule
