// 128 x 64 register file with bit write mask (fakeregfile_128x64)
module regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read;
  logic write;
  logic ram_clk;

  assign read = rd_en & ~scan_en;
  assign write = wr_en & ~scan_en;

  clock_gate gate (
    .clk      (clk),
    .enable   (read | write),
    .scan_mode(scan_mode),
    .gclk     (ram_clk)
  );

  fakeregfile_128x64 ram (
    .rclk     (ram_clk),
    .ren_in   (read),
    .raddr_in (rd_addr),
    .rdata_out(rd_data),
    .wclk     (ram_clk),
    .wen_in   (write),
    .waddr_in (wr_addr),
    .wdata_in (wr_data),
    .wmask_in (wr_mask)
  );

endmodule
