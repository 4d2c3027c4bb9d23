// Ingress: host SQE skid buffer and parent slot assignment.
// A parent takes the ring tail {lap, slot} as it is accepted, and host_sqe_ready comes
// straight from a flop that also covers a full ring. The cycle after acceptance, the parent
// descriptor and the release ring entry are written from whichever buffer register took
// the parent, independent of when the splitter takes it.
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

  parent_t incoming;
  parent_t front;
  parent_t spare;
  logic    front_valid;
  logic    spare_valid;
  logic    write_pending;
  logic    write_from_spare;
  logic [9:0] tail;

  // fields kept from the SQE
  always_comb begin
    incoming.slot = tail;
    incoming.qid = host_sqe_qid;
    incoming.cid = host_sqe_data[31:16];
    incoming.nlb = host_sqe_data[399:384];
    incoming.desc[PD_CDW0_LO +: 16] = host_sqe_data[15:0];
    incoming.desc[PD_NSID_LO +: 32] = host_sqe_data[63:32];
    incoming.desc[PD_SGL_LO +: 128] = host_sqe_data[319:192];
    incoming.desc[PD_SLBA_LO +: 64] = host_sqe_data[383:320];
    incoming.desc[PD_FLAGS_LO +: 16] = host_sqe_data[415:400];
  end

  // skid buffer
  logic accept;
  logic hand_off;
  logic front_free;
  logic spare_next;
  logic full_now;
  logic full_after;
  logic [9:0] tail_after;

  assign accept = host_sqe_valid & host_sqe_ready;
  assign hand_off = front_valid & parent_ready;
  assign front_free = ~front_valid | hand_off;
  assign spare_next = ~front_free & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      front_valid <= ~front_free | spare_valid | accept;
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (front_free & spare_valid) begin
      front <= spare;
    end else if (front_free & accept) begin
      front <= incoming;
    end
    if (~front_free & accept) begin
      spare <= incoming;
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
      host_sqe_ready <= ~spare_next & ~(accept ? full_after : full_now);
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
    write_from_spare <= ~front_free;
  end

  assign written = write_from_spare ? spare : front;

  assign desc_write = write_pending;
  assign desc_write_slot = written.slot[8:0];
  assign desc_write_data = written.desc;
  assign ring_write = write_pending;
  assign ring_write_slot = written.slot[8:0];
  assign ring_write_data = {12'd0, written.qid, written.cid};

  assign parent_valid = front_valid;
  assign parent_slot = front.slot;
  assign parent_desc = front.desc;
  assign parent_nlb = front.nlb;

  assign clock_request = rst | host_sqe_valid | front_valid | spare_valid | write_pending | ~host_sqe_ready;

endmodule
