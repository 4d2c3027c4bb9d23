// Four-state check that no control output of iosm is unknown once its reset has acted
`timescale 1ns / 1ps

module iosm_xprop_tb;

  localparam int PATHS = 10;
  localparam int PATH_BITS = $clog2(PATHS);

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  always #0.588 core_clk = ~core_clk;

  initial begin
    #0.537;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  initial begin
    #1.913;
    forever #5.0 ref_clk = ~ref_clk;
  end

  logic host_sqe_valid = 1'b0;
  logic host_sqe_ready;
  logic [511:0] host_sqe_data = '0;
  logic [3:0] host_sqe_qid = '0;
  logic host_cqe_valid;
  logic host_cqe_ready = 1'b1;
  logic [127:0] host_cqe_data;
  logic sub_valid;
  logic [511:0] sub_sqe;
  logic [PATH_BITS-1:0] sub_path;
  logic [PATHS-1:0] sub_credit = '0;
  logic rdma_cqe_valid = 1'b0;
  logic rdma_cqe_ready;
  logic [127:0] rdma_cqe_data = '0;
  logic tcp_cqe_valid = 1'b0;
  logic tcp_cqe_ready;
  logic [127:0] tcp_cqe_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic temp_alarm;
  logic [7:0] scan_out;

  iosm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .host_sqe_valid(host_sqe_valid),
    .host_sqe_ready(host_sqe_ready),
    .host_sqe_data(host_sqe_data),
    .host_sqe_qid(host_sqe_qid),
    .host_cqe_valid(host_cqe_valid),
    .host_cqe_ready(host_cqe_ready),
    .host_cqe_data(host_cqe_data),
    .sub_valid(sub_valid),
    .sub_sqe(sub_sqe),
    .sub_path(sub_path),
    .sub_credit(sub_credit),
    .rdma_cqe_valid(rdma_cqe_valid),
    .rdma_cqe_ready(rdma_cqe_ready),
    .rdma_cqe_data(rdma_cqe_data),
    .tcp_cqe_valid(tcp_cqe_valid),
    .tcp_cqe_ready(tcp_cqe_ready),
    .tcp_cqe_data(tcp_cqe_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .temp_alarm(temp_alarm),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Checking starts for each domain once its reset has been low for eight of
  // its own cycles, which covers the synchronizer and the port-enable flop.
  bit core_checked = 0;
  bit fabric_checked = 0;
  bit ref_checked = 0;
  int unknowns = 0;

  task automatic report(string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("XPROP ERROR %t: %s is unknown", $time, name);
    end
  endtask

  always @(posedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(host_sqe_ready)) report("host_sqe_ready");
      if ($isunknown(host_cqe_valid)) report("host_cqe_valid");
      if ($isunknown(sub_valid)) report("sub_valid");
      if ($isunknown(sub_path)) report("sub_path");
      if ($isunknown(rdma_cqe_ready)) report("rdma_cqe_ready");
      if ($isunknown(tcp_cqe_ready)) report("tcp_cqe_ready");
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_checked) begin
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report("ahb_hresp");
    end
  end

  always @(posedge ref_clk) begin
    if (ref_checked) begin
      if ($isunknown(temp_alarm)) report("temp_alarm");
    end
  end

  // AHB transfer, driven after the edge
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
  endtask

  initial begin
    repeat (8) @(posedge ref_clk);
    ref_checked = 1;
  end

  initial begin
    repeat (8) @(posedge fabric_clk);
    fabric_checked = 1;
  end

  initial begin
    repeat (8) @(posedge core_clk);
    core_checked = 1;
  end

  initial begin
    #100;
    ref_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // configuration, a little traffic, then a quiet stretch
    repeat (300) @(posedge core_clk);
    ahb(1'b1, 12'h00C, 32'h3FF);
    ahb(1'b1, 12'h020, 32'h1);
    ahb(1'b0, 12'h200, 32'h0);
    @(posedge core_clk);
    #0.1;
    sub_credit = '1;
    @(posedge core_clk);
    #0.1;
    sub_credit = '0;
    host_sqe_valid = 1'b1;
    host_sqe_data[7:0] = 8'h02;
    host_sqe_data[399:384] = 16'd3;
    do @(posedge core_clk); while (host_sqe_ready !== 1'b1);
    #0.1;
    host_sqe_valid = 1'b0;
    repeat (300) @(posedge core_clk);
    if (unknowns == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs", unknowns);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("XPROP FAIL: timeout");
    $finish;
  end

endmodule
