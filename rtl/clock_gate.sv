// Clock gate cell, held open by scan_mode
// The x2 drive keeps the SRAM clock pin, which its gate drives alone, under
// the slew limit at SS.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  ICGx2_ASAP7_75t_L gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_mode),
    .GCLK(gclk)
  );

endmodule
