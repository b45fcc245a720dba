// ----------------------------------------------------------------------------
// isu_feedback_in.sv  Port registers for execute feedback
// ----------------------------------------------------------------------------

module isu_feedback_in
  import isu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SLOTS-1:0]    wb_valid,
  input  logic [8*SLOTS-1:0]  wb_reg,
  input  logic [1:0]          ld_miss,
  input  logic [2*TAG_W-1:0]  ld_miss_tag,
  input  logic [1:0]          ld_fill_valid,
  input  logic [2*TAG_W-1:0]  ld_fill_tag,

  output logic [SLOTS-1:0]    wb_valid_r,
  output logic [8*SLOTS-1:0]  wb_reg_r,
  output logic [1:0]          ld_miss_r,
  output logic [2*TAG_W-1:0]  ld_miss_tag_r,
  output logic [1:0]          ld_fill_valid_r,
  output logic [2*TAG_W-1:0]  ld_fill_tag_r
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_r      <= '0;
      ld_miss_r       <= '0;
      ld_fill_valid_r <= '0;
    end else begin
      wb_valid_r      <= wb_valid;
      ld_miss_r       <= ld_miss;
      ld_fill_valid_r <= ld_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_reg_r      <= wb_reg;
    ld_miss_tag_r <= ld_miss_tag;
    ld_fill_tag_r <= ld_fill_tag;
  end

endmodule
