// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shift through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERT from the database
  `include "chains.svh"

  localparam int PATTERN = 256;
  localparam int LONGEST = max_length();
  localparam int SHIFTS  = LONGEST + PATTERN + 1;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         l2_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         l2_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bnd_valid = 1'b0;
  logic         bnd_ready;
  logic [255:0] bnd_data = '0;
  logic         iss_valid;
  logic [255:0] iss_group;
  logic [255:0] iss_operand;
  logic         iss_replay;
  logic         iss_defer;
  logic [5:0]   wb_valid = '0;
  logic [47:0]  wb_reg = '0;
  logic [1:0]   ld_miss = '0;
  logic [9:0]   ld_miss_tag = '0;
  logic [1:0]   ld_fill_valid = '0;
  logic [9:0]   ld_fill_tag = '0;
  logic [255:0] opc_data = '0;
  logic         sts_idle;
  logic         sts_error;
  logic         fill_in_valid = 1'b0;
  logic [511:0] fill_in_data = '0;
  logic [15:0]  fill_in_ctrl = '0;
  logic         fill_out_valid;
  logic [511:0] fill_out_data;
  logic [15:0]  fill_out_ctrl;

  kallavesi_isu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .l2_clk         (l2_clk),
    .l2_rst_n       (l2_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bnd_valid      (bnd_valid),
    .bnd_ready      (bnd_ready),
    .bnd_data       (bnd_data),
    .iss_valid      (iss_valid),
    .iss_group      (iss_group),
    .iss_operand    (iss_operand),
    .iss_replay     (iss_replay),
    .iss_defer      (iss_defer),
    .wb_valid       (wb_valid),
    .wb_reg         (wb_reg),
    .ld_miss        (ld_miss),
    .ld_miss_tag    (ld_miss_tag),
    .ld_fill_valid  (ld_fill_valid),
    .ld_fill_tag    (ld_fill_tag),
    .opc_data       (opc_data),
    .sts_idle       (sts_idle),
    .sts_error      (sts_error),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_ctrl   (fill_in_ctrl),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .fill_out_ctrl  (fill_out_ctrl)
  );

  // ==========================================================================
  // Shift clocks
  // ==========================================================================
  always #5 core_clk = ~core_clk;
  always #5 l2_clk = ~l2_clk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  bit sent     [CHAINS][SHIFTS];
  bit received [CHAINS][SHIFTS];

  // True when the chain's output repeats its input after delay shifts
  function automatic bit pattern_matches(int chain, int delay, bit invert);
    for (int shift = 0; shift < PATTERN; shift++) begin
      if (received[chain][shift + delay] != (sent[chain][shift] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;

    // Inputs change on the falling edge, half a period from the shift
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][shift] = scan_out[chain];
        sent[chain][shift] = 1'($urandom);
        scan_in[chain] = sent[chain][shift];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    found;
      bit    found_invert;
      string sense;
      found = -1;
      found_invert = 1'b0;
      if (pattern_matches(chain, CHAIN_LENGTH[chain], 1'(CHAIN_INVERT[chain]))) begin
        sense = CHAIN_INVERT[chain] ? "inverted" : "true";
        $display("chain %0d: %0d flops, %0d bits out of scan_out[%0d], %s",
                 chain, CHAIN_LENGTH[chain], PATTERN, chain, sense);
        continue;
      end
      failures++;
      for (int delay = 0; delay <= LONGEST + 1 && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          if (pattern_matches(chain, delay, 1'(invert))) begin
            found = delay;
            found_invert = 1'(invert);
          end
        end
      end
      if (found >= 0) begin
        sense = found_invert ? "inverted" : "true";
        $display("chain %0d: %0d flops in the database, pattern came out after %0d shifts, %s",
                 chain, CHAIN_LENGTH[chain], found, sense);
      end
      else begin
        $display("chain %0d: %0d flops in the database, pattern never came out of scan_out[%0d]",
                 chain, CHAIN_LENGTH[chain], chain);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
