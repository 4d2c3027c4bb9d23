// Parent context, four register file banks with a merger and a release read port
module parent_context
  import iosm_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  input  logic                 merge_read,
  input  logic [SLOT_BITS-1:0] merge_read_slot,
  output logic [63:0]          merge_read_data,

  input  logic                 release_read,
  input  logic [SLOT_BITS-1:0] release_read_slot,
  output logic                 release_read_grant,
  output logic [63:0]          release_read_data,

  input  logic [3:0]           write_enable,
  input  logic [6:0]           write_word,
  input  logic [63:0]          write_data
);

  logic [1:0] merge_bank;
  logic [1:0] release_bank;
  logic [6:0] release_word;
  logic       release_blocked;
  logic [1:0] merge_bank_q;
  logic [1:0] release_bank_q;
  logic [3:0] read_enable;
  logic [6:0] read_word [4];
  logic [63:0] read_data [4];

  assign merge_bank = merge_read_slot[1:0];
  assign release_bank = release_read_slot[1:0];
  assign release_word = release_read_slot[SLOT_BITS-1:2];

  // The merger wins its bank. A release read is also held off while the
  // merger writes the same word, because the macro returns undefined data then.
  assign release_blocked = (merge_read && merge_bank == release_bank) || (write_enable[release_bank] && write_word == release_word);
  assign release_read_grant = release_read && !release_blocked;

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic merge_here;

    assign merge_here = merge_read && merge_bank == bank;
    assign read_enable[bank] = merge_here || (release_read_grant && release_bank == bank);
    assign read_word[bank] = merge_here ? merge_read_slot[SLOT_BITS-1:2] : release_word;

    regfile_128x64 ram (
      .clk      (clk),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .rd_en    (read_enable[bank]),
      .rd_addr  (read_word[bank]),
      .rd_data  (read_data[bank]),
      .wr_en    (write_enable[bank]),
      .wr_addr  (write_word),
      .wr_data  (write_data),
      .wr_mask  ({64{1'b1}})
    );
  end

  // read data by bank
  always_ff @(posedge clk) begin
    merge_bank_q <= merge_bank;
    release_bank_q <= release_bank;
  end

  assign merge_read_data = read_data[merge_bank_q];
  assign release_read_data = read_data[release_bank_q];

endmodule
