// The merger takes one sub-completion a cycle, round robin from the RDMA
// stream, the TCP stream and the issue unit's hand-backs, and reads its
// sub-command table entry to drop stale completions. The next cycle reads the
// parent context, merges the count and first error and writes the entry back,
// taking the value from a bypass register when the completion right ahead hit
// the same parent. After reset we write every context entry as not started
// before any completion is taken.
module merger
  import iosm_pkg::*;
#(
  parameter int PATHS = 8,
  parameter int PATH_BITS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  output logic                   clock_request,

  input  logic                   rdma_cqe_valid,
  output logic                   rdma_cqe_ready,
  input  logic [127:0]           rdma_cqe_data,
  input  logic                   tcp_cqe_valid,
  output logic                   tcp_cqe_ready,
  input  logic [127:0]           tcp_cqe_data,

  input  logic                   giveup_valid,
  output logic                   giveup_ready,
  input  logic [TAG_BITS-1:0]    giveup_tag,
  input  logic [STATUS_BITS-1:0] giveup_status,

  output logic                   merge_table_read,
  output logic [TAG_BITS-1:0]    merge_table_tag,
  input  logic [63:0]            merge_table_data,

  output logic [TAG_BITS-1:0]    pending_check_tag,
  input  logic                   pending_check_hit,
  output logic                   retry_push_valid,
  output logic [TAG_BITS-1:0]    retry_push_tag,

  output logic                   path_fail_valid,
  output logic [PATH_BITS-1:0]   path_fail_path,
  output logic                   retire_valid,
  output logic [PATH_BITS-1:0]   retire_path,
  output logic                   merge_event_valid,
  output logic [PATH_BITS-1:0]   merge_event_path,
  output logic                   merge_event_error,
  output logic                   merge_event_failure,

  output logic                   free_valid,
  output logic [TAG_BITS-1:0]    free_tag,
  output logic [GEN_BITS-1:0]    free_gen,

  output logic                   done_valid,
  output logic [SLOT_BITS-1:0]   done_slot,
  output logic                   done_error,

  input  logic                   context_read_request,
  input  logic [SLOT_BITS-1:0]   context_read_slot,
  output logic                   context_read_grant,
  output logic [STATUS_BITS-1:0] context_read_status,

  output logic                   merge_init_done
);

  typedef struct packed {
    logic [GEN_BITS-1:0]    gen;
    logic [TAG_BITS-1:0]    tag;
    logic [15:0]            path;
    logic [STATUS_BITS-1:0] status;
  } completion_t;

  localparam int RDMA = 0;
  localparam int TCP = 1;
  localparam int GIVEUP = 2;

  // CQE fields
  function automatic completion_t unpack_cqe(input logic [127:0] cqe);
    unpack_cqe.gen = cqe[111:106];
    unpack_cqe.tag = cqe[105:96];
    unpack_cqe.path = cqe[95:80];
    unpack_cqe.status = cqe[127:113];
  endfunction

  function automatic completion_t unpack_giveup(input logic [TAG_BITS-1:0] tag, input logic [STATUS_BITS-1:0] status);
    unpack_giveup.gen = '0;
    unpack_giveup.tag = tag;
    unpack_giveup.path = '0;
    unpack_giveup.status = status;
  endfunction

  // input registers
  logic [2:0]  input_valid_q;
  completion_t input_q [3];
  logic [2:0]  grant_q;
  logic [2:0]  input_valid;
  logic [1:0]  first_q;
  logic [1:0]  first;
  logic        init_done_q;

  assign rdma_cqe_ready = !input_valid_q[RDMA] || grant_q[RDMA];
  assign tcp_cqe_ready = !input_valid_q[TCP] || grant_q[TCP];
  assign giveup_ready = !input_valid_q[GIVEUP] || grant_q[GIVEUP];

  assign input_valid[RDMA] = rdma_cqe_ready ? rdma_cqe_valid : input_valid_q[RDMA];
  assign input_valid[TCP] = tcp_cqe_ready ? tcp_cqe_valid : input_valid_q[TCP];
  assign input_valid[GIVEUP] = giveup_ready ? giveup_valid : input_valid_q[GIVEUP];

  always_ff @(posedge clk) begin
    if (rdma_cqe_ready && rdma_cqe_valid) input_q[RDMA] <= unpack_cqe(rdma_cqe_data);
    if (tcp_cqe_ready && tcp_cqe_valid) input_q[TCP] <= unpack_cqe(tcp_cqe_data);
    if (giveup_ready && giveup_valid) input_q[GIVEUP] <= unpack_giveup(giveup_tag, giveup_status);
  end

  // Round robin, with the grant decided from the next register contents one
  // cycle ahead, so that the table read and the readys come from flops.
  always_comb begin
    first = first_q;
    if (grant_q[RDMA]) first = 2'd1;
    if (grant_q[TCP]) first = 2'd2;
    if (grant_q[GIVEUP]) first = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= '0;
      grant_q <= '0;
      first_q <= 2'd0;
    end else begin
      input_valid_q <= input_valid;
      first_q <= first;
      if (!init_done_q) begin
        grant_q <= '0;
      end else begin
        unique case (first)
          2'd1: grant_q <= input_valid[TCP] ? 3'b010 : input_valid[GIVEUP] ? 3'b100 : input_valid[RDMA] ? 3'b001 : 3'b000;
          2'd2: grant_q <= input_valid[GIVEUP] ? 3'b100 : input_valid[RDMA] ? 3'b001 : input_valid[TCP] ? 3'b010 : 3'b000;
          default: grant_q <= input_valid[RDMA] ? 3'b001 : input_valid[TCP] ? 3'b010 : input_valid[GIVEUP] ? 3'b100 : 3'b000;
        endcase
      end
    end
  end

  completion_t selected;

  always_comb begin
    selected = input_q[RDMA];
    if (grant_q[TCP]) selected = input_q[TCP];
    if (grant_q[GIVEUP]) selected = input_q[GIVEUP];
  end

  assign merge_table_read = |grant_q;
  assign merge_table_tag = selected.tag;
  assign pending_check_tag = selected.tag;

  // table stage registers
  logic                   table_valid_q;
  logic                   table_giveup_q;
  logic [TAG_BITS-1:0]    table_tag_q;
  logic [GEN_BITS-1:0]    table_gen_q;
  logic [PATH_BITS-1:0]   table_path_q;
  logic                   table_path_legal_q;
  logic [STATUS_BITS-1:0] table_status_q;
  logic                   table_failure_q;
  logic                   table_error_q;
  logic                   table_pending_q;
  logic                   selected_failure;
  logic                   pending_early;

  assign selected_failure = !grant_q[GIVEUP] && selected.status[10:8] == SCT_PATH;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid_q <= 1'b0;
    end else begin
      table_valid_q <= |grant_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant_q) begin
      table_giveup_q <= grant_q[GIVEUP];
      table_tag_q <= selected.tag;
      table_gen_q <= selected.gen;
      table_path_q <= selected.path[PATH_BITS-1:0];
      table_path_legal_q <= selected.path < 16'(PATHS);
      table_status_q <= selected.status;
      table_failure_q <= selected_failure;
      table_error_q <= selected.status != '0 && !selected_failure;
      table_pending_q <= pending_early;
    end
  end

  // table entry fields
  logic [SLOT_BITS-1:0] entry_slot;
  logic                 entry_lap;
  logic [GEN_BITS-1:0]  entry_gen;
  logic [3:0]           entry_path;
  logic                 entry_last;
  logic [11:0]          entry_count;

  assign entry_slot = merge_table_data[TE_SLOT_LO +: SLOT_BITS];
  assign entry_lap = merge_table_data[TE_LAP];
  assign entry_gen = merge_table_data[TE_GEN_LO +: GEN_BITS];
  assign entry_path = merge_table_data[TE_PATH_LO +: 4];
  assign entry_last = merge_table_data[TE_LAST];
  assign entry_count = merge_table_data[TE_COUNT_LO +: 12];

  // drop checks
  logic merge_valid_q;
  logic merge_failure_q;
  logic [TAG_BITS-1:0] merge_tag_q;
  logic [SLOT_BITS-1:0] merge_slot_q;
  logic pending_ahead;
  logic stale;
  logic accept;
  logic bypass;

  // The pending bit is looked up one cycle early. A failure that is merged
  // in that cycle or the next sets its bit too late to be seen, so both are
  // compared here. A bit cleared meanwhile needs no care, because the
  // reissued sub-command cannot have completed yet.
  assign pending_early = pending_check_hit || (merge_valid_q && merge_failure_q && merge_tag_q == selected.tag);
  assign pending_ahead = merge_valid_q && merge_failure_q && merge_tag_q == table_tag_q;

  assign stale = entry_gen != table_gen_q || !table_path_legal_q || entry_path != 4'(table_path_q) || table_pending_q || pending_ahead;
  assign accept = table_valid_q && (table_giveup_q || !stale);

  // same parent as the merge ahead
  assign bypass = merge_valid_q && merge_slot_q == entry_slot;

  // merge stage registers
  logic                   merge_giveup_q;
  logic [GEN_BITS-1:0]    merge_gen_q;
  logic [PATH_BITS-1:0]   merge_path_q;
  logic [STATUS_BITS-1:0] merge_status_q;
  logic                   merge_error_q;
  logic                   merge_lap_q;
  logic                   merge_last_q;
  logic [11:0]            merge_count_q;
  logic                   merge_bypass_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      merge_giveup_q <= table_giveup_q;
      merge_failure_q <= table_failure_q;
      merge_tag_q <= table_tag_q;
      merge_gen_q <= entry_gen;
      merge_path_q <= table_path_q;
      merge_status_q <= table_status_q;
      merge_error_q <= table_error_q;
      merge_slot_q <= entry_slot;
      merge_lap_q <= entry_lap;
      merge_last_q <= entry_last;
      merge_count_q <= entry_count;
      merge_bypass_q <= bypass;
    end
  end

  // parent context
  logic [63:0] context_data;
  logic [63:0] release_data;
  logic [63:0] bypass_q;
  logic [3:0]  write_enable;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] merged_entry;
  logic [6:0]  sweep_word_q;

  parent_context contexts (
    .clk               (clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .merge_read        (table_valid_q && !bypass),
    .merge_read_slot   (entry_slot),
    .merge_read_data   (context_data),
    .release_read      (context_read_request),
    .release_read_slot (context_read_slot),
    .release_read_grant(context_read_grant),
    .release_read_data (release_data),
    .write_enable      (write_enable),
    .write_word        (write_word),
    .write_data        (write_data)
  );

  assign context_read_status = release_data[PC_STATUS_LO +: STATUS_BITS];

  // merge
  logic [63:0]            current;
  logic                   fresh;
  logic                   counted;
  logic                   known;
  logic [11:0]            count;
  logic [12:0]            merged_before;
  logic                   error_before;
  logic                   error;
  logic [STATUS_BITS-1:0] status;
  logic                   parent_done;

  assign current = merge_bypass_q ? bypass_q : context_data;
  assign fresh = !current[PC_STARTED] || current[PC_LAP] != merge_lap_q;
  assign counted = !merge_failure_q;

  assign known = (!fresh && current[PC_KNOWN]) || (counted && merge_last_q);
  assign count = counted && merge_last_q ? merge_count_q : current[PC_COUNT_LO +: 12];
  assign merged_before = fresh ? '0 : current[PC_MERGED_LO +: 13];
  assign error_before = !fresh && current[PC_ERROR];
  assign error = error_before || merge_error_q;
  assign status = error_before ? current[PC_STATUS_LO +: STATUS_BITS] : merge_status_q & {STATUS_BITS{merge_error_q}};

  // The count holds the number of pieces minus 1, so the parent is complete
  // when the count before this merge equals it.
  assign parent_done = merge_valid_q && counted && known && merged_before == {1'b0, count};

  always_comb begin
    merged_entry = '0;
    merged_entry[PC_LAP] = merge_lap_q;
    merged_entry[PC_STARTED] = 1'b1;
    merged_entry[PC_KNOWN] = known;
    merged_entry[PC_COUNT_LO +: 12] = count;
    merged_entry[PC_MERGED_LO +: 13] = merged_before + 13'(counted);
    merged_entry[PC_ERROR] = error;
    merged_entry[PC_STATUS_LO +: STATUS_BITS] = status;
  end

  always_ff @(posedge clk) begin
    if (merge_valid_q) bypass_q <= merged_entry;
  end

  // write-back, or the sweep after reset
  always_comb begin
    if (!init_done_q) begin
      write_enable = 4'b1111;
      write_word = sweep_word_q;
      write_data = '0;
    end else begin
      write_enable = {3'b000, merge_valid_q} << merge_slot_q[1:0];
      write_word = merge_slot_q[SLOT_BITS-1:2];
      write_data = merged_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_word_q <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      sweep_word_q <= sweep_word_q + 7'd1;
      init_done_q <= &sweep_word_q;
    end
  end

  assign merge_init_done = init_done_q;

  // completed parent
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= parent_done;
    end
  end

  always_ff @(posedge clk) begin
    if (parent_done) begin
      done_slot <= merge_slot_q;
      done_error <= error;
    end
  end

  // events for the other units
  assign retry_push_valid = merge_valid_q && merge_failure_q;
  assign retry_push_tag = merge_tag_q;
  assign path_fail_valid = merge_valid_q && merge_failure_q;
  assign path_fail_path = merge_path_q;
  assign retire_valid = merge_valid_q && !merge_giveup_q;
  assign retire_path = merge_path_q;
  assign merge_event_valid = merge_valid_q && !merge_giveup_q;
  assign merge_event_path = merge_path_q;
  assign merge_event_error = merge_error_q;
  assign merge_event_failure = merge_failure_q;
  assign free_valid = merge_valid_q && !merge_failure_q;
  assign free_tag = merge_tag_q;
  assign free_gen = merge_gen_q + 6'd1;

  assign clock_request = rst || !init_done_q || rdma_cqe_valid || tcp_cqe_valid || giveup_valid || |input_valid_q || table_valid_q || merge_valid_q || done_valid || context_read_request;

endmodule
