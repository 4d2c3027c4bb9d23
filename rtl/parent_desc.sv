// Parent descriptors, 512 x 256 in two banks of two single-port macros (bank = slot[0])
module parent_desc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic         clock_request,

  input  logic         desc_write,
  input  logic [8:0]   desc_write_slot,
  input  logic [255:0] desc_write_data,

  input  logic         desc_read,
  input  logic [8:0]   desc_read_slot,
  output logic         desc_read_grant,
  output logic [255:0] desc_read_data
);

  logic         enable [2];
  logic [7:0]   address [2];
  logic         write [2];
  logic [255:0] read_data [2];
  logic         read_bank;

  // bank ports, the ingress write first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic write_hit;
      logic read_hit;
      write_hit = desc_write & (desc_write_slot[0] == 1'(b));
      read_hit = desc_read & (desc_read_slot[0] == 1'(b));
      enable[b] = write_hit | read_hit;
      write[b] = write_hit;
      address[b] = write_hit ? desc_write_slot[8:1] : desc_read_slot[8:1];
    end
  end

  assign desc_read_grant = desc_read & ~(desc_write & (desc_write_slot[0] == desc_read_slot[0]));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      ram_256x128 u_ram (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_mode(scan_mode),
        .en       (enable[b]),
        .we       (write[b]),
        .addr     (address[b]),
        .wdata    (desc_write_data[128 * h +: 128]),
        .rdata    (read_data[b][128 * h +: 128])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (desc_read_grant) begin
      read_bank <= desc_read_slot[0];
    end
  end

  assign desc_read_data = read_data[read_bank];

  assign clock_request = rst | desc_write | desc_read;

endmodule
