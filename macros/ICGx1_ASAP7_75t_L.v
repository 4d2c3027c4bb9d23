// Simulation model of the ASAP7 clock gate ICGx1_ASAP7_75t_L, from its Liberty statetable
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // latch open while CLK is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enabled = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enabled;

endmodule
