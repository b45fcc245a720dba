// ----------------------------------------------------------------------------
// isu_pkg.sv  Group format, widths and field helpers
// ----------------------------------------------------------------------------

package isu_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int GROUP_W    = 256;
  localparam int CAPTURE_W  = 256;
  localparam int ENTRY_W    = GROUP_W + CAPTURE_W;
  localparam int SLOTS      = 6;
  localparam int SLOT_W     = 40;
  localparam int HEADER_W   = 16;
  localparam int OPERANDS   = 4 * SLOTS;
  localparam int CAPTURES   = 4;
  localparam int QPOS_W     = 8;
  localparam int QPTR_W     = 9;
  localparam int STAMP_W    = 3;
  localparam int ID_W       = 9;
  localparam int TAG_W      = 5;
  localparam int TAGS       = 32;
  localparam int QUEUE_SIZE = 256;

  // ==========================================================================
  // Header fields
  // ==========================================================================
  localparam int HDR_KIND          = 0;
  localparam int HDR_SLOT_VALID    = 1;
  localparam int HDR_CAPTURE_VALID = 7;

  // Spare header bit used only inside the queue macros to keep the untagged
  // miss flag with the entry. It is cleared before the group is issued.
  localparam int HDR_UNTAGGED      = 11;

  // ==========================================================================
  // Slot fields
  // ==========================================================================
  localparam int SLOT_DST   = 0;
  localparam int SLOT_SRC0  = 8;
  localparam int SLOT_SRC1  = 15;
  localparam int SLOT_GUARD = 22;
  localparam int SLOT_MEM   = 28;
  localparam int SLOT_LONG  = 29;
  localparam int SLOT_STORE = 30;
  localparam int SLOT_WR    = 31;

  // ==========================================================================
  // Configuration packet
  // ==========================================================================
  localparam int CFG_ADDR_LO = 16;
  localparam int CFG_DATA_LO = 32;
  localparam logic [7:0] CFG_TRACKER_LIMIT = 8'h00;
  localparam logic [7:0] CFG_QUEUE_LIMIT   = 8'h01;

  // ==========================================================================
  // Field helpers
  // ==========================================================================
  function automatic logic [SLOT_W-1:0] slot_bits(input logic [GROUP_W-1:0] group, input int s);
    return group[HEADER_W + SLOT_W * s +: SLOT_W];
  endfunction

  function automatic logic slot_valid(input logic [GROUP_W-1:0] group, input int s);
    return group[HDR_SLOT_VALID + s];
  endfunction

  // Real register: general, or predicate other than p0
  function automatic logic is_reg(input logic [7:0] id);
    return (id[7:6] != 2'b11) && (id != 8'h80);
  endfunction

  // Memory operations only exist in slots 0 and 1
  function automatic logic slot_mem(input logic [GROUP_W-1:0] group, input int s);
    logic [SLOT_W-1:0] bits;
    bits = slot_bits(group, s);
    return (s < 2) && group[HDR_SLOT_VALID + s] && bits[SLOT_MEM];
  endfunction

  function automatic logic slot_load(input logic [GROUP_W-1:0] group, input int s);
    logic [SLOT_W-1:0] bits;
    bits = slot_bits(group, s);
    return slot_mem(group, s) && !bits[SLOT_STORE];
  endfunction

  function automatic logic slot_store(input logic [GROUP_W-1:0] group, input int s);
    logic [SLOT_W-1:0] bits;
    bits = slot_bits(group, s);
    return slot_mem(group, s) && bits[SLOT_STORE];
  endfunction

  function automatic logic has_load(input logic [GROUP_W-1:0] group);
    return slot_load(group, 0) || slot_load(group, 1);
  endfunction

  function automatic logic has_store(input logic [GROUP_W-1:0] group);
    return slot_store(group, 0) || slot_store(group, 1);
  endfunction

  function automatic logic has_mem(input logic [GROUP_W-1:0] group);
    return slot_mem(group, 0) || slot_mem(group, 1);
  endfunction

  // Operand k of slot s sits at 4*s+k: src0, src1, guard, dst
  function automatic logic [OPERANDS-1:0][7:0] operands(input logic [GROUP_W-1:0] group);
    logic [OPERANDS-1:0][7:0] ids;
    int                       base;
    for (int s = 0; s < SLOTS; s++) begin
      base           = HEADER_W + SLOT_W * s;
      ids[4 * s + 0] = {1'b0, group[base + SLOT_SRC0 +: 7]};
      ids[4 * s + 1] = {1'b0, group[base + SLOT_SRC1 +: 7]};
      ids[4 * s + 2] = {2'b10, group[base + SLOT_GUARD +: 6]};
      ids[4 * s + 3] = group[base + SLOT_DST +: 8];
    end
    return ids;
  endfunction

  // Sources and guards of valid slots
  function automatic logic [OPERANDS-1:0] read_valid(input logic [GROUP_W-1:0] group);
    logic [OPERANDS-1:0] valid;
    for (int s = 0; s < SLOTS; s++) begin
      valid[4 * s +: 4] = {1'b0, {3{group[HDR_SLOT_VALID + s]}}};
    end
    return valid;
  endfunction

  // Written destinations that are real registers
  function automatic logic [OPERANDS-1:0] write_valid(input logic [GROUP_W-1:0] group);
    logic [OPERANDS-1:0] valid;
    logic [SLOT_W-1:0]   bits;
    for (int s = 0; s < SLOTS; s++) begin
      bits              = slot_bits(group, s);
      valid[4 * s +: 4] = {group[HDR_SLOT_VALID + s] && bits[SLOT_WR] && is_reg(bits[SLOT_DST +: 8]), 3'b000};
    end
    return valid;
  endfunction

  // Destinations that turn pending when the group issues
  function automatic logic [SLOTS-1:0] pending_dst(input logic [GROUP_W-1:0] group);
    logic [SLOTS-1:0]  valid;
    logic [SLOT_W-1:0] bits;
    for (int s = 0; s < SLOTS; s++) begin
      bits     = slot_bits(group, s);
      valid[s] = group[HDR_SLOT_VALID + s] && bits[SLOT_WR] && is_reg(bits[SLOT_DST +: 8])
                 && (slot_mem(group, s) ? !bits[SLOT_STORE] : bits[SLOT_LONG]);
    end
    return valid;
  endfunction

  function automatic logic [SLOTS-1:0] written_dst(input logic [GROUP_W-1:0] group);
    logic [SLOTS-1:0]  valid;
    logic [SLOT_W-1:0] bits;
    for (int s = 0; s < SLOTS; s++) begin
      bits     = slot_bits(group, s);
      valid[s] = group[HDR_SLOT_VALID + s] && bits[SLOT_WR] && is_reg(bits[SLOT_DST +: 8]);
    end
    return valid;
  endfunction

  // Capture position k reads operand 0, 1, 4 or 5
  function automatic int capture_operand(input int k);
    return (k < 2) ? k : k + 2;
  endfunction

  // One-hot register decode through two 4-to-16 predecoders
  function automatic logic [255:0] decode_id(input logic [7:0] id);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] onehot;
    high = 16'b1 << id[7:4];
    low  = 16'b1 << id[3:0];
    for (int i = 0; i < 16; i++) begin
      onehot[16 * i +: 16] = {16{high[i]}} & low;
    end
    return onehot;
  endfunction

  // Registers read by valid slots, as a one-hot mask
  function automatic logic [255:0] read_mask(input logic [GROUP_W-1:0] group);
    logic [OPERANDS-1:0][7:0] ids;
    logic [OPERANDS-1:0]      valid;
    logic [255:0]             mask;
    ids   = operands(group);
    valid = read_valid(group);
    mask  = '0;
    for (int o = 0; o < OPERANDS; o++) begin
      mask = mask | ({256{valid[o]}} & decode_id(ids[o]));
    end
    return mask;
  endfunction

  // Registers written by valid slots
  function automatic logic [255:0] write_mask(input logic [GROUP_W-1:0] group);
    logic [OPERANDS-1:0][7:0] ids;
    logic [SLOTS-1:0]         valid;
    logic [255:0]             mask;
    ids   = operands(group);
    valid = written_dst(group);
    mask  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      mask = mask | ({256{valid[s]}} & decode_id(ids[4 * s + 3]));
    end
    return mask;
  endfunction

  // Destinations that turn pending at issue, and those set by a load
  function automatic logic [255:0] pending_mask(input logic [GROUP_W-1:0] group, input logic loads_only);
    logic [OPERANDS-1:0][7:0] ids;
    logic [SLOTS-1:0]         valid;
    logic [255:0]             mask;
    ids   = operands(group);
    valid = pending_dst(group);
    mask  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!loads_only || s < 2) begin
        mask = mask | ({256{valid[s] && (!loads_only || slot_mem(group, s))}} & decode_id(ids[4 * s + 3]));
      end
    end
    return mask;
  endfunction

endpackage
