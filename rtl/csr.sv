// The register file is an AHB-Lite slave on fabric_clk. Local registers
// answer with no wait state, core registers are fetched from path_state over a
// request crossing and a response crossing, and every other transfer gets a
// two-cycle ERROR. The configuration word and the sensor settings are sent
// over and over, so a reset of either side is repaired by the next transfer.
module csr #(
  parameter int PATHS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  input  logic                   core_ready,

  output logic                   config_req,
  output logic [7*PATHS+8:0]     config_data,
  input  logic                   config_ack,

  output logic                   read_req,
  output logic [7:0]             read_data,
  input  logic                   read_ack,

  input  logic                   response_req,
  input  logic [39:0]            response_data,
  output logic                   response_ack,

  output logic                   sensor_req,
  output logic [16:0]            sensor_data,
  input  logic                   sensor_ack,

  input  logic                   status_req,
  input  logic [10:0]            status_data,
  output logic                   status_ack
);

  localparam int CONFIG_BITS = 7 * PATHS + 9;

  // Restart waits of the crossings, four far cycles plus three own cycles:
  // core_clk 1.176 ns and ref_clk 10 ns seen from fabric_clk 2 ns.
  localparam int CORE_RESTART = 6;
  localparam int REF_RESTART = 23;

  // Index sent ahead of the first core read after the core comes up. Its
  // response marks the point after which no stale response can arrive.
  localparam logic [7:0] FLUSH_INDEX = 8'h00;

  localparam logic [31:0] ID_VALUE = 32'h494F_534D;
  localparam logic [31:0] PARAMS_VALUE = (32'(PATHS) << 8) | 32'd1;

  typedef enum logic [2:0] {
    STARTUP,
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    WAIT_CORE,
    READ_DONE
  } phase_t;

  // registers
  logic [4:0]       stripe_shift;
  logic [3:0]       lba_shift;
  logic [PATHS-1:0] path_enable;
  logic [PATHS-1:0] path_up_toggle;
  logic [PATHS-1:0][4:0] mdts_shift;
  logic             sensor_enable;
  logic [5:0]       sensor_trim;
  logic [9:0]       sensor_threshold;
  logic [10:0]      sensor_status;

  // bus state
  phase_t      phase;
  logic        starting;
  logic [9:0]  word;
  logic        write_pending;
  logic        read_local;
  logic [31:0] core_value;

  // core read state
  logic core_ready_seen;
  logic core_ready_before;
  logic flush_needed;
  logic flush_waiting;
  logic request_pending;
  logic request_ready;
  logic request_start;
  logic request_flush;
  logic response_valid;
  logic [39:0] response_word;
  logic response_match;

  // decode of the address phase
  logic       accept;
  logic [9:0] address_word;
  logic [3:0] address_page;
  logic [5:0] address_slot;
  logic       mapped;
  logic       core_read;
  logic       good;
  phase_t     accept_phase;

  sync_2ff #(.WIDTH(1)) core_ready_sync (
    .clk(clk),
    .rst(rst),
    .d  (core_ready),
    .q  (core_ready_seen)
  );

  // address decode
  assign accept = hsel & hready & htrans[1];
  assign address_word = haddr[11:2];
  assign address_page = haddr[11:8];
  assign address_slot = haddr[7:2];

  always_comb begin
    mapped = 1'b0;
    core_read = 1'b0;

    case (address_page)
      4'h0: begin
        case (address_slot)
          6'h00, 6'h01, 6'h02, 6'h03, 6'h05, 6'h08, 6'h09, 6'h0A: begin
            mapped = 1'b1;
          end
          6'h04: begin
            mapped = 1'b1;
            core_read = ~hwrite;
          end
          default: begin
            mapped = 1'b0;
          end
        endcase
      end
      4'h1: begin
        mapped = 32'(address_slot) < PATHS;
      end
      4'h2: begin
        mapped = 32'(address_slot[5:2]) < PATHS;
        core_read = ~hwrite;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign good = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & mapped;

  always_comb begin
    if (starting && phase != ERROR_SECOND) begin
      accept_phase = ERROR_FIRST;
    end else if (!good) begin
      accept_phase = ERROR_FIRST;
    end else if (core_read && !core_ready_seen) begin
      accept_phase = ERROR_FIRST;
    end else if (core_read) begin
      accept_phase = WAIT_CORE;
    end else begin
      accept_phase = IDLE;
    end
  end

  // bus phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= STARTUP;
      starting <= 1'b1;
    end else begin
      if (phase == ERROR_SECOND) begin
        starting <= 1'b0;
      end

      if (accept) begin
        phase <= accept_phase;
      end else begin
        case (phase)
          STARTUP: begin
            phase <= ERROR_FIRST;
          end
          ERROR_FIRST: begin
            phase <= ERROR_SECOND;
          end
          WAIT_CORE: begin
            if (!core_ready_seen) begin
              phase <= ERROR_FIRST;
            end else if (response_match) begin
              phase <= READ_DONE;
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      write_pending <= 1'b0;
      read_local <= 1'b0;
    end else begin
      if (accept) begin
        word <= address_word;
      end
      write_pending <= accept & (accept_phase == IDLE) & hwrite;
      read_local <= accept & (accept_phase == IDLE) & ~hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_value <= '0;
    end else if (phase == WAIT_CORE && response_match) begin
      core_value <= response_word[31:0];
    end
  end

  // register writes, in the cycle after the address phase
  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_shift <= 5'd17;
      lba_shift <= 4'd12;
      path_enable <= '0;
      path_up_toggle <= '0;
      for (int p = 0; p < PATHS; p++) begin
        mdts_shift[p] <= 5'd20;
      end
      sensor_enable <= 1'b0;
      sensor_trim <= '0;
      sensor_threshold <= 10'h3FF;
    end else if (write_pending) begin
      case (word[9:6])
        4'h0: begin
          case (word[5:0])
            6'h02: begin
              stripe_shift <= hwdata[4:0];
              lba_shift <= hwdata[11:8];
            end
            6'h03: begin
              path_enable <= hwdata[PATHS-1:0];
            end
            6'h04: begin
              path_up_toggle <= path_up_toggle ^ hwdata[PATHS-1:0];
            end
            6'h08: begin
              sensor_enable <= hwdata[0];
              sensor_trim <= hwdata[13:8];
            end
            6'h09: begin
              sensor_threshold <= hwdata[9:0];
            end
            default: begin
            end
          endcase
        end
        4'h1: begin
          // picked by compare, so that no word exists above PATHS
          for (int p = 0; p < PATHS; p++) begin
            if (word[$clog2(PATHS)-1:0] == p[$clog2(PATHS)-1:0]) begin
              mdts_shift[p] <= hwdata[4:0];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // read data
  always_comb begin
    hrdata = '0;

    if (phase == READ_DONE) begin
      hrdata = core_value;
    end else if (read_local) begin
      case (word[9:6])
        4'h0: begin
          case (word[5:0])
            6'h00: hrdata = ID_VALUE;
            6'h01: hrdata = PARAMS_VALUE;
            6'h02: hrdata = {20'd0, lba_shift, 3'd0, stripe_shift};
            6'h03: hrdata = 32'(path_enable);
            6'h05: hrdata = {31'd0, core_ready_seen};
            6'h08: hrdata = {18'd0, sensor_trim, 7'd0, sensor_enable};
            6'h09: hrdata = {22'd0, sensor_threshold};
            6'h0A: hrdata = {15'd0, sensor_status[10], 6'd0, sensor_status[9:0]};
            default: hrdata = '0;
          endcase
        end
        4'h1: begin
          for (int p = 0; p < PATHS; p++) begin
            if (word[$clog2(PATHS)-1:0] == p[$clog2(PATHS)-1:0]) begin
              hrdata = {27'd0, mdts_shift[p]};
            end
          end
        end
        default: begin
          hrdata = '0;
        end
      endcase
    end
  end

  // response
  always_comb begin
    case (phase)
      STARTUP: begin
        hreadyout = 1'b0;
        hresp = 1'b0;
      end
      ERROR_FIRST: begin
        hreadyout = 1'b0;
        hresp = 1'b1;
      end
      ERROR_SECOND: begin
        hreadyout = 1'b1;
        hresp = 1'b1;
      end
      WAIT_CORE: begin
        hreadyout = 1'b0;
        hresp = 1'b0;
      end
      default: begin
        hreadyout = 1'b1;
        hresp = 1'b0;
      end
    endcase
  end

  // Core reads. Whenever the core comes up, and after our own reset, one
  // flush request goes out first. Responses are in request order, so any
  // stale response from before arrives ahead of the flush response and is
  // dropped, and a response is only taken when it echoes the read's index.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_before <= 1'b0;
      flush_needed <= 1'b0;
      flush_waiting <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      core_ready_before <= core_ready_seen;

      if (!core_ready_seen) begin
        flush_needed <= 1'b0;
        flush_waiting <= 1'b0;
      end else if (!core_ready_before) begin
        flush_needed <= 1'b1;
      end else if (request_start && request_flush) begin
        flush_needed <= 1'b0;
        flush_waiting <= 1'b1;
      end else if (response_valid && response_word[39:32] == FLUSH_INDEX) begin
        flush_waiting <= 1'b0;
      end

      if (accept && accept_phase == WAIT_CORE) begin
        request_pending <= 1'b1;
      end else if (phase != WAIT_CORE) begin
        request_pending <= 1'b0;
      end else if (request_start && !request_flush) begin
        request_pending <= 1'b0;
      end
    end
  end

  assign request_flush = flush_needed;
  assign response_match = response_valid & ~request_pending & ~flush_waiting & (response_word[39:32] == word[7:0]);
  assign request_start = request_ready & (flush_needed | (request_pending & ~flush_waiting & core_ready_seen));

  cdc_send #(
    .WIDTH         (8),
    .RESTART_CYCLES(CORE_RESTART)
  ) read_send (
    .clk       (clk),
    .rst       (rst),
    .send_valid(request_start),
    .send_ready(request_ready),
    .send_data (request_flush ? FLUSH_INDEX : word[7:0]),
    .req       (read_req),
    .data      (read_data),
    .ack       (read_ack)
  );

  cdc_receive #(
    .WIDTH         (40),
    .RESTART_CYCLES(CORE_RESTART)
  ) response_receive (
    .clk          (clk),
    .rst          (rst),
    .req          (response_req),
    .data         (response_data),
    .ack          (response_ack),
    .receive_ready(1'b1),
    .receive_valid(response_valid),
    .receive_data (response_word)
  );

  // configuration word, sent continuously
  logic [CONFIG_BITS-1:0] config_word;
  logic [5*PATHS-1:0]     mdts_field;
  logic                   config_ready;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      mdts_field[5*p +: 5] = mdts_shift[p];
    end
  end

  assign config_word = {path_up_toggle, mdts_field, path_enable, lba_shift, stripe_shift};

  cdc_send #(
    .WIDTH         (CONFIG_BITS),
    .RESTART_CYCLES(CORE_RESTART)
  ) config_send (
    .clk       (clk),
    .rst       (rst),
    .send_valid(1'b1),
    .send_ready(config_ready),
    .send_data (config_word),
    .req       (config_req),
    .data      (config_data),
    .ack       (config_ack)
  );

  // sensor settings out, code and alarm back
  logic sensor_ready;
  logic status_valid;

  cdc_send #(
    .WIDTH         (17),
    .RESTART_CYCLES(REF_RESTART)
  ) sensor_send (
    .clk       (clk),
    .rst       (rst),
    .send_valid(1'b1),
    .send_ready(sensor_ready),
    .send_data ({sensor_threshold, sensor_trim, sensor_enable}),
    .req       (sensor_req),
    .data      (sensor_data),
    .ack       (sensor_ack)
  );

  cdc_receive #(
    .WIDTH         (11),
    .RESTART_CYCLES(REF_RESTART)
  ) status_receive (
    .clk          (clk),
    .rst          (rst),
    .req          (status_req),
    .data         (status_data),
    .ack          (status_ack),
    .receive_ready(1'b1),
    .receive_valid(status_valid),
    .receive_data (sensor_status)
  );

  logic unused_inputs;

  assign unused_inputs = ^{htrans[0], hwdata, config_ready, sensor_ready, status_valid};

endmodule
