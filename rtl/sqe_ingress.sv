// Ingress: host SQE skid buffer and parent slot assignment.
// The skid buffer is a two-entry queue addressed by pointers, so the splitter's take only
// flips a read pointer and never reaches the 300-bit entries. A parent takes the ring tail
// {lap, slot} as it is accepted, and host_sqe_ready comes straight from a flop that also
// covers a full ring. The cycle after acceptance, the parent descriptor and the release
// ring entry are written from the entry that took the parent.
module sqe_ingress
  import iosm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  output logic         clock_request,

  input  logic         host_sqe_valid,
  output logic         host_sqe_ready,
  input  logic [511:0] host_sqe_data,
  input  logic [3:0]   host_sqe_qid,

  input  logic [9:0]   release_head,

  output logic         parent_valid,
  input  logic         parent_ready,
  output logic [9:0]   parent_slot,
  output logic [255:0] parent_desc,
  output logic [15:0]  parent_nlb,

  output logic         desc_write,
  output logic [8:0]   desc_write_slot,
  output logic [255:0] desc_write_data,

  output logic         ring_write,
  output logic [8:0]   ring_write_slot,
  output logic [31:0]  ring_write_data
);

  typedef struct packed {
    logic [9:0]   slot;
    logic [3:0]   qid;
    logic [15:0]  cid;
    logic [15:0]  nlb;
    logic [255:0] desc;
  } parent_t;

  parent_t    incoming;
  parent_t    entries [2];
  logic [1:0] queued;
  logic       write_index;
  logic       read_index;
  logic       write_pending;
  logic       written_index;
  logic [9:0] tail;

  // fields kept from the SQE
  always_comb begin
    incoming.slot = tail;
    incoming.qid = host_sqe_qid;
    incoming.cid = host_sqe_data[31:16];
    incoming.nlb = host_sqe_data[399:384];
    // descriptor layout: CDW12 flags, SLBA, SGL descriptor, NSID, CDW0[15:0]
    incoming.desc = {host_sqe_data[415:400], host_sqe_data[383:320], host_sqe_data[319:192], host_sqe_data[63:32], host_sqe_data[15:0]};
  end

  // skid buffer
  logic       accept;
  logic       hand_off;
  logic [1:0] queued_next;
  logic       full_now;
  logic       full_after;
  logic [9:0] tail_after;

  assign accept = host_sqe_valid & host_sqe_ready;
  assign hand_off = parent_valid & parent_ready;
  assign queued_next = queued + {1'b0, accept} - {1'b0, hand_off};

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      queued <= queued_next;
      if (accept) begin
        write_index <= ~write_index;
      end
      if (hand_off) begin
        read_index <= ~read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_index] <= incoming;
    end
  end

  // ring tail and ready
  // The ring is full when the tail is 512 ahead of the release head, that is when the slots
  // match and the laps differ. Both outcomes of this cycle's acceptance are compared ahead.
  assign tail_after = tail + 10'd1;
  assign full_now = (tail[8:0] == release_head[8:0]) & (tail[9] != release_head[9]);
  assign full_after = (tail_after[8:0] == release_head[8:0]) & (tail_after[9] != release_head[9]);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      host_sqe_ready <= 1'b1;
    end else begin
      if (accept) begin
        tail <= tail_after;
      end
      host_sqe_ready <= (queued_next != 2'd2) & ~(accept ? full_after : full_now);
    end
  end

  // descriptor and release ring writes
  parent_t written;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept;
    end
    written_index <= write_index;
  end

  assign written = entries[written_index];

  assign desc_write = write_pending;
  assign desc_write_slot = written.slot[8:0];
  assign desc_write_data = written.desc;
  assign ring_write = write_pending;
  assign ring_write_slot = written.slot[8:0];
  assign ring_write_data = {12'd0, written.qid, written.cid};

  parent_t oldest;

  assign oldest = entries[read_index];
  assign parent_valid = queued != 2'd0;
  assign parent_slot = oldest.slot;
  assign parent_desc = oldest.desc;
  assign parent_nlb = oldest.nlb;

  assign clock_request = rst | host_sqe_valid | (queued != 2'd0) | write_pending | ~host_sqe_ready;

endmodule
