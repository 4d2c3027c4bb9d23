// Release ring: queue ID and command ID of each parent slot, read back by release.
// Two register files hold the 512 entries (macro = slot[0], half = slot[1], word = slot[8:2]).
// A write that lands on the word release is reading in that cycle would make the read
// undefined, so the write is parked in a one-entry buffer per macro and retried. A read of
// a parked slot is answered from the buffer.
module release_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic        clock_request,

  input  logic        ring_write,
  input  logic [8:0]  ring_write_slot,
  input  logic [31:0] ring_write_data,

  input  logic        ring_read,
  input  logic [8:0]  ring_slot,
  output logic [31:0] ring_data
);

  logic        parked_valid [2];
  logic [8:0]  parked_slot [2];
  logic [31:0] parked_data [2];

  logic        write_enable [2];
  logic [8:0]  write_slot [2];
  logic [31:0] write_entry [2];
  logic [63:0] read_data [2];
  logic        park_new [2];
  logic        parked_done [2];

  logic        read_macro;
  logic        read_half;
  logic        bypass;
  logic [31:0] bypass_data;

  // write choice per macro
  // Of a parked write and a new one, at most one can hit the word being read, because the
  // other half of that word is the slot being read.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic new_hit;
      logic read_hit;
      logic parked_blocked;
      logic new_blocked;
      new_hit = ring_write & (ring_write_slot[0] == 1'(m));
      read_hit = ring_read & (ring_slot[0] == 1'(m));
      parked_blocked = read_hit & (parked_slot[m][8:2] == ring_slot[8:2]);
      new_blocked = read_hit & (ring_write_slot[8:2] == ring_slot[8:2]);
      write_enable[m] = 1'b0;
      write_slot[m] = ring_write_slot;
      write_entry[m] = ring_write_data;
      park_new[m] = 1'b0;
      parked_done[m] = 1'b0;
      if (parked_valid[m] & ~parked_blocked) begin
        write_enable[m] = 1'b1;
        write_slot[m] = parked_slot[m];
        write_entry[m] = parked_data[m];
        parked_done[m] = 1'b1;
        park_new[m] = new_hit;
      end else if (new_hit) begin
        write_enable[m] = ~new_blocked;
        park_new[m] = new_blocked;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (rst) begin
        parked_valid[m] <= 1'b0;
      end else if (park_new[m]) begin
        parked_valid[m] <= 1'b1;
      end else if (parked_done[m]) begin
        parked_valid[m] <= 1'b0;
      end
      if (park_new[m]) begin
        parked_slot[m] <= ring_write_slot;
        parked_data[m] <= ring_write_data;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_ring_ram
    regfile_128x64 u_ram (
      .clk      (clk),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .rd_en    (ring_read & (ring_slot[0] == 1'(m))),
      .rd_addr  (ring_slot[8:2]),
      .rd_data  (read_data[m]),
      .wr_en    (write_enable[m]),
      .wr_addr  (write_slot[m][8:2]),
      .wr_data  ({2{write_entry[m]}}),
      .wr_mask  (write_slot[m][1] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff})
    );
  end

  // read data, or the parked entry
  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro <= 1'b0;
      read_half <= 1'b0;
      bypass <= 1'b0;
    end else if (ring_read) begin
      read_macro <= ring_slot[0];
      read_half <= ring_slot[1];
      bypass <= parked_valid[ring_slot[0]] & (parked_slot[ring_slot[0]] == ring_slot);
    end
    if (ring_read) begin
      bypass_data <= parked_data[ring_slot[0]];
    end
  end

  assign ring_data = bypass ? bypass_data : read_data[read_macro][32 * read_half +: 32];

  assign clock_request = rst | ring_write | ring_read | parked_valid[0] | parked_valid[1];

endmodule
