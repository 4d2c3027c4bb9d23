// Splitter: cuts reads and writes at multiples of the cut size, one piece a cycle.
// A parent is prepared as it is taken from ingress (distance to the first cut, LBA count),
// then the cut loop runs on a 16-bit offset and count only, so the 64-bit address sums
// stay out of the loop. Each piece leaves in a register with its rewritten command, its
// table entry (tag, generation and path still to be filled in) and its size class.
module splitter
  import iosm_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic               clk,
  input  logic               rst,
  output logic               clock_request,

  input  logic [4:0]         cfg_stripe_shift,
  input  logic [3:0]         cfg_lba_shift,
  input  logic [PATHS-1:0]   cfg_path_enable,
  input  logic [5*PATHS-1:0] cfg_mdts_shift,

  input  logic               parent_valid,
  output logic               parent_ready,
  input  logic [9:0]         parent_slot,
  input  logic [255:0]       parent_desc,
  input  logic [15:0]        parent_nlb,

  output logic               piece_valid,
  input  logic               piece_ready,
  output logic [63:0]        piece_entry,
  output logic [255:0]       piece_command,
  output logic [15:0]        piece_nlb,
  output logic [4:0]         piece_class,
  output logic               piece_invalid
);

  // LBA size, clamped to 512 B .. 4 KiB
  logic [3:0] lba_shift;

  always_comb begin
    lba_shift = cfg_lba_shift;
    if (lba_shift < 4'd9) begin
      lba_shift = 4'd9;
    end
    if (lba_shift > 4'd12) begin
      lba_shift = 4'd12;
    end
  end

  // cut size
  // bound[i] is set when the cut size is at most 2^(12+i) bytes. Comparing the raw shifts
  // with 12..19 gives the same answer as clamping them first, so no clamp is needed here.
  logic [7:0]  bound;
  logic [22:0] below_cut;
  logic [10:0] cut_mask;
  logic [11:0] cut_lbas;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bound[i] = cfg_stripe_shift <= 5'(12 + i);
      for (int p = 0; p < PATHS; p++) begin
        bound[i] = bound[i] | (cfg_path_enable[p] & (cfg_mdts_shift[5*p +: 5] <= 5'(12 + i)));
      end
    end
  end

  assign below_cut = {3'b000, ~bound, 12'hfff};
  assign cut_mask = 11'(below_cut >> lba_shift);
  assign cut_lbas = {cut_mask, 1'b1} & ~{1'b0, cut_mask};

  // parent preparation
  logic [7:0]  opcode;
  logic        split;
  logic [16:0] lba_count;
  logic        too_large;
  logic [11:0] first_distance;

  assign opcode = parent_desc[PD_CDW0_LO +: 8];
  assign split = (opcode == OPC_READ) | (opcode == OPC_WRITE);
  assign lba_count = {1'b0, parent_nlb} + 17'd1;
  assign too_large = (lba_count >> (5'd24 - {1'b0, lba_shift})) != 17'd0;
  assign first_distance = {1'b0, ~parent_desc[PD_SLBA_LO +: 11] & cut_mask} + 12'd1;

  // parent held for cutting
  logic         held_valid;
  logic [255:0] held_desc;
  logic [15:0]  held_nlb;
  logic [9:0]   held_slot;
  logic         held_split;
  logic         held_invalid;
  logic [15:0]  remaining;
  logic [11:0]  distance;
  logic [15:0]  offset;
  logic [11:0]  index;
  logic [47:0]  slba_high_next;
  logic [35:0]  address_high_next;

  // cut
  logic        last;
  logic [11:0] length;
  logic [10:0] length_minus_one;
  logic        emit;
  logic        load;

  assign last = remaining <= {4'd0, distance};
  assign length = last ? remaining[11:0] : distance;
  assign length_minus_one = 11'(length - 12'd1);

  assign emit = held_valid & (~piece_valid | piece_ready);
  assign parent_ready = ~held_valid | (emit & last);
  assign load = parent_valid & parent_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (load) begin
      held_valid <= 1'b1;
    end else if (emit & last) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_desc <= parent_desc;
      held_nlb <= parent_nlb;
      held_slot <= parent_slot;
      held_split <= split & ~too_large;
      held_invalid <= split & too_large;
      remaining <= (split & ~too_large) ? lba_count[15:0] : 16'd1;
      distance <= first_distance;
      offset <= 16'd0;
      index <= 12'd0;
      slba_high_next <= parent_desc[PD_SLBA_LO + 16 +: 48] + 48'd1;
      address_high_next <= parent_desc[PD_SGL_LO + 28 +: 36] + 36'd1;
    end else if (emit) begin
      remaining <= remaining - {4'd0, distance};
      distance <= cut_lbas;
      offset <= offset + {4'd0, distance};
      index <= index + 12'd1;
    end
  end

  // piece fields
  logic [63:0]  slba;
  logic [63:0]  address;
  logic [27:0]  byte_offset;
  logic [23:0]  byte_length;
  logic [16:0]  slba_low;
  logic [28:0]  address_low;
  logic [63:0]  piece_slba;
  logic [63:0]  piece_address;
  logic [3:0]   length_bits;
  logic [255:0] command;
  logic [63:0]  entry;

  assign slba = held_desc[PD_SLBA_LO +: 64];
  assign address = held_desc[PD_SGL_LO +: 64];
  assign byte_offset = {12'd0, offset} << lba_shift;
  assign byte_length = {12'd0, length} << lba_shift;

  // Split sums: the upper bits were incremented when the parent was taken, and the carry
  // out of the low part selects them. This keeps 64-bit carry chains out of the cycle.
  assign slba_low = {1'b0, slba[15:0]} + {1'b0, offset};
  assign address_low = {1'b0, address[27:0]} + {1'b0, byte_offset};
  assign piece_slba = {slba_low[16] ? slba_high_next : slba[63:16], slba_low[15:0]};
  assign piece_address = {address_low[28] ? address_high_next : address[63:28], address_low[27:0]};

  // bits needed for length - 1, that is log2 of the length rounded up
  always_comb begin
    length_bits = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (length_minus_one[i]) begin
        length_bits = 4'(i + 1);
      end
    end
  end

  always_comb begin
    command = held_desc;
    if (held_split) begin
      command[PD_SGL_LO +: 64] = piece_address;
      command[PD_SGL_LO + 64 +: 24] = byte_length;
      command[PD_SLBA_LO +: 64] = piece_slba;
    end
  end

  always_comb begin
    entry = '0;
    entry[TE_SLOT_LO +: 9] = held_slot[8:0];
    entry[TE_LAP] = held_slot[9];
    entry[TE_LAST] = last;
    entry[TE_WHOLE] = ~held_split;
    entry[TE_OFFSET_LO +: 16] = held_split ? offset : held_nlb;
    entry[TE_LENGTH_LO +: 12] = held_split ? length : 12'd0;
    entry[TE_COUNT_LO +: 12] = last ? index : 12'd0;
  end

  // piece register
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else if (emit) begin
      piece_valid <= 1'b1;
    end else if (piece_ready) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      piece_entry <= entry;
      piece_command <= command;
      piece_nlb <= held_split ? {5'd0, length_minus_one} : held_nlb;
      piece_class <= held_split ? {1'b0, length_bits} + {1'b0, lba_shift} : 5'd0;
      piece_invalid <= held_invalid;
    end
  end

  assign clock_request = rst | parent_valid | held_valid | piece_valid;

endmodule
