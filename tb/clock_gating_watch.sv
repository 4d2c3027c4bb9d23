// Clock-gating rules checked on the RTL, with watchers bound into the SRAM models and gate cells

package clock_gating_counts;
  bit idle = 0;
  int sram_edges = 0;
  int idle_edges = 0;
endpackage

// An SRAM clock pin may rise only in a cycle in which its SRAM is accessed
module sram_clock_watch (
  input logic clock,
  input logic access
);

  int stray = 0;

  always @(posedge clock) begin
    clock_gating_counts::sram_edges++;
    if (clock_gating_counts::idle) begin
      clock_gating_counts::idle_edges++;
    end
    if (access !== 1'b1) begin
      if (stray == 0) begin
        $display("GATING FAIL %m: SRAM clock edge at time %0t without an access", $realtime);
      end
      stray++;
    end
  end

  final begin
    if (stray > 0) begin
      $display("GATING FAIL %m: %0d SRAM clock edges without an access", stray);
    end
  end

endmodule

// With scan_mode at 0, no gate may be held open through its test pin
module gate_test_watch (
  input logic clock,
  input logic test
);

  int held = 0;

  always @(posedge clock) begin
    if (test !== 1'b0) begin
      if (held == 0) begin
        $display("GATING FAIL %m: SE high at time %0t with scan_mode 0", $realtime);
      end
      held++;
    end
  end

endmodule

// The register files take one clock on both ports, so one watcher covers both.
bind fakeregfile_128x64 sram_clock_watch clock_watch (.clock(rclk), .access(ren_in | wen_in));
bind fakeram_256x128 sram_clock_watch clock_watch (.clock(clk), .access(ce_in));
bind fakeram_256x64 sram_clock_watch clock_watch (.clock(clk), .access(ce_in));
bind fakeram7_256x32 sram_clock_watch clock_watch (.clock(clk), .access(ce_in));
bind ICGx2_ASAP7_75t_L gate_test_watch test_watch (.clock(CLK), .test(SE));

// The bench ties scan_mode to 0, so every edge it runs is a functional one.
module clock_gating_top;

  iosm_tb bench ();

  always @(bench.idle_check) begin
    clock_gating_counts::idle = bench.idle_check;
  end

  final begin
    $display("GATING SRAM clock edges %0d, of them %0d in the idle window",
             clock_gating_counts::sram_edges, clock_gating_counts::idle_edges);
    if (clock_gating_counts::idle_edges > 0) begin
      $display("GATING FAIL SRAM clocked while the block is idle");
    end
  end

endmodule
