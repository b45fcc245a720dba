// ----------------------------------------------------------------------------
// isu_first_set.sv  Lowest set bit of a vector, as a tree of halves
// ----------------------------------------------------------------------------

module isu_first_set #(
  parameter int WIDTH   = 256,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  if (WIDTH == 2) begin : g_leaf
    assign found = bits[0] | bits[1];
    assign index = !bits[0];
  end else begin : g_node
    logic               found_lo;
    logic               found_hi;
    logic [INDEX_W-2:0] index_lo;
    logic [INDEX_W-2:0] index_hi;

    isu_first_set #(.WIDTH(WIDTH / 2)) u_lo (
      .bits  (bits[WIDTH/2-1:0]),
      .found (found_lo),
      .index (index_lo)
    );

    isu_first_set #(.WIDTH(WIDTH / 2)) u_hi (
      .bits  (bits[WIDTH-1:WIDTH/2]),
      .found (found_hi),
      .index (index_hi)
    );

    assign found = found_lo | found_hi;
    assign index = found_lo ? {1'b0, index_lo} : {1'b1, index_hi};
  end

endmodule
