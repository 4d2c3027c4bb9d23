// Path state holds the core's copy of the configuration, the path up bits and
// the per-path event counters. Each configuration word from csr is clamped
// and registered, and a path whose up toggle changed since the previous word
// is brought up; the first word after reset only sets the reference. Register
// reads from csr are answered with the index echoed ahead of the value.
module path_state #(
  parameter int PATHS = 8,
  parameter int PATH_BITS = $clog2(PATHS)
) (
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clock_request,

  input  logic                 config_load,
  input  logic [7*PATHS+8:0]   config_word,

  input  logic                 read_valid,
  output logic                 read_ready,
  input  logic [7:0]           read_index,
  output logic                 response_valid,
  input  logic                 response_ready,
  output logic [39:0]          response_data,

  output logic [4:0]           cfg_stripe_shift,
  output logic [3:0]           cfg_lba_shift,
  output logic [PATHS-1:0]     cfg_path_enable,
  output logic [5*PATHS-1:0]   cfg_mdts_shift,
  output logic [PATHS-1:0]     path_up,
  output logic                 config_valid,

  input  logic                 path_fail_valid,
  input  logic [PATH_BITS-1:0] path_fail_path,
  input  logic                 merge_event_valid,
  input  logic [PATH_BITS-1:0] merge_event_path,
  input  logic                 merge_event_error,
  input  logic                 merge_event_failure,
  input  logic                 issue_event_valid,
  input  logic [PATH_BITS-1:0] issue_event_path
);

  localparam int ENABLE_LO = 9;
  localparam int MDTS_LO = ENABLE_LO + PATHS;
  localparam int TOGGLE_LO = MDTS_LO + 5 * PATHS;

  function automatic logic [4:0] clamp(input logic [4:0] value, input logic [4:0] low, input logic [4:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // configuration copy
  logic [PATHS-1:0] toggle_reference;
  logic [PATHS-1:0] toggles;
  logic [PATHS-1:0] raised;
  logic [PATHS-1:0] failed;

  assign toggles = config_word[TOGGLE_LO +: PATHS];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_stripe_shift <= 5'd17;
      cfg_lba_shift <= 4'd12;
      cfg_path_enable <= '0;
      cfg_mdts_shift <= {PATHS{5'd20}};
      toggle_reference <= '0;
      config_valid <= 1'b0;
    end else if (config_load) begin
      cfg_stripe_shift <= clamp(config_word[4:0], 5'd12, 5'd20);
      cfg_lba_shift <= 4'(clamp({1'b0, config_word[8:5]}, 5'd9, 5'd12));
      cfg_path_enable <= config_word[ENABLE_LO +: PATHS];
      for (int p = 0; p < PATHS; p++) begin
        cfg_mdts_shift[5*p +: 5] <= clamp(config_word[MDTS_LO + 5*p +: 5], 5'd12, 5'd20);
      end
      toggle_reference <= toggles;
      config_valid <= 1'b1;
    end
  end

  // up and down; a failure in the same cycle as a bring-up wins
  always_comb begin
    raised = '0;
    failed = '0;
    if (config_load && config_valid) begin
      raised = toggles ^ toggle_reference;
    end
    if (path_fail_valid) begin
      failed[path_fail_path] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      path_up <= '1;
    end else begin
      path_up <= (path_up | raised) & ~failed;
    end
  end

  // Events are registered first, so that the counter update starts from
  // flops. One incrementer per event kind is shared by all paths.
  logic                 issue_valid;
  logic [PATH_BITS-1:0] issue_path;
  logic                 merge_valid;
  logic [PATH_BITS-1:0] merge_path;
  logic                 merge_error;
  logic                 merge_failure;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      issue_valid <= issue_event_valid;
      merge_valid <= merge_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_path <= issue_event_path;
    merge_path <= merge_event_path;
    merge_error <= merge_event_error & ~merge_event_failure;
    merge_failure <= merge_event_failure;
  end

  logic [PATHS-1:0][31:0] issued;
  logic [PATHS-1:0][31:0] completed;
  logic [PATHS-1:0][31:0] errors;
  logic [PATHS-1:0][31:0] failures;
  logic [31:0] issued_next;
  logic [31:0] completed_next;
  logic [31:0] fault_next;

  logic [31:0] issued_now;
  logic [31:0] completed_now;
  logic [31:0] fault_now;

  // Counters are packed words picked by comparing the path number with each
  // index. An unpacked array indexed by the path number became a memory with
  // a word for each of its 16 values, kept as flops also at or above PATHS.
  always_comb begin
    issued_now = '0;
    completed_now = '0;
    fault_now = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (issue_path == PATH_BITS'(p)) begin
        issued_now = issued[p];
      end
      if (merge_path == PATH_BITS'(p)) begin
        completed_now = completed[p];
        fault_now = merge_failure ? failures[p] : errors[p];
      end
    end
  end

  assign issued_next = issued_now + 32'd1;
  assign completed_next = completed_now + 32'd1;
  assign fault_next = fault_now + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PATHS; p++) begin
        issued[p] <= '0;
        completed[p] <= '0;
        errors[p] <= '0;
        failures[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (issue_valid && issue_path == PATH_BITS'(p)) begin
          issued[p] <= issued_next;
        end
        if (merge_valid && merge_path == PATH_BITS'(p)) begin
          completed[p] <= completed_next;
          if (merge_error) begin
            errors[p] <= fault_next;
          end
          if (merge_failure) begin
            failures[p] <= fault_next;
          end
        end
      end
    end
  end

  // Register reads. Index 0x04 is PATH_UP, 0x80 + 4p + k is counter k of
  // path p, and anything else (the flush index) answers 0.
  logic [PATH_BITS-1:0] read_path;
  logic [31:0]          read_value;

  assign read_path = read_index[2 +: PATH_BITS];
  assign read_ready = ~response_valid & ~read_valid;

  always_comb begin
    read_value = '0;
    if (read_index == 8'h04) begin
      read_value = 32'(path_up);
    end else if (read_index[7] && 32'(read_index[5:2]) < PATHS) begin
      for (int p = 0; p < PATHS; p++) begin
        if (read_path == PATH_BITS'(p)) begin
          case (read_index[1:0])
            2'd0: read_value = issued[p];
            2'd1: read_value = completed[p];
            2'd2: read_value = errors[p];
            default: read_value = failures[p];
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else if (read_valid) begin
      response_valid <= 1'b1;
      response_data <= {read_index, read_value};
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  assign clock_request = rst | config_load | read_valid | response_valid | path_fail_valid | merge_event_valid | issue_event_valid | issue_valid | merge_valid;

endmodule
