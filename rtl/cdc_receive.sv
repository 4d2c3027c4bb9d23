// Receiving side of a two-phase request and acknowledge crossing
module cdc_receive #(
  parameter int WIDTH = 1,
  parameter int RESTART_CYCLES = 10
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             req,
  input  logic [WIDTH-1:0] data,
  output logic             ack,

  input  logic             receive_ready,
  output logic             receive_valid,
  output logic [WIDTH-1:0] receive_data
);

  localparam int COUNT_BITS = $clog2(RESTART_CYCLES + 1);

  logic                  req_seen;
  logic [COUNT_BITS-1:0] restart;
  logic                  capture;

  sync_2ff #(.WIDTH(1)) req_sync (
    .clk(clk),
    .rst(rst),
    .d  (req),
    .q  (req_seen)
  );

  assign capture = (restart == '0) & (req_seen != ack) & receive_ready;

  // After our own reset the sender may have seen our last ack just before the
  // reset and be about to load new data. We wait RESTART_CYCLES so that any
  // such load has settled before the first capture.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      restart <= COUNT_BITS'(RESTART_CYCLES);
      receive_valid <= 1'b0;
      receive_data <= '0;
    end else begin
      receive_valid <= capture;

      if (restart != '0) begin
        restart <= restart - 1'b1;
      end

      if (capture) begin
        ack <= req_seen;
        receive_data <= data;
      end
    end
  end

endmodule
