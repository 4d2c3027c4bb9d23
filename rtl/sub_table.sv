// Sub-command table, 1,024 x 64 in four single-port banks (bank = tag[9:8])
module sub_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic        clock_request,

  input  logic        merge_table_read,
  input  logic [9:0]  merge_table_tag,
  output logic [63:0] merge_table_data,

  input  logic        table_request,
  input  logic        table_read,
  input  logic        table_write,
  input  logic [9:0]  table_tag,
  input  logic [63:0] table_wdata,
  output logic [63:0] table_rdata
);

  logic        enable [4];
  logic        write [4];
  logic [7:0]  address [4];
  logic [63:0] read_data [4];
  logic [1:0]  merge_bank;
  logic [1:0]  issue_bank;

  // bank ports
  // The issue side never uses the bank that the merger reads in the same cycle. The merger
  // still wins here, so a violation costs the issue side its access, not the merger.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic merge_hit;
      logic issue_hit;
      merge_hit = merge_table_read & (merge_table_tag[9:8] == 2'(b));
      issue_hit = (table_read | table_write) & (table_tag[9:8] == 2'(b));
      enable[b] = merge_hit | issue_hit;
      write[b] = ~merge_hit & table_write;
      address[b] = merge_hit ? merge_table_tag[7:0] : table_tag[7:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ram_256x64 u_ram (
      .clk      (clk),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .en       (enable[b]),
      .we       (write[b]),
      .addr     (address[b]),
      .wdata    (table_wdata),
      .rdata    (read_data[b])
    );
  end

  // read data steering
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_bank <= 2'd0;
      issue_bank <= 2'd0;
    end else begin
      if (merge_table_read) begin
        merge_bank <= merge_table_tag[9:8];
      end
      if (table_read) begin
        issue_bank <= table_tag[9:8];
      end
    end
  end

  assign merge_table_data = read_data[merge_bank];
  assign table_rdata = read_data[issue_bank];

  assign clock_request = rst | merge_table_read | table_request;

endmodule
