// Sending side of a two-phase request and acknowledge crossing
module cdc_send #(
  parameter int WIDTH = 1,
  parameter int RESTART_CYCLES = 6
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             send_valid,
  output logic             send_ready,
  input  logic [WIDTH-1:0] send_data,

  output logic             req,
  output logic [WIDTH-1:0] data,
  input  logic             ack
);

  localparam int COUNT_BITS = $clog2(RESTART_CYCLES + 1);

  logic                  ack_seen;
  logic [COUNT_BITS-1:0] restart;
  logic                  start;

  sync_2ff #(.WIDTH(1)) ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (ack),
    .q  (ack_seen)
  );

  // A transfer is open while req and the returned ack differ.
  assign send_ready = (restart == '0) & (ack_seen == req);
  assign start = send_valid & send_ready & ~rst;

  // After our own reset the far side may still capture the old request, and
  // its ack may still be on the way. We wait RESTART_CYCLES (four far cycles
  // plus three own) before trusting ack_seen or touching data.
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      restart <= COUNT_BITS'(RESTART_CYCLES);
    end else if (restart != '0) begin
      restart <= restart - 1'b1;
    end else if (start) begin
      req <= ~req;
    end
  end

  // Data has no reset, so it stays stable for a capture that is still in
  // flight when this side is reset.
  always_ff @(posedge clk) begin
    if (start) begin
      data <= send_data;
    end
  end

endmodule
