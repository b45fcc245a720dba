// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv  Behavioural model of the 64x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic        collision;

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read port
  // A read at the edge that writes the same entry returns unknown data in the
  // written bits, because the macro does not define that case.
  assign collision = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
