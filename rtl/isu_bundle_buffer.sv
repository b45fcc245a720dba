// ----------------------------------------------------------------------------
// isu_bundle_buffer.sv  Bundle input buffer with prefetch register
// ----------------------------------------------------------------------------

module isu_bundle_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [255:0] bnd_data,
  output logic         p_valid,
  output logic [255:0] p_group,
  input  logic         p_take,
  output logic         empty
);

  localparam int unsigned Entries = 64;

  logic         ready_reg;
  logic         push;
  logic         pop;
  logic [6:0]   held_count;

  logic         input_clk;
  logic         input_valid;
  logic [255:0] input_data;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         stored_empty;
  logic         read_enable;
  logic         read_valid;
  logic [255:0] read_data;

  logic         skid_clk;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_from_read;
  logic [255:0] skid_data;

  logic         prefetch_clk;
  logic         prefetch_valid;
  logic         prefetch_free;
  logic         prefetch_load;
  logic [255:0] prefetch_next;
  logic [255:0] prefetch_data;

  logic         bypass_ready;
  logic         bypass_taken;

  // Handshake and occupancy
  // The ready flop ignores a take in the same cycle to keep p_take off its
  // path, so it can lag one cycle behind a full buffer being freed.
  assign bnd_ready = ready_reg & rst_n;
  assign push = bnd_valid & bnd_ready;
  assign pop = prefetch_valid & p_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      ready_reg <= 1'b0;
    end
    else begin
      held_count <= held_count + {6'd0, push} - {6'd0, pop};
      ready_reg <= (held_count + {6'd0, push}) < 7'(Entries);
    end
  end

  assign empty = (held_count == '0);

  // Input register
  isu_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= bnd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= push;
    end
  end

  // Order of the held groups
  // From oldest to youngest a group is in the prefetch register, the skid
  // register, the macro output, the macros, then the input register. Every
  // group is written into the macros the cycle after it arrives. When the
  // macros hold nothing older it also moves on from the input register
  // directly, and the read pointer steps over its entry.
  assign stored_empty = (write_pointer == read_pointer);
  assign bypass_ready = input_valid & stored_empty;
  assign prefetch_free = !prefetch_valid || p_take;

  // Macro output holds its group until a stage ahead takes it
  assign read_enable = !stored_empty && (!read_valid || prefetch_free);

  always_comb begin
    if (skid_valid) begin
      bypass_taken = bypass_ready && p_take && !read_valid;
    end
    else begin
      bypass_taken = bypass_ready && (prefetch_free || !read_valid);
    end
  end

  // Pointers and macro output state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {6'd0, input_valid};
      read_pointer <= read_pointer + {6'd0, read_enable | bypass_taken};
      read_valid <= read_enable || (read_valid && !prefetch_free);
    end
  end

  // Entry storage
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    isu_sram_2p u_sram (
      .clk   (clk),
      .we    (input_valid),
      .waddr (write_pointer[5:0]),
      .wdata (input_data[64*slice+:64]),
      .re    (read_enable),
      .raddr (read_pointer[5:0]),
      .rdata (read_data[64*slice+:64])
    );
  end

  // Skid register
  // It takes the group behind the prefetch register when that group cannot
  // wait in the macros, so that a one-cycle stall does not cost a bubble.
  assign skid_from_read = skid_valid && read_valid;

  always_comb begin
    if (skid_valid) begin
      skid_load = p_take && (read_valid || bypass_ready);
    end
    else if (prefetch_free) begin
      skid_load = bypass_ready && read_valid;
    end
    else begin
      skid_load = bypass_ready && !read_valid;
    end
  end

  isu_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= skid_from_read ? read_data : input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end
    else if (skid_valid) begin
      skid_valid <= !p_take || read_valid || bypass_ready;
    end
    else begin
      skid_valid <= skid_load;
    end
  end

  // Prefetch register
  assign prefetch_load = prefetch_free && (skid_valid || read_valid || bypass_ready);

  always_comb begin
    if (skid_valid) begin
      prefetch_next = skid_data;
    end
    else if (read_valid) begin
      prefetch_next = read_data;
    end
    else begin
      prefetch_next = input_data;
    end
  end

  isu_clock_gate u_prefetch_gate (
    .clk     (clk),
    .enable  (prefetch_load),
    .scan_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_data <= prefetch_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end
    else begin
      prefetch_valid <= !prefetch_free || skid_valid || read_valid || bypass_ready;
    end
  end

  assign p_valid = prefetch_valid;
  assign p_group = prefetch_data;

endmodule
