// ----------------------------------------------------------------------------
// reset_sim_tb.sv  Control outputs known after reset from all X
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_sim_tb;

  localparam int CORE_HALF = 556;
  localparam int L2_HALF   = 1111;
  localparam int MINIMUM   = 4;
  localparam int SETTLE    = 12;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Control inputs idle at 0; data inputs and every flop start unknown
  logic         core_clk = 1'b0;
  logic         l2_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         l2_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;
  logic         bnd_valid = 1'b0;
  logic         bnd_ready;
  logic [255:0] bnd_data = 'x;
  logic         iss_valid;
  logic [255:0] iss_group;
  logic [255:0] iss_operand;
  logic         iss_replay;
  logic         iss_defer;
  logic [5:0]   wb_valid = '0;
  logic [47:0]  wb_reg = 'x;
  logic [1:0]   ld_miss = '0;
  logic [9:0]   ld_miss_tag = 'x;
  logic [1:0]   ld_fill_valid = '0;
  logic [9:0]   ld_fill_tag = 'x;
  logic [255:0] opc_data = 'x;
  logic         sts_idle;
  logic         sts_error;
  logic         fill_in_valid = 1'b0;
  logic [511:0] fill_in_data = 'x;
  logic [15:0]  fill_in_ctrl = 'x;
  logic         fill_out_valid;
  logic [511:0] fill_out_data;
  logic [15:0]  fill_out_ctrl;

  kallavesi_isu dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(L2_HALF) l2_clk = ~l2_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A window opens once a reset has seen its minimum length and stays open
  // to the end, so release and the idle cycles after it are checked too.
  logic core_window = 1'b0;
  logic l2_window = 1'b0;
  int   unknown = 0;

  localparam int OUTPUTS = 7;
  bit named [OUTPUTS];

  function automatic string output_name(int index);
    case (index)
      0: return "bnd_ready";
      1: return "iss_valid";
      2: return "iss_replay";
      3: return "iss_defer";
      4: return "sts_idle";
      5: return "sts_error";
      default: return "fill_out_valid";
    endcase
  endfunction

  // Each output is named once, at its first unknown sample
  task automatic check(string when);
    logic [OUTPUTS-1:0] value;
    logic [OUTPUTS-1:0] watched;
    value = {fill_out_valid, sts_error, sts_idle, iss_defer, iss_replay, iss_valid, bnd_ready};
    watched = {l2_window, {6{core_window}}};
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched[index] && value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown++;
        if (!named[index]) begin
          named[index] = 1'b1;
          $display("%0t ps: %s unknown %s", $time, output_name(index), when);
        end
      end
    end
  endtask

  always @(core_clk) begin
    #1 check("after a core_clk edge");
  end

  always @(l2_clk) begin
    #1 check("after an l2_clk edge");
  end

  always @(bnd_ready or iss_valid or iss_replay or iss_defer or sts_idle or sts_error or fill_out_valid) begin
    check("on a change");
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  string which;
  bit    use_core;
  bit    use_l2;

  // Pins asserted before the first clock edge, as at power-up
  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (MINIMUM) @(posedge core_clk);
    #1 core_window = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
  endtask

  task automatic l2_reset();
    l2_rst_n = 1'b0;
    repeat (MINIMUM) @(posedge l2_clk);
    #1 l2_window = 1'b1;
    @(negedge l2_clk) l2_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", which)) which = "both";
    use_core = (which == "core") || (which == "both");
    use_l2 = (which == "l2") || (which == "both");
    $display("reset %s from an unknown state", which);
    if (use_core) core_rst_n = 1'bx;
    if (use_l2) l2_rst_n = 1'bx;

    #(CORE_HALF / 3);
    fork
      if (use_core) core_reset();
      if (use_l2) l2_reset();
    join

    repeat (SETTLE) @(posedge l2_clk);
    check("at the end");

    if (unknown == 0) begin
      $display("RESET PASS %s", which);
    end
    else begin
      $display("RESET FAIL %s: %0d unknown samples", which, unknown);
    end
    $finish;
  end

endmodule
