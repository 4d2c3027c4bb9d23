// Splitter: cuts reads and writes at multiples of the cut size, one piece a cycle.
// A parent is prepared as it is taken from ingress, then the cut loop advances the offset,
// the count and the low address bits, with the upper address bits incremented ahead. Pieces
// leave through a two-entry queue with their rewritten command, table entry and size class,
// so the cut runs on flop state only and the issue decision never reaches back in here.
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
  logic [20:0] cut_bytes;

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
  assign cut_bytes = {below_cut[19:0], 1'b1} & ~below_cut[20:0];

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
  logic [20:0]  distance_bytes;
  logic [11:0]  parent_cut_lbas;
  logic [20:0]  parent_cut_bytes;
  logic [15:0]  offset;
  logic [11:0]  index;
  logic [15:0]  slba_low;
  logic         slba_carry;
  logic [47:0]  slba_high_next;
  logic [27:0]  address_low;
  logic         address_carry;
  logic [35:0]  address_high_next;

  // cut
  logic        last;
  logic [11:0] length;
  logic [10:0] length_minus_one;
  logic        emit;
  logic        load;

  // The running address and SLBA advance with each piece in their low bits only, and keep
  // the carry out of them. The loop is a 28-bit add and the piece needs no add of its own.
  logic [28:0] address_low_next;
  logic [16:0] slba_low_next;

  assign address_low_next = {1'b0, address_low} + {8'd0, distance_bytes};
  assign slba_low_next = {1'b0, slba_low} + {5'd0, distance};

  assign last = remaining <= {4'd0, distance};
  assign length = last ? remaining[11:0] : distance;
  assign length_minus_one = 11'(length - 12'd1);

  // piece queue
  logic [1:0] queued;
  logic       queue_write;
  logic       queue_read;
  logic       take;

  assign emit = held_valid & (queued != 2'd2);
  assign take = piece_valid & piece_ready;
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
      distance_bytes <= 21'({9'd0, first_distance} << lba_shift);
      // The cut size is kept for the whole parent, so that a configuration
      // change in mid-parent never leaves a piece across a cut boundary.
      parent_cut_lbas <= cut_lbas;
      parent_cut_bytes <= cut_bytes;
      offset <= 16'd0;
      index <= 12'd0;
      slba_low <= parent_desc[PD_SLBA_LO +: 16];
      slba_carry <= 1'b0;
      address_low <= parent_desc[PD_SGL_LO +: 28];
      address_carry <= 1'b0;
    end else if (emit) begin
      remaining <= remaining - {4'd0, distance};
      distance <= parent_cut_lbas;
      distance_bytes <= parent_cut_bytes;
      offset <= offset + {4'd0, distance};
      index <= index + 12'd1;
      slba_low <= slba_low_next[15:0];
      slba_carry <= slba_carry | slba_low_next[16];
      address_low <= address_low_next[27:0];
      address_carry <= address_carry | address_low_next[28];
    end
  end

  // The incremented upper bits are only needed once a carry has been seen, which is never
  // before the second piece, so they are formed from the held parent a cycle after loading.
  always_ff @(posedge clk) begin
    if (held_valid) begin
      slba_high_next <= held_desc[PD_SLBA_LO + 16 +: 48] + 48'd1;
      address_high_next <= held_desc[PD_SGL_LO + 28 +: 36] + 36'd1;
    end
  end

  // piece fields
  logic [23:0]  byte_length;
  logic [63:0]  piece_slba;
  logic [63:0]  piece_address;
  logic [3:0]   length_bits;
  logic [255:0] command;
  logic [63:0]  entry;

  assign byte_length = {12'd0, length} << lba_shift;

  // the carry out of the low bits picks the incremented upper bits
  assign piece_slba = {slba_carry ? slba_high_next : held_desc[PD_SLBA_LO + 16 +: 48], slba_low};
  assign piece_address = {address_carry ? address_high_next : held_desc[PD_SGL_LO + 28 +: 36], address_low};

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

  // packed, for the same reason as the path selector's counts
  logic [1:0][63:0] queue_entry;
  logic [255:0] queue_command [2];
  logic [15:0]  queue_nlb [2];
  logic [4:0]   queue_class [2];
  logic         queue_invalid [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queued <= queued + {1'b0, emit} - {1'b0, take};
      if (emit) begin
        queue_write <= ~queue_write;
      end
      if (take) begin
        queue_read <= ~queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      queue_entry[queue_write] <= entry;
      queue_command[queue_write] <= command;
      queue_nlb[queue_write] <= held_split ? {5'd0, length_minus_one} : held_nlb;
    end
  end

  // The class and hand-back flag feed the path selector in every cycle, so they are reset
  // to keep its outputs known while the queue is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_class[0] <= 5'd0;
      queue_class[1] <= 5'd0;
      queue_invalid[0] <= 1'b0;
      queue_invalid[1] <= 1'b0;
    end else if (emit) begin
      queue_class[queue_write] <= held_split ? {1'b0, length_bits} + {1'b0, lba_shift} : 5'd0;
      queue_invalid[queue_write] <= held_invalid;
    end
  end

  assign piece_valid = queued != 2'd0;
  assign piece_entry = queue_entry[queue_read];
  assign piece_command = queue_command[queue_read];
  assign piece_nlb = queue_nlb[queue_read];
  assign piece_class = queue_class[queue_read];
  assign piece_invalid = queue_invalid[queue_read];

  assign clock_request = rst | parent_valid | held_valid | piece_valid;

endmodule
