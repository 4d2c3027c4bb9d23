// Thermal sensor model: code = +tsense_code (default 512) plus signed trim, valid every +tsense_period cycles (default 64)
module thermal_sensor (
  input            clk,
  input            enable,
  input      [5:0] trim,
  output reg [9:0] code,
  output reg       valid
);

  // A testbench may also change the reading at run time by writing
  // thermal_sensor.reading hierarchically.
  integer reading;
  integer period;
  integer count;
  integer trimmed;

  initial begin
    if (!$value$plusargs("tsense_code=%d", reading)) begin
      reading = 512;
    end
    if (!$value$plusargs("tsense_period=%d", period)) begin
      period = 64;
    end
    if (period < 2) begin
      period = 2;
    end
    count = 0;
    code = 10'd0;
    valid = 1'b0;
  end

  // trim is two's complement, one code step per count
  always @(*) begin
    trimmed = reading + $signed({{26{trim[5]}}, trim});
    if (trimmed < 0) begin
      trimmed = 0;
    end
    if (trimmed > 1023) begin
      trimmed = 1023;
    end
  end

  // Outputs change on the edge without delay. The Liberty views carry the
  // 1.8 ns clock-to-output time.
  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (count == period - 1) begin
        count <= 0;
        code <= trimmed[9:0];
        valid <= 1'b1;
      end else begin
        count <= count + 1;
        valid <= 1'b0;
      end
    end else if (enable === 1'b0) begin
      count <= 0;
      valid <= 1'b0;
    end else begin
      count <= 0;
      code <= 10'bx;
      valid <= 1'bx;
    end
  end

endmodule
