// 256 x 128 single-port SRAM (fakeram_256x128)
module ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic access;
  logic write;
  logic ram_clk;

  assign access = en & ~scan_en;
  assign write = we & access;

  clock_gate gate (
    .clk      (clk),
    .enable   (access),
    .scan_mode(scan_mode),
    .gclk     (ram_clk)
  );

  fakeram_256x128 ram (
    .clk    (ram_clk),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
