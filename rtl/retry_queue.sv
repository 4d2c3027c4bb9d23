// The retry queue holds failed sub-command tags until the issue unit reissues
// them. The oldest tags sit in an 8-entry flop FIFO and newer ones in the
// retry SRAM, so a push never waits for the single SRAM port. When a push
// finds both full we enter overflow mode, in which a retry is recorded only in
// the pending vector, and once the queue has drained we scan the vector.
module retry_queue
  import iosm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                scan_mode,
  output logic                clock_request,

  input  logic                retry_push_valid,
  input  logic [TAG_BITS-1:0] retry_push_tag,

  input  logic [TAG_BITS-1:0] pending_check_tag,
  output logic                pending_check_hit,
  input  logic                pending_clear_valid,
  input  logic [TAG_BITS-1:0] pending_clear_tag,

  output logic                retry_valid,
  input  logic                retry_ready,
  output logic [TAG_BITS-1:0] retry_tag
);

  localparam int FIFO_DEPTH = 8;
  localparam int SRAM_DEPTH = 256;

  // pending vector
  logic [TAGS-1:0] pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (retry_push_valid && retry_push_tag == TAG_BITS'(tag)) begin
          pending_q[tag] <= 1'b1;
        end else if (pending_clear_valid && pending_clear_tag == TAG_BITS'(tag)) begin
          pending_q[tag] <= 1'b0;
        end
      end
    end
  end

  assign pending_check_hit = pending_q[pending_check_tag];

  // where a push goes
  logic       overflow_q;
  logic [3:0] fifo_count_q;
  logic [8:0] sram_count_q;
  logic       refill_pending_q;
  logic       push_to_fifo;
  logic       push_to_sram;
  logic       push_lost;

  // A push goes to the FIFO only while the SRAM holds nothing older, which
  // keeps the queue in order.
  assign push_to_fifo = retry_push_valid && !overflow_q && sram_count_q == '0 && !refill_pending_q && fifo_count_q != 4'(FIFO_DEPTH);
  assign push_to_sram = retry_push_valid && !overflow_q && !push_to_fifo && sram_count_q != 9'(SRAM_DEPTH);
  assign push_lost = retry_push_valid && !overflow_q && !push_to_fifo && !push_to_sram;

  // retry SRAM, pushes take the port first
  logic [7:0]  sram_head_q;
  logic [7:0]  sram_tail;
  logic        refill;
  logic [31:0] sram_data;

  assign sram_tail = sram_head_q + sram_count_q[7:0];
  assign refill = sram_count_q != '0 && !push_to_sram && fifo_count_q + 4'(refill_pending_q) != 4'(FIFO_DEPTH);

  ram_256x32 sram (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .en       (push_to_sram || refill),
    .we       (push_to_sram),
    .addr     (push_to_sram ? sram_tail : sram_head_q),
    .wdata    ({22'b0, retry_push_tag}),
    .rdata    (sram_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_head_q <= '0;
      sram_count_q <= '0;
      refill_pending_q <= 1'b0;
    end else begin
      sram_head_q <= sram_head_q + 8'(refill);
      sram_count_q <= sram_count_q + 9'(push_to_sram) - 9'(refill);
      refill_pending_q <= refill;
    end
  end

  // FIFO
  logic [TAG_BITS-1:0] fifo_q [FIFO_DEPTH];
  logic [2:0]          fifo_head_q;
  logic [2:0]          fifo_tail;
  logic                fifo_write;
  logic                fifo_pop;
  logic                scan_offer_q;
  logic [TAG_BITS-1:0] scan_tag_q;

  assign fifo_tail = fifo_head_q + fifo_count_q[2:0];
  assign fifo_write = push_to_fifo || refill_pending_q;
  assign fifo_pop = retry_ready && fifo_count_q != '0;

  always_ff @(posedge clk) begin
    if (fifo_write) fifo_q[fifo_tail] <= push_to_fifo ? retry_push_tag : sram_data[TAG_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head_q <= '0;
      fifo_count_q <= '0;
    end else begin
      fifo_head_q <= fifo_head_q + 3'(fifo_pop);
      fifo_count_q <= fifo_count_q + 4'(fifo_write) - 4'(fifo_pop);
    end
  end

  // offers
  assign retry_valid = fifo_count_q != '0 || scan_offer_q;
  assign retry_tag = scan_offer_q ? scan_tag_q : fifo_q[fifo_head_q];

  // Tags handed over but not yet reissued still have their pending bits set.
  // A scan pass starts only when this count is zero, or it would offer them
  // a second time.
  logic [TAG_BITS:0] offered_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q <= '0;
    end else begin
      offered_q <= offered_q + (TAG_BITS+1)'(retry_valid && retry_ready) - (TAG_BITS+1)'(pending_clear_valid);
    end
  end

  // Pending vector scan, 32 words of 32 bits. The word is picked with a
  // one-hot pointer, which keeps the 1,024 bit select shallow.
  logic        scanning_q;
  logic        dirty_q;
  logic [4:0]  scan_word_q;
  logic [31:0] scan_select_q;
  logic [31:0] scan_bits;
  logic [4:0]  scan_bit_q;
  logic        queue_empty;
  logic        pass_start;
  logic        search;
  logic [31:0] candidates;
  logic        found;
  logic [4:0]  found_bit;
  logic        word_done;
  logic        pass_end;

  assign queue_empty = fifo_count_q == '0 && sram_count_q == '0 && !refill_pending_q;
  assign pass_start = overflow_q && !scanning_q && queue_empty && offered_q == '0 && !scan_offer_q;
  assign search = scanning_q && (!scan_offer_q || retry_ready);
  assign candidates = scan_bits & ({32{1'b1}} << scan_bit_q);
  assign found = search && candidates != '0;
  assign word_done = search && (!found || found_bit == 5'd31);
  assign pass_end = word_done && scan_select_q[31];

  always_comb begin
    scan_bits = '0;
    for (int word = 0; word < 32; word++) begin
      if (scan_select_q[word]) scan_bits = scan_bits | pending_q[word*32 +: 32];
    end
  end

  always_comb begin
    found_bit = '0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (candidates[bit_index]) found_bit = 5'(bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q <= 1'b0;
      scanning_q <= 1'b0;
      dirty_q <= 1'b0;
      scan_word_q <= '0;
      scan_select_q <= 32'd1;
      scan_bit_q <= '0;
      scan_offer_q <= 1'b0;
    end else begin
      if (push_lost) overflow_q <= 1'b1;

      if (pass_start) begin
        scanning_q <= 1'b1;
        dirty_q <= 1'b0;
        scan_word_q <= '0;
        scan_select_q <= 32'd1;
        scan_bit_q <= '0;
      end else if (search) begin
        if (word_done) begin
          scan_word_q <= scan_word_q + 5'd1;
          scan_select_q <= {scan_select_q[30:0], scan_select_q[31]};
          scan_bit_q <= '0;
        end else begin
          scan_bit_q <= found_bit + 5'd1;
        end
      end

      // A retry pushed during the pass may sit behind the scan, so the pass
      // counts as clean only without pushes and without finds.
      if (overflow_q && !pass_start && (retry_push_valid || found)) dirty_q <= 1'b1;

      if (pass_end) begin
        scanning_q <= 1'b0;
        if (!dirty_q && !found && !retry_push_valid) overflow_q <= 1'b0;
      end

      if (found) begin
        scan_offer_q <= 1'b1;
      end else if (retry_ready) begin
        scan_offer_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) scan_tag_q <= {scan_word_q, found_bit};
  end

  assign clock_request = rst || retry_push_valid || pending_clear_valid || fifo_count_q != '0 || sram_count_q != '0 || refill_pending_q || overflow_q || scan_offer_q;

endmodule
