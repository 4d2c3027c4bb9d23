// Issue stage: tag allocation, table write, sub-SQE formation and reissue.
// A new piece leaves in the cycle it gets a path and a tag from a free list whose table bank
// the merger is not reading, and its table entry is written in that same cycle. Retries run
// through a small state machine (table read, descriptor read, rebuild, pick) and take the
// issue slot ahead of new pieces. Whatever cannot be issued at all goes back to the merger.
module sub_issue
  import iosm_pkg::*;
#(
  parameter int PATH_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  output logic                 clock_request,

  input  logic [3:0]           cfg_lba_shift,

  input  logic                 piece_valid,
  output logic                 piece_ready,
  input  logic [63:0]          piece_entry,
  input  logic [255:0]         piece_command,
  input  logic [15:0]          piece_nlb,
  input  logic [4:0]           piece_class,
  input  logic                 piece_invalid,

  output logic                 select_request,
  output logic                 select_go,
  output logic [4:0]           select_class,
  input  logic                 select_found,
  input  logic                 select_usable,
  input  logic [PATH_BITS-1:0] select_path,

  input  logic                 free_valid,
  input  logic [9:0]           free_tag,
  input  logic [5:0]           free_gen,

  input  logic                 retry_valid,
  output logic                 retry_ready,
  input  logic [9:0]           retry_tag,
  output logic                 pending_clear_valid,
  output logic [9:0]           pending_clear_tag,

  output logic                 giveup_valid,
  input  logic                 giveup_ready,
  output logic [9:0]           giveup_tag,
  output logic [14:0]          giveup_status,

  input  logic                 merge_table_read,
  input  logic [9:8]           merge_table_tag,
  output logic                 table_request,
  output logic                 table_read,
  output logic                 table_write,
  output logic [9:0]           table_tag,
  output logic [63:0]          table_wdata,
  input  logic [63:0]          table_rdata,

  output logic                 desc_read,
  output logic [8:0]           desc_read_slot,
  input  logic                 desc_read_grant,
  input  logic [255:0]         desc_read_data,

  output logic                 sub_valid,
  output logic [511:0]         sub_sqe,
  output logic [PATH_BITS-1:0] sub_path,
  output logic                 issue_event_valid,
  output logic [PATH_BITS-1:0] issue_event_path,

  output logic                 issue_init_done
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    ENTRY,
    DESC,
    FORM,
    SUM,
    PICK,
    RETIRE,
    GIVEUP
  } reissue_state_t;

  reissue_state_t state;

  logic [9:0]   reissue_tag;
  logic [63:0]  reissue_entry;
  logic [255:0] reissue_command;
  logic [4:0]   reissue_class;

  logic [255:0] sub_command;
  logic [15:0]  sub_nlb;
  logic [15:0]  sub_cid;

  // free lists
  logic [3:0]  head_valid;
  logic [63:0] head_entries;
  logic        pool_busy;
  logic        pop;
  logic [1:0]  chosen;

  tag_pool u_tag_pool (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .free_valid  (free_valid),
    .free_tag    (free_tag),
    .free_gen    (free_gen),
    .head_valid  (head_valid),
    .head_entries(head_entries),
    .pop_valid   (pop),
    .pop_list    (chosen),
    .init_done   (issue_init_done),
    .busy        (pool_busy)
  );

  // bank choice, away from the merger's table read
  logic [3:0]  merge_busy;
  logic [3:0]  tag_ready;
  logic        tag_ok;
  logic [15:0] new_head;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merge_busy[b] = merge_table_read & (merge_table_tag[9:8] == 2'(b));
    end
  end

  assign tag_ready = head_valid & ~merge_busy;
  assign tag_ok = |tag_ready;

  always_comb begin
    chosen = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (tag_ready[b]) begin
        chosen = 2'(b);
      end
    end
  end

  assign new_head = head_entries[16 * chosen +: 16];

  // issue decisions
  logic       reissue_bank_free;
  logic       reissue_reading;
  logic       reissue_picking;
  logic       reissue_fire;
  logic       reissue_gives_up;
  logic       reissue_retiring;
  logic       retire_fire;
  logic       new_go;
  logic       new_fire;
  logic       new_handback;
  logic [1:0] reissue_count;

  assign reissue_count = reissue_entry[TE_REISSUE_LO +: 2];
  assign reissue_bank_free = ~merge_busy[reissue_tag[9:8]];
  assign reissue_reading = (state == READ) & reissue_bank_free;
  assign reissue_picking = state == PICK;
  assign reissue_fire = reissue_picking & reissue_bank_free & select_found;
  assign reissue_gives_up = ((state == DESC) & (reissue_count == 2'd3)) | (reissue_picking & ~select_usable);

  // A tag that is given up gets a new generation in its table entry before the
  // hand-back, so a late response from the failed path can never match it.
  assign reissue_retiring = state == RETIRE;
  assign retire_fire = reissue_retiring & reissue_bank_free & ~giveup_valid;

  assign new_go = piece_valid & ~piece_invalid & tag_ok & ~reissue_reading & ~reissue_picking
                & ~reissue_retiring;
  assign new_fire = new_go & select_found;
  assign new_handback = piece_valid & (piece_invalid | ~select_usable) & tag_ok & ~reissue_reading
                      & ~reissue_picking & ~reissue_retiring & ~giveup_valid;

  assign piece_ready = new_fire | new_handback;
  assign pop = new_fire | new_handback;

  assign select_request = piece_valid | reissue_picking;
  assign select_go = reissue_picking ? reissue_bank_free : new_go;
  assign select_class = reissue_picking ? reissue_class : piece_class;

  // table access
  // table_request is an early, flop-based superset of read and write for the table's clock gate.
  assign table_request = piece_valid | (state == READ) | reissue_picking | reissue_retiring;

  always_comb begin
    table_read = reissue_reading;
    table_write = new_fire | new_handback | reissue_fire | retire_fire;
    table_tag = new_head[9:0];
    table_wdata = piece_entry;
    table_wdata[TE_GEN_LO +: 6] = new_head[15:10];
    table_wdata[TE_PATH_LO +: 4] = new_fire ? 4'(select_path) : 4'd0;
    if (reissue_reading | reissue_picking) begin
      table_tag = reissue_tag;
      table_wdata = reissue_entry;
      table_wdata[TE_GEN_LO +: 6] = reissue_entry[TE_GEN_LO +: 6] + 6'd1;
      table_wdata[TE_PATH_LO +: 4] = 4'(select_path);
      table_wdata[TE_REISSUE_LO +: 2] = reissue_count + 2'd1;
    end
    if (reissue_retiring) begin
      table_tag = reissue_tag;
      table_wdata = reissue_entry;
      table_wdata[TE_GEN_LO +: 6] = reissue_entry[TE_GEN_LO +: 6] + 6'd1;
    end
  end

  // reissue sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (retry_valid & retry_ready) begin
            state <= READ;
          end
        end
        READ: begin
          if (reissue_bank_free) begin
            state <= ENTRY;
          end
        end
        ENTRY: begin
          state <= DESC;
        end
        DESC: begin
          if (reissue_gives_up) begin
            state <= RETIRE;
          end else if (desc_read_grant) begin
            state <= FORM;
          end
        end
        FORM: begin
          state <= SUM;
        end
        SUM: begin
          state <= PICK;
        end
        PICK: begin
          if (reissue_gives_up) begin
            state <= RETIRE;
          end else if (reissue_fire) begin
            state <= IDLE;
          end
        end
        RETIRE: begin
          if (retire_fire) begin
            state <= GIVEUP;
          end
        end
        GIVEUP: begin
          if (giveup_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign retry_ready = (state == IDLE) & issue_init_done;
  assign desc_read = (state == DESC) & (reissue_count != 2'd3);
  assign desc_read_slot = reissue_entry[TE_SLOT_LO +: 9];

  always_ff @(posedge clk) begin
    if (retry_valid & retry_ready) begin
      reissue_tag <= retry_tag;
    end
    if (state == ENTRY) begin
      reissue_entry <= table_rdata;
    end
  end

  // rebuild the piece from its descriptor
  logic [3:0]  lba_shift;
  logic        whole;
  logic [15:0] offset;
  logic [11:0] length;
  logic [10:0] length_minus_one;
  logic [3:0]  length_bits;

  always_comb begin
    lba_shift = cfg_lba_shift;
    if (lba_shift < 4'd9) begin
      lba_shift = 4'd9;
    end
    if (lba_shift > 4'd12) begin
      lba_shift = 4'd12;
    end
  end

  assign whole = reissue_entry[TE_WHOLE];
  assign offset = reissue_entry[TE_OFFSET_LO +: 16];
  assign length = reissue_entry[TE_LENGTH_LO +: 12];
  assign length_minus_one = 11'(length - 12'd1);

  always_comb begin
    length_bits = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (length_minus_one[i]) begin
        length_bits = 4'(i + 1);
      end
    end
  end

  logic [27:0]  byte_offset;
  logic [16:0]  slba_low;
  logic [28:0]  address_low;
  logic [47:0]  slba_high_next;
  logic [35:0]  address_high_next;
  logic [255:0] reissue_sum;

  assign slba_low = {1'b0, reissue_command[PD_SLBA_LO +: 16]} + {1'b0, offset};
  assign address_low = {1'b0, reissue_command[PD_SGL_LO +: 28]} + {1'b0, byte_offset};
  assign slba_high_next = reissue_command[PD_SLBA_LO + 16 +: 48] + 48'd1;
  assign address_high_next = reissue_command[PD_SGL_LO + 28 +: 36] + 36'd1;

  always_comb begin
    reissue_sum = reissue_command;
    if (~whole) begin
      reissue_sum[PD_SGL_LO +: 28] = address_low[27:0];
      reissue_sum[PD_SGL_LO + 28 +: 36] = address_low[28] ? address_high_next : reissue_command[PD_SGL_LO + 28 +: 36];
      reissue_sum[PD_SGL_LO + 64 +: 24] = 24'({12'd0, length} << lba_shift);
      reissue_sum[PD_SLBA_LO +: 16] = slba_low[15:0];
      reissue_sum[PD_SLBA_LO + 16 +: 48] = slba_low[16] ? slba_high_next : reissue_command[PD_SLBA_LO + 16 +: 48];
    end
  end

  // The descriptor arrives late from the macro, so it is captured first and the address
  // sums are written over the captured copy in the next cycle.
  always_ff @(posedge clk) begin
    if (state == FORM) begin
      reissue_command <= desc_read_data;
    end
    if (state == SUM) begin
      reissue_command <= reissue_sum;
    end
    if (state == DESC) begin
      reissue_class <= whole ? 5'd0 : {1'b0, length_bits} + {1'b0, lba_shift};
      byte_offset <= 28'({12'd0, offset} << lba_shift);
    end
  end

  // hand-backs
  always_ff @(posedge clk) begin
    if (rst) begin
      giveup_valid <= 1'b0;
    end else if (retire_fire) begin
      giveup_valid <= 1'b1;
    end else if (new_handback) begin
      giveup_valid <= 1'b1;
    end else if (giveup_ready) begin
      giveup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_fire) begin
      giveup_tag <= reissue_tag;
      giveup_status <= STATUS_PATHING;
    end else if (new_handback) begin
      giveup_tag <= new_head[9:0];
      giveup_status <= piece_invalid ? STATUS_INVALID_FIELD : STATUS_PATHING;
    end
  end

  // The pending bit of a retried tag is cleared with the reissue, or once the merger has
  // taken the hand-back, so a stale completion cannot slip in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_clear_valid <= 1'b0;
    end else begin
      pending_clear_valid <= reissue_fire | ((state == GIVEUP) & giveup_ready);
    end
    pending_clear_tag <= reissue_tag;
  end

  // output register
  // The wide command register loads whatever candidate is present, so its enable does not
  // wait for the path and tag decisions. It is only looked at when sub_valid is set.
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= new_fire | reissue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (reissue_picking) begin
      sub_command <= reissue_command;
      sub_nlb <= whole ? offset : {5'd0, length_minus_one};
    end else if (piece_valid) begin
      sub_command <= piece_command;
      sub_nlb <= piece_nlb;
    end
    if (reissue_fire) begin
      sub_cid <= {reissue_entry[TE_GEN_LO +: 6] + 6'd1, reissue_tag};
    end else if (new_fire) begin
      sub_cid <= new_head;
    end
  end

  // sub_path is reset so that the port is never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_path <= '0;
    end else if (reissue_fire | new_fire) begin
      sub_path <= select_path;
    end
  end

  always_comb begin
    sub_sqe = '0;
    sub_sqe[31:0] = {sub_cid, sub_command[PD_CDW0_LO +: 16]};
    sub_sqe[63:32] = sub_command[PD_NSID_LO +: 32];
    sub_sqe[319:192] = sub_command[PD_SGL_LO +: 128];
    sub_sqe[383:320] = sub_command[PD_SLBA_LO +: 64];
    sub_sqe[415:384] = {sub_command[PD_FLAGS_LO +: 16], sub_nlb};
  end

  assign issue_event_valid = sub_valid;
  assign issue_event_path = sub_path;

  assign clock_request = rst | pool_busy | piece_valid | retry_valid | free_valid | (state != IDLE)
                       | sub_valid | pending_clear_valid | giveup_valid;

endmodule
