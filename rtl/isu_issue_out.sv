// ----------------------------------------------------------------------------
// isu_issue_out.sv  Issue output register O
// ----------------------------------------------------------------------------

module isu_issue_out
  import isu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  dec_valid,
  input  logic [GROUP_W-1:0]    dec_group,
  input  logic [CAPTURE_W-1:0]  dec_operand,
  input  logic                  dec_replay,
  input  logic                  dec_defer,

  output logic [GROUP_W-1:0]    o_group,

  output logic                  iss_valid,
  output logic [GROUP_W-1:0]    iss_group,
  output logic [CAPTURE_W-1:0]  iss_operand,
  output logic                  iss_replay,
  output logic                  iss_defer
);

  logic gclk;
  logic o_valid;

  isu_clock_gate u_gate (
    .clk     (clk),
    .enable  (dec_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Flags are reset and cleared between groups, so no control output is
  // unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid    <= 1'b0;
      iss_replay <= 1'b0;
      iss_defer  <= 1'b0;
    end else begin
      o_valid    <= dec_valid;
      iss_replay <= dec_valid && dec_replay;
      iss_defer  <= dec_valid && dec_defer;
    end
  end

  always_ff @(posedge gclk) begin
    o_group     <= dec_group;
    iss_operand <= dec_operand;
  end

  // Falls with the reset pin, before the next edge
  assign iss_valid = o_valid && rst_n;
  assign iss_group = o_group;

endmodule
