// ----------------------------------------------------------------------------
// isu_fill_pass.sv  Two-stage fill bus pass-through on l2_clk
// ----------------------------------------------------------------------------

module isu_fill_pass (
  input  logic         l2_clk,
  input  logic         l2_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         fill_in_valid,
  input  logic [511:0] fill_in_data,
  input  logic [15:0]  fill_in_ctrl,
  output logic         fill_out_valid,
  output logic [511:0] fill_out_data,
  output logic [15:0]  fill_out_ctrl
);

  logic         rst_n;
  logic         first_clk;
  logic         second_clk;
  logic         first_valid;
  logic         second_valid;
  logic [511:0] first_data;
  logic [511:0] second_data;
  logic [15:0]  first_ctrl;
  logic [15:0]  second_ctrl;

  // Reset synchronizer
  isu_reset_sync u_reset_sync (
    .clk       (l2_clk),
    .rst_n_in  (l2_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Valid flops
  // These stay on the free-running clock. A valid flop behind the data gate
  // would keep its 1 through a gap and repeat the last beat.
  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end
    else begin
      first_valid <= fill_in_valid;
      second_valid <= first_valid;
    end
  end

  // First stage data
  isu_clock_gate u_first_gate (
    .clk     (l2_clk),
    .enable  (fill_in_valid),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= fill_in_data;
    first_ctrl <= fill_in_ctrl;
  end

  // Second stage data
  isu_clock_gate u_second_gate (
    .clk     (l2_clk),
    .enable  (first_valid),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= first_data;
    second_ctrl <= first_ctrl;
  end

  // Outputs
  assign fill_out_valid = second_valid & rst_n;
  assign fill_out_data = second_data;
  assign fill_out_ctrl = second_ctrl;

endmodule
