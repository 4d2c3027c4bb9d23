// IOSM top. Parent commands from the host are cut into sub-commands and sent
// to the transport paths, and their completions are merged back into one
// in-order completion per parent. Every core unit runs on its own gated clock,
// and every port handshake is gated by a port-enable flop of its domain so that
// no transfer is taken while the logic behind it is in reset or initializing.
// Configuration, counters and the sensor settings cross between the three
// clock domains through request and acknowledge handshakes.
module iosm
  import iosm_pkg::*;
#(
  parameter int PATHS = 10,
  parameter int PATH_BITS = $clog2(PATHS)
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 fabric_clk,
  input  logic                 fabric_rst_n,
  input  logic                 ref_clk,
  input  logic                 ref_rst_n,

  input  logic                 host_sqe_valid,
  output logic                 host_sqe_ready,
  input  logic [511:0]         host_sqe_data,
  input  logic [3:0]           host_sqe_qid,

  output logic                 host_cqe_valid,
  input  logic                 host_cqe_ready,
  output logic [127:0]         host_cqe_data,

  output logic                 sub_valid,
  output logic [511:0]         sub_sqe,
  output logic [PATH_BITS-1:0] sub_path,
  input  logic [PATHS-1:0]     sub_credit,

  input  logic                 rdma_cqe_valid,
  output logic                 rdma_cqe_ready,
  input  logic [127:0]         rdma_cqe_data,

  input  logic                 tcp_cqe_valid,
  output logic                 tcp_cqe_ready,
  input  logic [127:0]         tcp_cqe_data,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic                 ahb_hmastlock,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  output logic                 temp_alarm,

  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int CONFIG_BITS = 7 * PATHS + 9;

  // Restart waits of the core side of the crossings, four fabric cycles plus
  // three core cycles at 2 ns and 1.176 ns.
  localparam int FABRIC_RESTART = 10;

  // resets
  logic core_port_reset;
  logic core_reset;
  logic fabric_port_reset;
  logic fabric_reset;
  logic ref_port_reset;
  logic ref_reset;

  reset_ctrl core_reset_ctrl (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .port_reset (core_port_reset),
    .logic_reset(core_reset)
  );

  reset_ctrl fabric_reset_ctrl (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .scan_mode  (scan_mode),
    .port_reset (fabric_port_reset),
    .logic_reset(fabric_reset)
  );

  // The ref domain has no handshake port. temp_alarm leaves straight from its
  // flop, which the logic reset clears, so port_reset is not needed there.
  reset_ctrl ref_reset_ctrl (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .scan_mode  (scan_mode),
    .port_reset (ref_port_reset),
    .logic_reset(ref_reset)
  );

  // unit clocks
  localparam int INGRESS = 0;
  localparam int DESCRIPTORS = 1;
  localparam int RING = 2;
  localparam int SPLITTER = 3;
  localparam int SELECT = 4;
  localparam int ISSUE = 5;
  localparam int TABLE = 6;
  localparam int MERGER = 7;
  localparam int RETRY = 8;
  localparam int RELEASE = 9;
  localparam int STATE = 10;
  localparam int UNITS = 11;

  logic [UNITS-1:0] clock_request;
  logic [UNITS-1:0] unit_clk;

  for (genvar u = 0; u < UNITS; u++) begin : gates
    clock_gate gate (
      .clk      (core_clk),
      .enable   (clock_request[u] | core_reset),
      .scan_mode(scan_mode),
      .gclk     (unit_clk[u])
    );
  end

  // core port enable, set once initialization is over
  logic core_port_enable;
  logic merge_init_done;
  logic issue_init_done;
  logic config_valid;

  always_ff @(posedge core_clk) begin
    if (core_port_reset) begin
      core_port_enable <= 1'b0;
    end else if (merge_init_done && issue_init_done && config_valid) begin
      core_port_enable <= 1'b1;
    end
  end

  // credit return, registered at the east edge
  logic [PATHS-1:0] credit;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit <= '0;
    end else begin
      credit <= sub_credit;
    end
  end

  // gated port handshakes
  logic ingress_ready;
  logic release_valid;
  logic issue_valid;
  logic rdma_ready;
  logic tcp_ready;

  assign host_sqe_ready = ingress_ready & core_port_enable;
  assign host_cqe_valid = release_valid & core_port_enable;
  assign sub_valid = issue_valid & core_port_enable;
  assign rdma_cqe_ready = rdma_ready & core_port_enable;
  assign tcp_cqe_ready = tcp_ready & core_port_enable;

  // configuration
  logic [4:0]         cfg_stripe_shift;
  logic [3:0]         cfg_lba_shift;
  logic [PATHS-1:0]   cfg_path_enable;
  logic [5*PATHS-1:0] cfg_mdts_shift;
  logic [PATHS-1:0]   path_up;

  // ingress and parent storage
  logic [SLOT_BITS:0] release_head;
  logic               parent_valid;
  logic               parent_ready;
  logic [9:0]         parent_slot;
  logic [255:0]       parent_descriptor;
  logic [15:0]        parent_nlb;
  logic               desc_write;
  logic [8:0]         desc_write_slot;
  logic [255:0]       desc_write_data;
  logic               desc_read;
  logic [8:0]         desc_read_slot;
  logic               desc_read_grant;
  logic [255:0]       desc_read_data;
  logic               ring_write;
  logic [8:0]         ring_write_slot;
  logic [31:0]        ring_write_data;
  logic               ring_read;
  logic [8:0]         ring_slot;
  logic [31:0]        ring_data;

  sqe_ingress ingress (
    .clk            (unit_clk[INGRESS]),
    .rst            (core_reset),
    .clock_request  (clock_request[INGRESS]),
    .host_sqe_valid (host_sqe_valid & core_port_enable),
    .host_sqe_ready (ingress_ready),
    .host_sqe_data  (host_sqe_data),
    .host_sqe_qid   (host_sqe_qid),
    .release_head   (release_head),
    .parent_valid   (parent_valid),
    .parent_ready   (parent_ready),
    .parent_slot    (parent_slot),
    .parent_desc    (parent_descriptor),
    .parent_nlb     (parent_nlb),
    .desc_write     (desc_write),
    .desc_write_slot(desc_write_slot),
    .desc_write_data(desc_write_data),
    .ring_write     (ring_write),
    .ring_write_slot(ring_write_slot),
    .ring_write_data(ring_write_data)
  );

  parent_desc descriptors (
    .clk            (unit_clk[DESCRIPTORS]),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .clock_request  (clock_request[DESCRIPTORS]),
    .desc_write     (desc_write),
    .desc_write_slot(desc_write_slot),
    .desc_write_data(desc_write_data),
    .desc_read      (desc_read),
    .desc_read_slot (desc_read_slot),
    .desc_read_grant(desc_read_grant),
    .desc_read_data (desc_read_data)
  );

  release_ring ring (
    .clk            (unit_clk[RING]),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .clock_request  (clock_request[RING]),
    .ring_write     (ring_write),
    .ring_write_slot(ring_write_slot),
    .ring_write_data(ring_write_data),
    .ring_read      (ring_read),
    .ring_slot      (ring_slot),
    .ring_data      (ring_data)
  );

  // issue side
  logic                 piece_valid;
  logic                 piece_ready;
  logic [63:0]          piece_entry;
  logic [255:0]         piece_command;
  logic [15:0]          piece_nlb;
  logic [4:0]           piece_class;
  logic                 piece_invalid;
  logic                 select_request;
  logic                 select_go;
  logic [4:0]           select_class;
  logic                 select_found;
  logic                 select_usable;
  logic [PATH_BITS-1:0] select_path;
  logic                 table_request;
  logic                 table_read;
  logic                 table_write;
  logic [9:0]           table_tag;
  logic [63:0]          table_wdata;
  logic [63:0]          table_rdata;
  logic                 issue_event_valid;
  logic [PATH_BITS-1:0] issue_event_path;

  splitter #(
    .PATHS(PATHS)
  ) cutter (
    .clk             (unit_clk[SPLITTER]),
    .rst             (core_reset),
    .clock_request   (clock_request[SPLITTER]),
    .cfg_stripe_shift(cfg_stripe_shift),
    .cfg_lba_shift   (cfg_lba_shift),
    .cfg_path_enable (cfg_path_enable),
    .cfg_mdts_shift  (cfg_mdts_shift),
    .parent_valid    (parent_valid),
    .parent_ready    (parent_ready),
    .parent_slot     (parent_slot),
    .parent_desc     (parent_descriptor),
    .parent_nlb      (parent_nlb),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_entry     (piece_entry),
    .piece_command   (piece_command),
    .piece_nlb       (piece_nlb),
    .piece_class     (piece_class),
    .piece_invalid   (piece_invalid)
  );

  // merge side signals used by the issue side
  logic                   retire_valid;
  logic [PATH_BITS-1:0]   retire_path;
  logic                   free_valid;
  logic [TAG_BITS-1:0]    free_tag;
  logic [GEN_BITS-1:0]    free_gen;
  logic                   retry_valid;
  logic                   retry_ready;
  logic [TAG_BITS-1:0]    retry_tag;
  logic                   pending_clear_valid;
  logic [TAG_BITS-1:0]    pending_clear_tag;
  logic                   giveup_valid;
  logic                   giveup_ready;
  logic [TAG_BITS-1:0]    giveup_tag;
  logic [STATUS_BITS-1:0] giveup_status;
  logic                   merge_table_read;
  logic [TAG_BITS-1:0]    merge_table_tag;
  logic [63:0]            merge_table_data;

  path_select #(
    .PATHS    (PATHS),
    .PATH_BITS(PATH_BITS)
  ) selector (
    .clk            (unit_clk[SELECT]),
    .rst            (core_reset),
    .clock_request  (clock_request[SELECT]),
    .cfg_path_enable(cfg_path_enable),
    .cfg_mdts_shift (cfg_mdts_shift),
    .path_up        (path_up),
    .sub_credit     (credit),
    .retire_valid   (retire_valid),
    .retire_path    (retire_path),
    .select_request (select_request),
    .select_go      (select_go),
    .select_class   (select_class),
    .select_found   (select_found),
    .select_usable  (select_usable),
    .select_path    (select_path)
  );

  sub_issue #(
    .PATH_BITS(PATH_BITS)
  ) issue (
    .clk                (unit_clk[ISSUE]),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .clock_request      (clock_request[ISSUE]),
    .cfg_lba_shift      (cfg_lba_shift),
    .piece_valid        (piece_valid),
    .piece_ready        (piece_ready),
    .piece_entry        (piece_entry),
    .piece_command      (piece_command),
    .piece_nlb          (piece_nlb),
    .piece_class        (piece_class),
    .piece_invalid      (piece_invalid),
    .select_request     (select_request),
    .select_go          (select_go),
    .select_class       (select_class),
    .select_found       (select_found),
    .select_usable      (select_usable),
    .select_path        (select_path),
    .free_valid         (free_valid),
    .free_tag           (free_tag),
    .free_gen           (free_gen),
    .retry_valid        (retry_valid),
    .retry_ready        (retry_ready),
    .retry_tag          (retry_tag),
    .pending_clear_valid(pending_clear_valid),
    .pending_clear_tag  (pending_clear_tag),
    .giveup_valid       (giveup_valid),
    .giveup_ready       (giveup_ready),
    .giveup_tag         (giveup_tag),
    .giveup_status      (giveup_status),
    .merge_table_read   (merge_table_read),
    .merge_table_tag    (merge_table_tag[9:8]),
    .table_request      (table_request),
    .table_read         (table_read),
    .table_write        (table_write),
    .table_tag          (table_tag),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .desc_read          (desc_read),
    .desc_read_slot     (desc_read_slot),
    .desc_read_grant    (desc_read_grant),
    .desc_read_data     (desc_read_data),
    .sub_valid          (issue_valid),
    .sub_sqe            (sub_sqe),
    .sub_path           (sub_path),
    .issue_event_valid  (issue_event_valid),
    .issue_event_path   (issue_event_path),
    .issue_init_done    (issue_init_done)
  );

  sub_table commands (
    .clk             (unit_clk[TABLE]),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .clock_request   (clock_request[TABLE]),
    .merge_table_read(merge_table_read),
    .merge_table_tag (merge_table_tag),
    .merge_table_data(merge_table_data),
    .table_request   (table_request),
    .table_read      (table_read),
    .table_write     (table_write),
    .table_tag       (table_tag),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata)
  );

  // merge side
  logic                   pending_check_hit;
  logic [TAG_BITS-1:0]    pending_check_tag;
  logic                   retry_push_valid;
  logic [TAG_BITS-1:0]    retry_push_tag;
  logic                   path_fail_valid;
  logic [PATH_BITS-1:0]   path_fail_path;
  logic                   merge_event_valid;
  logic [PATH_BITS-1:0]   merge_event_path;
  logic                   merge_event_error;
  logic                   merge_event_failure;
  logic                   done_valid;
  logic [SLOT_BITS-1:0]   done_slot;
  logic                   done_error;
  logic                   context_read_request;
  logic [SLOT_BITS-1:0]   context_read_slot;
  logic                   context_read_grant;
  logic [STATUS_BITS-1:0] context_read_status;

  merger #(
    .PATHS    (PATHS),
    .PATH_BITS(PATH_BITS)
  ) merge (
    .clk                 (unit_clk[MERGER]),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .clock_request       (clock_request[MERGER]),
    .rdma_cqe_valid      (rdma_cqe_valid & core_port_enable),
    .rdma_cqe_ready      (rdma_ready),
    .rdma_cqe_data       (rdma_cqe_data),
    .tcp_cqe_valid       (tcp_cqe_valid & core_port_enable),
    .tcp_cqe_ready       (tcp_ready),
    .tcp_cqe_data        (tcp_cqe_data),
    .giveup_valid        (giveup_valid),
    .giveup_ready        (giveup_ready),
    .giveup_tag          (giveup_tag),
    .giveup_status       (giveup_status),
    .merge_table_read    (merge_table_read),
    .merge_table_tag     (merge_table_tag),
    .merge_table_data    (merge_table_data),
    .pending_check_tag   (pending_check_tag),
    .pending_check_hit   (pending_check_hit),
    .retry_push_valid    (retry_push_valid),
    .retry_push_tag      (retry_push_tag),
    .path_fail_valid     (path_fail_valid),
    .path_fail_path      (path_fail_path),
    .retire_valid        (retire_valid),
    .retire_path         (retire_path),
    .merge_event_valid   (merge_event_valid),
    .merge_event_path    (merge_event_path),
    .merge_event_error   (merge_event_error),
    .merge_event_failure (merge_event_failure),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .free_gen            (free_gen),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_error          (done_error),
    .context_read_request(context_read_request),
    .context_read_slot   (context_read_slot),
    .context_read_grant  (context_read_grant),
    .context_read_status (context_read_status),
    .merge_init_done     (merge_init_done)
  );

  retry_queue retry (
    .clk                (unit_clk[RETRY]),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .clock_request      (clock_request[RETRY]),
    .retry_push_valid   (retry_push_valid),
    .retry_push_tag     (retry_push_tag),
    .pending_check_tag  (pending_check_tag),
    .pending_check_hit  (pending_check_hit),
    .pending_clear_valid(pending_clear_valid),
    .pending_clear_tag  (pending_clear_tag),
    .retry_valid        (retry_valid),
    .retry_ready        (retry_ready),
    .retry_tag          (retry_tag)
  );

  parent_release completion (
    .clk                 (unit_clk[RELEASE]),
    .rst                 (core_reset),
    .clock_request       (clock_request[RELEASE]),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_error          (done_error),
    .ring_read           (ring_read),
    .ring_slot           (ring_slot),
    .ring_data           (ring_data),
    .context_read_request(context_read_request),
    .context_read_slot   (context_read_slot),
    .context_read_grant  (context_read_grant),
    .context_read_status (context_read_status),
    .host_cqe_valid      (release_valid),
    .host_cqe_ready      (host_cqe_ready & core_port_enable),
    .host_cqe_data       (host_cqe_data),
    .release_head        (release_head)
  );

  // core side of the register crossings, on the free-running clock so that
  // path_state can stay gated between transfers
  logic                   config_req;
  logic [CONFIG_BITS-1:0] config_data;
  logic                   config_ack;
  logic                   config_load;
  logic [CONFIG_BITS-1:0] config_word;
  logic                   read_req;
  logic [7:0]             read_data;
  logic                   read_ack;
  logic                   read_valid;
  logic                   read_ready;
  logic [7:0]             read_index;
  logic                   response_req;
  logic [39:0]            response_data;
  logic                   response_ack;
  logic                   response_valid;
  logic                   response_ready;
  logic [39:0]            response_word;

  cdc_receive #(
    .WIDTH         (CONFIG_BITS),
    .RESTART_CYCLES(FABRIC_RESTART)
  ) config_receive (
    .clk          (core_clk),
    .rst          (core_reset),
    .req          (config_req),
    .data         (config_data),
    .ack          (config_ack),
    .receive_ready(1'b1),
    .receive_valid(config_load),
    .receive_data (config_word)
  );

  cdc_receive #(
    .WIDTH         (8),
    .RESTART_CYCLES(FABRIC_RESTART)
  ) read_receive (
    .clk          (core_clk),
    .rst          (core_reset),
    .req          (read_req),
    .data         (read_data),
    .ack          (read_ack),
    .receive_ready(read_ready),
    .receive_valid(read_valid),
    .receive_data (read_index)
  );

  cdc_send #(
    .WIDTH         (40),
    .RESTART_CYCLES(FABRIC_RESTART)
  ) response_send (
    .clk       (core_clk),
    .rst       (core_reset),
    .send_valid(response_valid),
    .send_ready(response_ready),
    .send_data (response_word),
    .req       (response_req),
    .data      (response_data),
    .ack       (response_ack)
  );

  path_state #(
    .PATHS    (PATHS),
    .PATH_BITS(PATH_BITS)
  ) paths (
    .clk                (unit_clk[STATE]),
    .rst                (core_reset),
    .clock_request      (clock_request[STATE]),
    .config_load        (config_load),
    .config_word        (config_word),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_index         (read_index),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_data      (response_word),
    .cfg_stripe_shift   (cfg_stripe_shift),
    .cfg_lba_shift      (cfg_lba_shift),
    .cfg_path_enable    (cfg_path_enable),
    .cfg_mdts_shift     (cfg_mdts_shift),
    .path_up            (path_up),
    .config_valid       (config_valid),
    .path_fail_valid    (path_fail_valid),
    .path_fail_path     (path_fail_path),
    .merge_event_valid  (merge_event_valid),
    .merge_event_path   (merge_event_path),
    .merge_event_error  (merge_event_error),
    .merge_event_failure(merge_event_failure),
    .issue_event_valid  (issue_event_valid),
    .issue_event_path   (issue_event_path)
  );

  // register file
  logic        fabric_port_enable;
  logic        csr_hreadyout;
  logic        csr_hresp;
  logic        sensor_req;
  logic [16:0] sensor_data;
  logic        sensor_ack;
  logic        status_req;
  logic [10:0] status_data;
  logic        status_ack;

  always_ff @(posedge fabric_clk) begin
    if (fabric_port_reset) begin
      fabric_port_enable <= 1'b0;
    end else begin
      fabric_port_enable <= 1'b1;
    end
  end

  assign ahb_hreadyout = csr_hreadyout & fabric_port_enable;
  assign ahb_hresp = csr_hresp & fabric_port_enable;

  csr #(
    .PATHS(PATHS)
  ) registers (
    .clk          (fabric_clk),
    .rst          (fabric_reset),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready & fabric_port_enable),
    .hrdata       (ahb_hrdata),
    .hreadyout    (csr_hreadyout),
    .hresp        (csr_hresp),
    .core_ready   (core_port_enable),
    .config_req   (config_req),
    .config_data  (config_data),
    .config_ack   (config_ack),
    .read_req     (read_req),
    .read_data    (read_data),
    .read_ack     (read_ack),
    .response_req (response_req),
    .response_data(response_data),
    .response_ack (response_ack),
    .sensor_req   (sensor_req),
    .sensor_data  (sensor_data),
    .sensor_ack   (sensor_ack),
    .status_req   (status_req),
    .status_data  (status_data),
    .status_ack   (status_ack)
  );

  // sensor interface
  tsense_ctrl sensor_interface (
    .clk          (ref_clk),
    .rst          (ref_reset),
    .settings_req (sensor_req),
    .settings_data(sensor_data),
    .settings_ack (sensor_ack),
    .status_req   (status_req),
    .status_data  (status_data),
    .status_ack   (status_ack),
    .temp_alarm   (temp_alarm)
  );

  // Chains are stitched after placement, so scan_out is tied low here.
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in, ref_port_reset};

endmodule
