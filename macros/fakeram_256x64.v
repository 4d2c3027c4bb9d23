// Simulation model of fakeram_256x64, a 256 x 64 single-port SRAM with registered read data
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer word;

  // Read data goes X after every edge that is not a read, write cycles
  // included, so that a unit using it outside the cycle after a read fails
  // in simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else begin
      $display("%t %m: unknown control (ce_in %b, we_in %b, addr_in %h)", $time, ce_in, we_in, addr_in);
      rd_out <= {64{1'bx}};

      // corrupt whatever the access may have written
      if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= {64{1'bx}};
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
