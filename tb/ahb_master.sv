// AHB-Lite master of the testbench, driven by the bus HREADY and HRESP
`timescale 1ns / 1ps

module ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hready,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int TIMEOUT = 4000;

  int protocol_errors = 0;
  bit busy_bus = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
  end

  function automatic void protocol_error(string text);
    protocol_errors++;
    $display("BENCH ERROR %t AHB: %s", $time, text);
  endfunction

  // address phase: wait for the edge that takes it
  task automatic address_phase(input bit selected, input logic [1:0] trans, input bit write,
                               input logic [11:0] address, input logic [2:0] size,
                               input logic [2:0] burst);
    int count = 0;
    #0.1;
    hsel = selected;
    htrans = trans;
    hwrite = write;
    haddr = address;
    hsize = size;
    hburst = burst;
    hprot = 4'($urandom_range(0, 15));
    hmastlock = 1'($urandom_range(0, 7) == 0);
    do begin
      @(posedge clk);
      count++;
      if (count > TIMEOUT) begin
        protocol_error($sformatf("address phase of 0x%03h never taken", address));
        break;
      end
    end while (!hready);
  endtask

  // data phase: returns the response sampled when hready is high
  task automatic data_phase(output logic [31:0] rdata, output bit error, output int waits);
    bit first_error_cycle = 0;
    waits = 0;
    forever begin
      @(posedge clk);
      if (hready) begin
        break;
      end
      if (first_error_cycle) begin
        protocol_error("ERROR response longer than two cycles");
      end
      if (hresp) begin
        first_error_cycle = 1;
      end
      waits++;
      if (waits > TIMEOUT) begin
        protocol_error("data phase never ends");
        break;
      end
    end
    error = hresp;
    rdata = hrdata;
    if (error && !first_error_cycle) begin
      protocol_error("ERROR response without its first cycle");
    end
    if (!error && first_error_cycle) begin
      protocol_error("first ERROR cycle followed by OKAY");
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata,
                          output bit error, output int waits);
    while (busy_bus) begin
      @(posedge clk);
    end
    busy_bus = 1;
    address_phase(1'b1, NONSEQ, write, address, size, 3'd0);
    #0.1;
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? wdata : 32'($urandom());
    data_phase(rdata, error, waits);
    busy_bus = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    int waits;
    transfer(1'b1, address, 3'd2, data, unused, error, waits);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    transfer(1'b0, address, 3'd2, '0, data, error, waits);
  endtask

  // write and read of one register in back-to-back address phases
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output bit error);
    int waits;
    while (busy_bus) begin
      @(posedge clk);
    end
    busy_bus = 1;
    address_phase(1'b1, NONSEQ, 1'b1, address, 3'd2, 3'd0);
    #0.1;
    hwdata = data;
    address_phase(1'b1, NONSEQ, 1'b0, address, 3'd2, 3'd0);
    if (hresp) begin
      protocol_error("write of a back-to-back pair ended in ERROR");
    end
    #0.1;
    hsel = 1'b0;
    htrans = IDLE;
    data_phase(rdata, error, waits);
    busy_bus = 0;
  endtask

  // INCR4 burst with a BUSY cycle before the third beat
  task automatic burst(input bit write, input logic [11:0] address, input logic [31:0] wdata [4],
                       output logic [31:0] rdata [4], output bit error);
    int waits;
    bit beat_error;
    error = 0;
    while (busy_bus) begin
      @(posedge clk);
    end
    busy_bus = 1;
    address_phase(1'b1, NONSEQ, write, address, 3'd2, 3'd3);
    for (int beat = 1; beat < 4; beat++) begin
      #0.1;
      hwdata = write ? wdata[beat - 1] : 32'($urandom());
      htrans = (beat == 2) ? BUSY : SEQ;
      haddr = address + 12'(4 * beat);
      wait_ready();
      rdata[beat - 1] = hrdata;
      error |= hresp;
      if (beat == 2) begin
        #0.1;
        htrans = SEQ;
        @(posedge clk);
        if (!hready || hresp) begin
          protocol_error("BUSY cycle not answered with a zero-wait OKAY");
        end
      end
    end
    #0.1;
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? wdata[3] : 32'($urandom());
    data_phase(rdata[3], beat_error, waits);
    error |= beat_error;
    busy_bus = 0;
  endtask

  task automatic wait_ready();
    int count = 0;
    do begin
      @(posedge clk);
      count++;
      if (count > TIMEOUT) begin
        protocol_error("burst beat never ends");
        break;
      end
    end while (!hready);
  endtask

  // a transfer that does not select the slave
  task automatic unselected_write(input logic [11:0] address, input logic [31:0] data);
    while (busy_bus) begin
      @(posedge clk);
    end
    busy_bus = 1;
    address_phase(1'b0, NONSEQ, 1'b1, address, 3'd2, 3'd0);
    #0.1;
    htrans = IDLE;
    hwdata = data;
    @(posedge clk);
    if (!hready || hresp) begin
      protocol_error("unselected transfer not answered with OKAY");
    end
    busy_bus = 0;
  endtask

endmodule
