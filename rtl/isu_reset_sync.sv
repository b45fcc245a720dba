// ----------------------------------------------------------------------------
// isu_reset_sync.sv  Two-stage reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module isu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;

  // The stages are kit cells instantiated by hand so that they keep their
  // asynchronous pins and stay out of the scan replacement. Only QN exists,
  // so the first stage is cleared (QN = 1) and the second is set (QN = 0),
  // which gives an active-low output without an inverter.

  // First stage
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // Second stage
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  // Test bypass
  assign rst_n_out = test_mode ? rst_n_in : second_qn;

endmodule
