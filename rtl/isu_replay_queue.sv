// ----------------------------------------------------------------------------
// isu_replay_queue.sv  Replay queue, entry state and read-ahead
// ----------------------------------------------------------------------------

module isu_replay_queue
  import isu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Stage 5 write
  input  logic                     write_new,
  input  logic                     write_rep,
  input  logic                     free_rep,
  input  logic                     h5_defer,
  input  logic [QPOS_W-1:0]        h5_qpos,
  input  logic [GROUP_W-1:0]       write_group,
  input  logic [CAPTURE_W-1:0]     write_capture,
  output logic [QPOS_W-1:0]        write_qpos,
  output logic [QPOS_W-1:0]        tail_qpos,

  // Decision
  input  logic                     rep_issue,
  input  logic                     new_defer,
  input  logic [GROUP_W-1:0]       g_group,

  // Tracker
  output logic [2:0][QPOS_W-1:0]   query_qpos,
  input  logic [2:0]               query_tagged,
  input  logic                     alloc_tagged,
  input  logic                     tracker_full,

  // Space check
  input  logic [8:0]               queue_limit_next,
  input  logic [2:0]               needs_count,
  input  logic                     h1_needs,
  output logic                     queue_stall,

  // Read-ahead entries
  output logic                     r0_candidate,
  output logic [GROUP_W-1:0]       r0_group,
  output logic [CAPTURE_W-1:0]     r0_capture,
  output logic [QPOS_W-1:0]        r0_qpos,
  output logic [GROUP_W-1:0]       r1_group,

  output logic                     queued_store,
  output logic                     queued_mem,
  output logic                     empty
);

  // ==========================================================================
  // Pointers and entry state
  // ==========================================================================
  logic [QPTR_W-1:0]     tail;
  logic [QPTR_W-1:0]     head;
  logic [QPTR_W-1:0]     scan;
  logic [QUEUE_SIZE-1:0] queued;
  logic [QUEUE_SIZE-1:0] inflight;
  logic [QPTR_W-1:0]     live;

  logic do_write;
  logic do_read;
  logic head_advance;
  logic scan_open;
  logic scan_skip;
  logic bypass;
  logic landing;
  logic load_in;

  logic                  read_pending;
  logic [QPTR_W-1:0]     read_qpos;

  logic [2:0]              r_valid;
  logic                    r0_ready;
  logic [2:0][QPTR_W-1:0]  r_qpos;
  logic                    r0_tagged;
  logic [2:0]              r_untagged;
  logic [2:0]              r_used;
  logic                    r_room;
  logic                    drop;

  assign do_write   = write_new || write_rep;
  assign write_qpos = write_rep ? h5_qpos : tail[QPOS_W-1:0];
  assign tail_qpos  = tail[QPOS_W-1:0];

  assign r_used       = 3'(r_valid[0]) + 3'(r_valid[1]) + 3'(r_valid[2]) + 3'(read_pending);
  assign scan_open    = (scan != tail);
  // scan rests on a queued position or on the tail (see scan_next below), so
  // scan_skip is only a guard
  assign scan_skip    = !write_rep && scan_open && !queued[scan[QPOS_W-1:0]];
  assign head_advance = (head != tail) && !queued[head[QPOS_W-1:0]] && !inflight[head[QPOS_W-1:0]];

  // When R and the read in flight already take three places, a read is still
  // issued if R0 is a candidate, expecting R0 to replay in this cycle. The
  // late replay decision then only chooses whether the landing is kept, so it
  // stays off the macro address and enable.
  assign r_room  = (r_used < 3'd3) || ((r_used == 3'd3) && r0_candidate);
  assign do_read = !do_write && scan_open && queued[scan[QPOS_W-1:0]] && r_room;

  // A group written while it is next to read goes straight into R
  assign bypass  = write_new && !scan_open && !read_pending && !r_valid[2];
  assign landing = read_pending && !write_rep;

  // A landing that finds R full is dropped and its entry read again
  assign drop    = landing && r_valid[2] && !rep_issue;
  assign load_in = (landing && !drop) || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued   <= '0;
      inflight <= '0;
    end else begin
      queued   <= (queued & ~({QUEUE_SIZE{rep_issue}} & decode_id(r0_qpos)))
                  | ({QUEUE_SIZE{do_write}} & decode_id(write_qpos));
      inflight <= (inflight & ~({QUEUE_SIZE{free_rep | write_rep}} & decode_id(h5_qpos)))
                  | ({QUEUE_SIZE{rep_issue}} & decode_id(r0_qpos));
    end
  end

  // ==========================================================================
  // Replay order after a replayed load misses
  // ==========================================================================
  logic [QPTR_W-1:0] order_pos;
  logic [QPTR_W-1:0] miss_pos;
  logic [QPTR_W-1:0] rewind_pos;

  assign order_pos  = r_valid[0] ? r_qpos[0] : (read_pending ? read_qpos : scan);
  assign miss_pos   = head + {1'b0, h5_qpos - head[QPOS_W-1:0]};
  assign rewind_pos = ((miss_pos - head) < (order_pos - head)) ? miss_pos : order_pos;

  // ==========================================================================
  // Next queued position after scan
  // ==========================================================================
  // The read pointer moves from a read or skip straight to the next queued
  // position before the tail, or to the tail when there is none, so released
  // positions and positions waiting for their report cost no cycle. Between
  // scan and the tail, queued bits change only by a rewrite, which sets scan
  // from rewind_pos instead.
  // Positions above scan are searched first, then from position 0 when the
  // tail is a lap ahead. Either find is kept only before the tail, since the
  // oldest entries still queued may lie above it.
  logic [QUEUE_SIZE-1:0] above_scan;
  logic [QPOS_W-1:0]     first_high;
  logic [QPOS_W-1:0]     first_low;
  logic                  found_high;
  logic                  found_low;
  logic                  tail_ahead;
  logic                  high_kept;
  logic                  low_kept;
  logic [QPTR_W-1:0]     scan_next;

  always_comb begin
    for (int i = 0; i < QUEUE_SIZE; i++) begin
      above_scan[i] = (QPOS_W'(i) > scan[QPOS_W-1:0]);
    end
  end

  isu_first_set u_first_high (
    .bits  (queued & above_scan),
    .found (found_high),
    .index (first_high)
  );

  isu_first_set u_first_low (
    .bits  (queued),
    .found (found_low),
    .index (first_low)
  );

  assign tail_ahead = (scan[QPOS_W] != tail[QPOS_W]);
  assign high_kept  = found_high && (tail_ahead || first_high < tail[QPOS_W-1:0]);
  assign low_kept   = found_low && tail_ahead && (first_low < tail[QPOS_W-1:0]);
  assign scan_next  = high_kept ? {scan[QPOS_W], first_high}
                    : low_kept  ? {!scan[QPOS_W], first_low}
                    : tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail         <= '0;
      head         <= '0;
      scan         <= '0;
      live         <= '0;
      read_pending <= 1'b0;
    end else begin
      tail         <= tail + QPTR_W'(write_new);
      head         <= head + QPTR_W'(head_advance);
      live         <= live + QPTR_W'(write_new) - QPTR_W'(free_rep);
      read_pending <= do_read;
      if (write_rep) begin
        scan <= rewind_pos;
      end else if (drop) begin
        scan <= read_qpos;
      end else if (bypass) begin
        scan <= tail + 1'b1;
      end else if (do_read || scan_skip) begin
        scan <= scan_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_qpos <= scan;
    end
  end

  assign empty = (live == '0);

  // ==========================================================================
  // Queue macros, one 512-bit entry across eight
  // ==========================================================================
  logic [ENTRY_W-1:0] write_entry;
  logic [ENTRY_W-1:0] read_entry;
  logic [QPOS_W-1:0]  address;

  assign write_entry = {write_capture, write_group};
  assign address     = do_write ? write_qpos : scan[QPOS_W-1:0];

  for (genvar m = 0; m < ENTRY_W / 64; m++) begin : g_macro
    isu_sram_sp u_sram (
      .clk   (clk),
      .ce    (do_write | do_read),
      .we    (do_write),
      .addr  (address),
      .wdata (write_entry[64 * m +: 64]),
      .rdata (read_entry[64 * m +: 64])
    );
  end

  // ==========================================================================
  // Read-ahead entries R0 to R2
  // ==========================================================================
  logic [GROUP_W-1:0]   in_group;
  logic [CAPTURE_W-1:0] in_capture;
  logic [QPTR_W-1:0]    in_qpos;
  logic                 in_tagged;
  logic                 in_untagged;

  assign query_qpos[0] = r_qpos[0][QPOS_W-1:0];
  assign query_qpos[1] = r_qpos[1][QPOS_W-1:0];
  assign query_qpos[2] = read_qpos[QPOS_W-1:0];

  always_comb begin
    in_group               = landing ? read_entry[GROUP_W-1:0] : write_group;
    in_capture             = landing ? read_entry[ENTRY_W-1:GROUP_W] : write_capture;
    in_untagged            = in_group[HDR_UNTAGGED];
    in_group[HDR_UNTAGGED] = 1'b0;
    in_qpos                = landing ? read_qpos : tail;
    in_tagged              = landing ? query_tagged[2] : alloc_tagged;
  end

  logic [GROUP_W-1:0]   r2_group;
  logic [CAPTURE_W-1:0] r1_capture;
  logic [CAPTURE_W-1:0] r2_capture;
  logic                 r0_load;
  logic                 r1_load;
  logic                 r2_load;
  logic                 r0_gclk;
  logic                 r1_gclk;
  logic                 r2_gclk;

  // R stays packed from R0. A slot with a valid slot above it is loaded only
  // by a replay shift, which lets the data select ignore rep_issue. R2 has no
  // operand lookup of its own, because its entry spends a cycle in R1 before
  // it can reach R0.
  assign r0_load = rep_issue ? (r_valid[1] || load_in) : (!r_valid[0] && load_in);
  assign r1_load = rep_issue ? (r_valid[2] || (r_valid[1] && load_in)) : (r_valid[0] && !r_valid[1] && load_in);
  assign r2_load = load_in && (rep_issue ? r_valid[2] : (r_valid[1] && !r_valid[2]));

  isu_clock_gate u_r0_gate (
    .clk     (clk),
    .enable  (r0_load),
    .scan_en (scan_en),
    .gclk    (r0_gclk)
  );

  isu_clock_gate u_r1_gate (
    .clk     (clk),
    .enable  (r1_load),
    .scan_en (scan_en),
    .gclk    (r1_gclk)
  );

  isu_clock_gate u_r2_gate (
    .clk     (clk),
    .enable  (r2_load),
    .scan_en (scan_en),
    .gclk    (r2_gclk)
  );

  always_ff @(posedge r0_gclk) begin
    r0_group   <= r_valid[1] ? r1_group : in_group;
    r0_capture <= r_valid[1] ? r1_capture : in_capture;
  end

  always_ff @(posedge r1_gclk) begin
    r1_group   <= r_valid[2] ? r2_group : in_group;
    r1_capture <= r_valid[2] ? r2_capture : in_capture;
  end

  always_ff @(posedge r2_gclk) begin
    r2_group   <= in_group;
    r2_capture <= in_capture;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_rep) begin
      r_valid <= '0;
    end else if (rep_issue) begin
      r_valid <= {r_valid[2] && load_in, r_valid[2] || (r_valid[1] && load_in), r_valid[1] || load_in};
    end else begin
      r_valid <= {r_valid[2] || (r_valid[1] && load_in), r_valid[1] || (r_valid[0] && load_in), r_valid[0] || load_in};
    end
  end

  // An entry shifted in from R1 was looked up there and is ready at once
  always_ff @(posedge clk) begin
    if (rep_issue) begin
      r0_ready      <= r_valid[1];
      r_qpos[0]     <= r_valid[1] ? r_qpos[1] : in_qpos;
      r0_tagged     <= r_valid[1] ? query_tagged[1] : in_tagged;
      r_untagged[0] <= r_valid[1] ? r_untagged[1] : in_untagged;
      r_qpos[1]     <= r_valid[2] ? r_qpos[2] : in_qpos;
      r_untagged[1] <= r_valid[2] ? r_untagged[2] : in_untagged;
      r_qpos[2]     <= in_qpos;
      r_untagged[2] <= in_untagged;
    end else begin
      r0_ready      <= r_valid[0];
      r_qpos[0]     <= r_valid[0] ? r_qpos[0] : in_qpos;
      r0_tagged     <= r_valid[0] ? query_tagged[0] : in_tagged;
      r_untagged[0] <= r_valid[0] ? r_untagged[0] : in_untagged;
      r_qpos[1]     <= r_valid[1] ? r_qpos[1] : in_qpos;
      r_untagged[1] <= r_valid[1] ? r_untagged[1] : in_untagged;
      r_qpos[2]     <= r_valid[2] ? r_qpos[2] : in_qpos;
      r_untagged[2] <= r_valid[2] ? r_untagged[2] : in_untagged;
    end
  end

  assign r0_qpos      = r_qpos[0][QPOS_W-1:0];
  assign r0_candidate = r_valid[0] && r0_ready && !r0_tagged && !(r_untagged[0] && tracker_full)
                        && !write_rep;

  // ==========================================================================
  // Queued stores and memory operations
  // ==========================================================================
  logic [QPTR_W-1:0] store_count;
  logic [QPTR_W-1:0] mem_count;
  logic [QPTR_W-1:0] store_base;
  logic [QPTR_W-1:0] mem_base;
  logic              store_add;
  logic              mem_add;

  // Misses queue loads only; a deferral counts from its decision
  assign store_base = store_count - QPTR_W'(rep_issue && has_store(r0_group));
  assign mem_base   = mem_count + QPTR_W'((write_new && !h5_defer) || write_rep)
                      - QPTR_W'(rep_issue && has_mem(r0_group));
  assign store_add  = new_defer && has_store(g_group);
  assign mem_add    = new_defer && has_mem(g_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count  <= '0;
      mem_count    <= '0;
      queued_store <= 1'b0;
      queued_mem   <= 1'b0;
    end else begin
      store_count  <= store_base + QPTR_W'(store_add);
      mem_count    <= mem_base + QPTR_W'(mem_add);
      queued_store <= (store_base != '0) || store_add;
      queued_mem   <= (mem_base != '0) || mem_add;
    end
  end

  // ==========================================================================
  // Space for the candidate and every group that may still need an entry
  // ==========================================================================
  logic [QPTR_W-1:0] in_use_next;
  logic [QPTR_W:0]   need_one;
  logic              stall_if_idle;
  logic              stall_if_needs;

  assign in_use_next = (tail + QPTR_W'(write_new)) - (head + QPTR_W'(head_advance));
  assign need_one    = {1'b0, in_use_next} + (QPTR_W + 1)'(needs_count) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_if_idle  <= 1'b0;
      stall_if_needs <= 1'b0;
    end else begin
      stall_if_idle  <= {1'b0, queue_limit_next} < need_one;
      stall_if_needs <= {1'b0, queue_limit_next} < (need_one + 1'b1);
    end
  end

  assign queue_stall = h1_needs ? stall_if_needs : stall_if_idle;

endmodule
