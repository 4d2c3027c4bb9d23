// Clock gate cell, held open by scan_mode
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_L gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_mode),
    .GCLK(gclk)
  );

endmodule
