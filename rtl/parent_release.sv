// Release returns parent completions to the host in ring order. The merger
// sets a slot's done bit, and its error bit for a failed parent, and we fetch
// the ring entry (and for a failed parent the first error from the context)
// as soon as the next slot in order is done. Fetched parents wait in a
// three-entry queue whose head is the host CQE register, so one parent can
// leave every cycle.
module parent_release
  import iosm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  output logic                   clock_request,

  input  logic                   done_valid,
  input  logic [SLOT_BITS-1:0]   done_slot,
  input  logic                   done_error,

  output logic                   ring_read,
  output logic [SLOT_BITS-1:0]   ring_slot,
  input  logic [31:0]            ring_data,

  output logic                   context_read_request,
  output logic [SLOT_BITS-1:0]   context_read_slot,
  input  logic                   context_read_grant,
  input  logic [STATUS_BITS-1:0] context_read_status,

  output logic                   host_cqe_valid,
  input  logic                   host_cqe_ready,
  output logic [127:0]           host_cqe_data,

  output logic [SLOT_BITS:0]     release_head
);

  typedef struct packed {
    logic [STATUS_BITS-1:0] status;
    logic [3:0]             qid;
    logic [15:0]            cid;
  } parent_t;

  // done and error bits
  logic [SLOTS-1:0]     done_q;
  logic [SLOTS-1:0]     error_q;
  logic [SLOT_BITS-1:0] fetch_slot_q;
  logic                 fetch;
  logic                 clear_q;
  logic [SLOT_BITS-1:0] clear_slot_q;

  // The done bit of a fetched slot is cleared one cycle late, which keeps the
  // fetch decision off the 512 bit enables. The fetch pointer has moved on by
  // then, and the slot is not reused before the host takes its CQE.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) clear_slot_q <= fetch_slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (done_valid && done_slot == SLOT_BITS'(slot)) begin
          done_q[slot] <= 1'b1;
        end else if (clear_q && clear_slot_q == SLOT_BITS'(slot)) begin
          done_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (done_valid && done_slot == SLOT_BITS'(slot)) error_q[slot] <= done_error;
      end
    end
  end

  // Done flag of the next slot in order. We keep it in a flop and look one
  // slot ahead, because a 512 to 1 lookup plus the context grant round trip
  // would not fit the cycle. A done from the merger in this cycle counts too.
  logic [SLOT_BITS-1:0] next_slot_q;
  logic window_done_q;
  logic window_error_q;
  logic set_here;
  logic set_next;
  logic fetch_done;
  logic fetch_error;
  logic [1:0] buffer_count_q;
  logic output_valid_q;
  logic arriving_q;
  logic arriving_error_q;
  logic room;
  logic attempt;

  assign set_here = done_valid && done_slot == fetch_slot_q;
  assign set_next = done_valid && done_slot == next_slot_q;
  assign fetch_done = window_done_q || set_here;
  assign fetch_error = window_done_q ? window_error_q : done_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_done_q <= 1'b0;
    end else if (fetch) begin
      window_done_q <= done_q[next_slot_q] || set_next;
    end else begin
      window_done_q <= fetch_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      window_error_q <= set_next ? done_error : error_q[next_slot_q];
    end else begin
      window_error_q <= fetch_error;
    end
  end

  // Room is counted from flops only, so the ring read does not wait for
  // host_cqe_ready. Three places cover one fetch a cycle.
  assign room = 3'(output_valid_q) + 3'(buffer_count_q) + 3'(arriving_q) < 3'd3;
  assign attempt = fetch_done && room;

  // A refused context read repeats both reads in the next cycle.
  assign ring_read = attempt;
  assign ring_slot = fetch_slot_q;
  assign context_read_request = attempt && fetch_error;
  assign context_read_slot = fetch_slot_q;
  assign fetch = attempt && (!fetch_error || context_read_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_slot_q <= '0;
      next_slot_q <= SLOT_BITS'(1);
      arriving_q <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_slot_q <= next_slot_q;
        next_slot_q <= next_slot_q + SLOT_BITS'(1);
      end
      arriving_q <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) arriving_error_q <= fetch_error;
  end

  // fetched parent
  parent_t arriving;

  assign arriving.status = arriving_error_q ? context_read_status : '0;
  assign arriving.qid = ring_data[19:16];
  assign arriving.cid = ring_data[15:0];

  // host CQE register and two buffer entries behind it
  parent_t output_q;
  parent_t buffer_q [2];
  logic    pop;
  logic    output_free;
  logic    from_buffer;
  logic    to_output;
  logic    to_buffer;
  logic    buffer_place;

  assign pop = output_valid_q && host_cqe_ready;
  assign output_free = !output_valid_q || pop;
  assign from_buffer = output_free && buffer_count_q != '0;
  assign to_output = output_free && buffer_count_q == '0 && arriving_q;
  assign to_buffer = arriving_q && !to_output;
  assign buffer_place = buffer_count_q[1] || (buffer_count_q[0] && !from_buffer);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid_q <= 1'b0;
      buffer_count_q <= '0;
    end else begin
      output_valid_q <= !output_free || from_buffer || to_output;
      buffer_count_q <= buffer_count_q + 2'(to_buffer) - 2'(from_buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) begin
      output_q <= buffer_q[0];
    end else if (to_output) begin
      output_q <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) buffer_q[0] <= buffer_q[1];
    if (to_buffer) buffer_q[buffer_place] <= arriving;
  end

  // parent CQE
  assign host_cqe_valid = output_valid_q;
  assign host_cqe_data = {output_q.status, 1'b0, output_q.cid, 12'b0, output_q.qid, 16'b0, 64'b0};

  // slot freed by the host handshake
  logic [SLOT_BITS:0] head_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
    end else begin
      head_q <= head_q + (SLOT_BITS+1)'(pop);
    end
  end

  assign release_head = head_q;

  assign clock_request = rst || done_valid || fetch_done || clear_q || arriving_q || output_valid_q || buffer_count_q != '0;

endmodule
