// Reset synchronizer of one clock domain
module reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_reset,
  output logic logic_reset
);

  logic first;
  logic second;
  logic third;

  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
    third <= second;
  end

  // The port reset takes the second stage so that the port-enable flops
  // clear one edge before the logic. The logic reset comes straight from a
  // flop because it has the large fanout, and both release on the same edge.
  assign port_reset = scan_mode ? ~rst_n : (second | third);
  assign logic_reset = scan_mode ? ~rst_n : third;

endmodule
