// Simulation model of fakeregfile_128x64, a 128 x 64 1R1W register file with bit write mask
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer word;

  // Same-word reads and writes on one edge, counted for the testbench
  integer collisions;

  initial begin
    collisions = 0;
  end

  // write, mask bit 1 = write
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      $display("%t %m: unknown write control (wen_in %b, waddr_in %h)", $time, wen_in, waddr_in);
      for (word = 0; word < 128; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end
  end

  // Read data goes X after every rclk edge that is not a clean read, and when
  // the same word is written on that edge, because the macro does not define
  // the data then.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wclk === 1'b1 && wen_in !== 1'b0 && waddr_in === raddr_in) begin
        collisions <= collisions + 1;
        $display("%t %m: read and write of word %0d on one edge", $time, raddr_in);
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      if (ren_in !== 1'b0) begin
        $display("%t %m: unknown read control (ren_in %b, raddr_in %h)", $time, ren_in, raddr_in);
      end
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
