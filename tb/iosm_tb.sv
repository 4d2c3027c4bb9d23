// Self-checking top-level testbench of iosm
`timescale 1ns / 1ps

module iosm_tb;

  localparam int PATHS = 10;
  localparam int PATH_BITS = $clog2(PATHS);
  localparam logic [PATHS-1:0] ALL_PATHS = '1;

  // case memories
  localparam int MAX_TEMPLATES = 1024;
  localparam int MAX_PIECES = 4096;
  localparam int MAX_OPS = 1024;
  localparam int INSTANCES = 4096;

  // script operations, as model/gen_cases.py writes them
  localparam int OP_END = 8'h00;
  localparam int OP_SUBTEST = 8'h01;
  localparam int OP_WRITE = 8'h02;
  localparam int OP_READ = 8'h03;
  localparam int OP_MASK = 8'h04;
  localparam int OP_READ_ERROR = 8'h05;
  localparam int OP_WRITE_ERROR = 8'h06;
  localparam int OP_SUBMIT = 8'h07;
  localparam int OP_DRAIN = 8'h08;
  localparam int OP_WAIT = 8'h09;
  localparam int OP_HOLD = 8'h0A;
  localparam int OP_UNHOLD = 8'h0B;
  localparam int OP_CREDIT_HOLD = 8'h0C;
  localparam int OP_CREDIT_FREE = 8'h0D;
  localparam int OP_CREDIT_GIVE = 8'h0E;
  localparam int OP_BREAK = 8'h0F;
  localparam int OP_MEND = 8'h10;
  localparam int OP_WAIT_ISSUED = 8'h11;
  localparam int OP_COUNTERS = 8'h12;
  localparam int OP_HOST = 8'h13;
  localparam int OP_CREDIT_INIT = 8'h14;
  localparam int OP_DELAY = 8'h15;
  localparam int OP_EXPECT_QUIET = 8'h16;
  localparam int OP_CREDIT_MODE = 8'h17;
  localparam int OP_SOAK = 8'h18;
  localparam int OP_CREDIT_CAP = 8'h19;
  localparam int OP_WAIT_FAILURES = 8'h1A;
  localparam int OP_RUN = 8'h1B;
  localparam int OP_MARK = 8'h1C;
  localparam int OP_EXPECT_OUTSTANDING = 8'h1D;

  localparam int RUN_IDLE = 1;
  localparam int RUN_AHB_PROTOCOL = 2;
  localparam int RUN_SENSOR = 3;
  localparam int RUN_CORE_RESET = 4;
  localparam int RUN_FABRIC_RESET = 5;
  localparam int RUN_REF_RESET = 6;
  localparam int RUN_ALL_RESETS = 7;
  localparam int RUN_CORE_SWEEP = 8;
  localparam int RUN_FABRIC_SWEEP = 9;
  localparam int RUN_REF_SWEEP = 10;
  localparam int RUN_LATENCY = 11;
  localparam int RUN_MEASURE = 12;
  localparam int RUN_FABRIC_CAUGHT = 13;
  localparam int RUN_CORE_UNCONFIGURED = 14;
  localparam int RUN_FABRIC_STARTUP = 15;
  localparam int RUN_RING_PARK = 16;
  localparam int RUN_SENSOR_ORDER = 17;
  localparam int RUN_SCAN_REFAIL = 18;
  localparam int RUN_SCAN_BEHIND = 19;
  localparam int RUN_LATE_SUCCESS = 20;
  localparam int RUN_BACK_TO_BACK = 21;
  localparam int RUN_FAIL_DESCENDING = 22;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_GEOMETRY = 12'h008;
  localparam logic [11:0] REG_PATH_ENABLE = 12'h00C;
  localparam logic [11:0] REG_PATH_UP = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_TSENSE_CTRL = 12'h020;
  localparam logic [11:0] REG_TSENSE_THRESHOLD = 12'h024;
  localparam logic [11:0] REG_TSENSE_STATUS = 12'h028;
  localparam logic [11:0] REG_PATH_MDTS = 12'h100;
  localparam logic [11:0] REG_COUNTERS = 12'h200;

  localparam logic [14:0] STATUS_PATHING = 15'h0371;
  localparam logic [14:0] BOGUS_STATUS = 15'h0006;

  // A sub-SQE may still reach a path this many core cycles after the
  // handshake of that path's failure (merge pipeline, the two-cycle rule and
  // the issue pipeline), and this many after a configuration write ends.
  localparam int FAIL_WINDOW = 12;
  localparam int CONFIG_WINDOW = 24;

  // After a fabric reset the register file waits 10 fabric cycles before it
  // sends, then one round trip of up to 13 core cycles follows. Counted from
  // the release of fabric_rst_n, plus CONFIG_WINDOW.
  localparam int FABRIC_RESET_WINDOW = 40;

  // The bench counts outstanding sub-commands at the ports, the block inside
  // its pipelines, so the two may differ by this much per path.
  localparam int SELECT_SLACK = 16;

  // Credits are given this many cycles after core_rst_n rises, once the
  // core logic has left reset through its synchronizer.
  localparam int CREDIT_START = 6;

  // the context sweep and free-list load after a core reset
  localparam int INIT_CYCLES = 128;

  // the load, the reset synchronizer and the eight reads that fill the
  // fronts of the free lists
  localparam int POOL_SETTLE = INIT_CYCLES + 24;

  // retry FIFO and retry SRAM together
  localparam int RETRY_ROOM = 8 + 256;

  // late success sent once its parent has completed
  localparam int LATE_AFTER_RELEASE = 255;

  // piece states
  localparam int PIECE_NONE = 0;
  localparam int PIECE_ISSUED = 1;
  localparam int PIECE_FAILED = 2;
  localparam int PIECE_DONE = 3;

  // parent instance states
  localparam int PARENT_FREE = 0;
  localparam int PARENT_OFFERED = 1;
  localparam int PARENT_ACCEPTED = 2;
  localparam int PARENT_RELEASED = 3;
  localparam int PARENT_LOST = 4;

  // Clocks and resets

  real core_period;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    #0.211;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.537;
    forever begin
      #1.0;
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    #1.913;
    forever begin
      #5.0;
      ref_clk = ~ref_clk;
    end
  end

  // Design under test

  logic host_sqe_valid = 1'b0;
  logic host_sqe_ready;
  logic [511:0] host_sqe_data = '0;
  logic [3:0] host_sqe_qid = '0;
  logic host_cqe_valid;
  logic host_cqe_ready = 1'b0;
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
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_hready;
  logic bus_hresp;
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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .temp_alarm(temp_alarm),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  ahb_master ahb (
    .clk(fabric_clk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hready(ahb_hready),
    .hresp(bus_hresp)
  );

  // The bus takes HREADY and HRESP from the block only while a transfer to
  // it is in its data phase. Otherwise another slave (or none) drives them,
  // so an address phase can reach the block while its own hreadyout is low.
  logic block_data_phase = 1'b0;

  assign ahb_hready = block_data_phase ? ahb_hreadyout : 1'b1;
  assign bus_hresp = block_data_phase & ahb_hresp;

  always @(posedge fabric_clk) begin
    if (ahb_hready) begin
      block_data_phase <= ahb_hsel;
    end
  end

  // Failure reporting

  string test_name;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR %t cycle %0d: %s", $time, cycle, text);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Case data

  logic [547:0] parent_mem [MAX_TEMPLATES];
  logic [255:0] piece_mem [MAX_PIECES];
  logic [127:0] cqe_mem [MAX_TEMPLATES];
  logic [63:0] script_mem [MAX_OPS];

  function automatic int template_count(int index);
    return int'(parent_mem[index][531:516]);
  endfunction

  function automatic int template_first(int index);
    return int'(parent_mem[index][547:532]);
  endfunction

  // Core-side state of the bench

  longint cycle = 0;
  int seed;

  // parent instances, indexed by serial number
  int serial_next = 1;
  int inst_serial [INSTANCES];
  int inst_template [INSTANCES];
  int inst_state [INSTANCES];
  bit inst_relaxed [INSTANCES];
  bit inst_force_pathing [INSTANCES];
  bit inst_pieces_decide [INSTANCES];
  logic [511:0] inst_sqe [INSTANCES];
  longint inst_accept [INSTANCES];
  longint inst_first_sub [INSTANCES];
  longint inst_last_sub [INSTANCES];
  longint inst_last_merge [INSTANCES];
  longint inst_first_error [INSTANCES];
  int expect_queue [$];

  // piece instances, keyed by serial and piece number
  typedef struct {
    int state;
    int tag;
    int gen;
    int path;
    int attempts;
    int failed_gen;
    int failed_path;
  } piece_t;
  piece_t pieces [longint];

  function automatic longint piece_key(int serial, int piece);
    return (longint'(serial) << 16) | longint'(piece);
  endfunction

  // failures, reissues and hand-backs as the ports show them
  longint failure_log [$];
  longint failure_cycles [$];
  longint reissue_log [$];
  longint reissue_cycles [$];
  piece_t handed_back [longint];
  int handback_total = 0;
  int retries_waiting = 0;

  // a piece whose next completion the engine turns into a path failure
  bit fail_next [longint];

  // completions taken on the RDMA stream while a train is timed
  bit train_on = 0;
  longint train_keys [$];
  longint train_cycles [$];

  // tags as the bench sees them
  bit tag_busy [1024];
  int next_gen [1024];
  bit gen_known [1024];

  // Free lists as the block keeps them: up to four tags ready in front of
  // each list, the rest in its register file, one refill read in flight for
  // each pair of lists. serve_known drops when the block may take or free a
  // tag out of sight of the ports (a hand-back or a given-up retry), and a
  // core reset restores it.
  int pool_ready [4][$];
  int pool_stored [4][$];
  int pool_head [4];
  int pool_tail [4];
  bit pool_even_last [2];
  bit pool_arriving [2];
  int pool_arriving_list [2];
  int pool_arriving_tag [2];
  bit serve_known = 0;
  bit serve_pending = 0;
  int taken_tag = -1;
  int serve_checked = 0;

  // table reads of the merger and the frees that follow them, by cycle
  logic [3:0] merge_banks [longint];
  int merge_frees [longint];
  longint merge_next = 0;
  int merge_last_stream = 1;
  int handover_stream [$];
  int handover_tag [$];
  bit handover_frees [$];

  // host
  int submit_queue [$];
  int cqe_ready_percent = 100;
  int submit_gap_percent = 0;
  int offered_serial = 0;
  bit host_offering = 0;
  bit force_pathing_next = 0;

  // paths as the bench sees them
  bit cfg_enabled [PATHS];
  longint disable_cycle [PATHS];
  int mdts_now [PATHS];
  int mdts_old [PATHS];
  longint mdts_cycle [PATHS];
  bit path_up [PATHS];
  bit up_toggle [PATHS];
  longint down_cycle [PATHS];
  longint usable_since [PATHS];
  int outstanding [PATHS];
  longint worst_down_send = 0;
  int dropped_total = 0;
  int bench_credit [PATHS];
  int issued_count [PATHS];
  int completed_count [PATHS];
  int error_count [PATHS];
  int failure_count [PATHS];
  bit relax_open = 0;
  longint relax_until = 0;

  // transport engine
  typedef struct {
    bit bogus;
    int tag;
    int gen;
    int path;
    int path_field;
    int serial;
    int piece;
    longint ready;
    logic [14:0] status;
  } job_t;
  job_t jobs [2][$];
  job_t current [2];
  bit current_valid [2];
  logic [PATHS-1:0] hold_mask = '0;
  logic [PATHS-1:0] broken_mask = '0;
  logic [PATHS-1:0] credit_hold_mask = '0;
  int credit_cap [PATHS];
  int credit_mode = 0;
  int credit_init = 16;
  int owed [PATHS];
  int to_give [PATHS];
  longint credit_due [PATHS][$];
  int delay_min = 4;
  int delay_range = 24;
  int engine_gap_percent = 10;
  int bogus_waiting [longint];
  longint bogus_done [longint];

  // In scheduled mode a completion is returned only from the cycle given for
  // its piece, and the engine takes the first one due on each stream.
  bit engine_scheduled = 0;
  longint scheduled_at [longint];

  // parents accepted since the core reset, so the next one takes this slot
  int accepted_since_reset = 0;

  // counts for waits and figures
  int issued_total = 0;
  int merged_total = 0;
  int failures_total = 0;
  int cqes_total = 0;

  // reset tracking
  int core_reset_edges = 0;
  bit core_outputs_known = 0;
  int core_release_edges = 1000;
  bit core_quiet_check = 0;
  int fabric_reset_edges = 0;

  // latency figures
  bit latency_on = 0;
  longint worst_first_issue = 0;
  longint worst_release = 0;
  int latency_first_serial = 0;

  // idle and workload windows
  bit idle_check = 0;
  logic [5:0] idle_snapshot;

  function automatic int stream_of(int path);
    return path % 2;
  endfunction

  function automatic bit path_failure(logic [14:0] status);
    return status[10:8] == 3'd3;
  endfunction

  function automatic logic [14:0] random_path_status();
    logic [7:0] codes [5] = '{8'h00, 8'h01, 8'h02, 8'h60, 8'h70};
    return {1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 2'b00, 3'd3,
            codes[$urandom_range(0, 4)]};
  endfunction

  function automatic logic [127:0] sub_cqe(int tag, int gen, int path, logic [14:0] status);
    logic [127:0] word;
    word[31:0] = $urandom();
    word[63:32] = $urandom();
    word[79:64] = 16'($urandom());
    word[95:80] = 16'(path);
    word[111:96] = {6'(gen), 10'(tag)};
    word[112] = 1'($urandom_range(0, 1));
    word[127:113] = status;
    return word;
  endfunction

  // Host: submit parents

  task automatic host_drive();
    int index;
    int template_index;
    logic [511:0] sqe;
    if (host_offering) begin
      return;
    end
    if (submit_queue.size() == 0 || $urandom_range(0, 99) < submit_gap_percent) begin
      return;
    end
    template_index = submit_queue.pop_front();
    index = serial_next % INSTANCES;
    if (inst_state[index] == PARENT_OFFERED || inst_state[index] == PARENT_ACCEPTED) begin
      fail("bench ran out of parent instances");
      return;
    end
    sqe = parent_mem[template_index][511:0];
    sqe[319:288] = serial_next;
    inst_serial[index] = serial_next;
    inst_template[index] = template_index;
    inst_state[index] = PARENT_OFFERED;
    inst_sqe[index] = sqe;
    inst_relaxed[index] = 0;
    inst_force_pathing[index] = force_pathing_next;
    if (force_pathing_next) begin
      serve_lost();
    end
    inst_pieces_decide[index] = 0;
    force_pathing_next = 0;
    inst_first_sub[index] = -1;
    inst_last_sub[index] = -1;
    inst_last_merge[index] = -1;
    inst_first_error[index] = -1;
    offered_serial = serial_next;
    serial_next++;
    host_offering = 1;
    host_sqe_valid <= 1'b1;
    host_sqe_data <= sqe;
    host_sqe_qid <= parent_mem[template_index][515:512];
  endtask

  task automatic host_accepted();
    int index = offered_serial % INSTANCES;
    inst_state[index] = PARENT_ACCEPTED;
    inst_accept[index] = cycle;
    accepted_since_reset++;
    if (template_count(inst_template[index]) == 0) begin
      serve_lost();
    end
    if (relax_open || cycle <= relax_until) begin
      inst_relaxed[index] = 1;
    end
    expect_queue.push_back(offered_serial);
    host_offering = 0;
    host_sqe_valid <= 1'b0;
  endtask

  // Host: check parent completions

  task automatic host_completion(logic [127:0] data);
    int serial;
    int index;
    int template_index;
    logic [127:0] expected;
    logic [14:0] status;
    bit pathing;
    bit unissued;
    cqes_total++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("parent CQE %h with no parent outstanding", data));
      return;
    end
    serial = expect_queue.pop_front();
    index = serial % INSTANCES;
    template_index = inst_template[index];
    expected = cqe_mem[template_index];
    if (inst_force_pathing[index]) begin
      expected[127:113] = STATUS_PATHING;
    end
    if (inst_pieces_decide[index] && expected[127:113] == '0) begin
      for (int k = 0; k < template_count(template_index); k++) begin
        longint key = piece_key(serial, k);
        if (pieces.exists(key) && pieces[key].state == PIECE_FAILED) begin
          expected[127:113] = STATUS_PATHING;
        end
      end
    end
    status = data[127:113];
    if (data != expected) begin
      if (!(inst_relaxed[index] && status == STATUS_PATHING
            && data[112:0] == expected[112:0])) begin
        fail($sformatf("parent %0d (template %0d): CQE %h, expected %h", serial,
                       template_index, data, expected));
      end
    end
    pathing = status == STATUS_PATHING;
    unissued = template_count(template_index) == 0;
    for (int k = 0; k < template_count(template_index); k++) begin
      longint key = piece_key(serial, k);
      piece_t piece;
      if (!pieces.exists(key)) begin
        if (!pathing) begin
          fail($sformatf("parent %0d completed without piece %0d", serial, k));
        end
        unissued = 1;
        continue;
      end
      piece = pieces[key];
      if (piece.state == PIECE_ISSUED) begin
        fail($sformatf("parent %0d completed with piece %0d outstanding", serial, k));
      end else if (piece.state == PIECE_FAILED) begin
        if (!pathing) begin
          fail($sformatf("parent %0d completed while piece %0d waits for reissue", serial, k));
        end
        // A tag given up after a failure is retired with one more generation
        // before its hand-back, and freed with the one after that.
        tag_busy[piece.tag] = 0;
        next_gen[piece.tag] = (piece.gen + 2) % 64;
        gen_known[piece.tag] = 1;
        handed_back[key] = piece;
        handback_total++;
        retries_waiting--;
      end
      pieces.delete(key);
    end

    // hand-backs of pieces never sent consume tags the bench never saw
    if (unissued) begin
      serve_lost();
      for (int tag = 0; tag < 1024; tag++) begin
        if (!tag_busy[tag]) begin
          gen_known[tag] = 0;
        end
      end
    end
    if (latency_on && inst_last_merge[index] >= 0) begin
      longint release_cycles = cycle - inst_last_merge[index];
      if (release_cycles > worst_release) begin
        worst_release = release_cycles;
      end
    end
    inst_state[index] = PARENT_RELEASED;
  endtask

  // Transport engine: take sub-SQEs

  function automatic int find_piece(int template_index, logic [511:0] sqe);
    int first = template_first(template_index);
    for (int k = 0; k < template_count(template_index); k++) begin
      logic [255:0] record = piece_mem[first + k];
      if (record[213] || record[63:0] == sqe[383:320]) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic check_sub(logic [511:0] sqe, int path);
    int tag = int'(sqe[25:16]);
    int gen = int'(sqe[31:26]);
    int serial = int'(sqe[319:288]);
    int index = serial % INSTANCES;
    int template_index;
    int k;
    logic [255:0] record;
    logic [511:0] parent;
    longint key;
    piece_t piece;
    int length;
    issued_total++;
    if (path >= PATHS) begin
      fail($sformatf("sub-SQE on path %0d", path));
      return;
    end
    issued_count[path]++;

    // credit and eligibility
    if (bench_credit[path] == 0) begin
      fail($sformatf("credit overrun on path %0d", path));
    end else begin
      bench_credit[path]--;
    end
    if (!cfg_enabled[path] && cycle > disable_cycle[path] + CONFIG_WINDOW) begin
      fail($sformatf("sub-SQE on disabled path %0d", path));
    end
    if (!path_up[path] && cycle > down_cycle[path] + FAIL_WINDOW) begin
      fail($sformatf("sub-SQE on path %0d, down since cycle %0d", path, down_cycle[path]));
    end
    if (!path_up[path] && cycle - down_cycle[path] > worst_down_send) begin
      worst_down_send = cycle - down_cycle[path];
    end
    for (int q = 0; q < PATHS; q++) begin
      if (q != path && cfg_enabled[q] && path_up[q] && bench_credit[q] > 4 && mdts_now[q] == 20
          && cycle > usable_since[q] + CONFIG_WINDOW
          && outstanding[path] > outstanding[q] + SELECT_SLACK) begin
        fail($sformatf("sub-SQE on path %0d with %0d outstanding while path %0d has %0d", path,
                       outstanding[path], q, outstanding[q]));
        break;
      end
    end
    outstanding[path]++;

    // parent and piece
    if (inst_serial[index] != serial || inst_state[index] != PARENT_ACCEPTED) begin
      fail($sformatf("sub-SQE tag %0d for parent %0d, which is not outstanding (state %0d)",
                     tag, serial, inst_state[index]));
      return;
    end
    if (inst_force_pathing[index]) begin
      fail($sformatf("sub-SQE for parent %0d, submitted with no path enabled", serial));
    end
    template_index = inst_template[index];
    parent = inst_sqe[index];
    k = find_piece(template_index, sqe);
    if (k < 0) begin
      fail($sformatf("sub-SQE SLBA %h matches no piece of parent %0d", sqe[383:320], serial));
      return;
    end
    record = piece_mem[template_first(template_index) + k];
    if (sqe[15:0] != parent[15:0] || sqe[63:32] != parent[63:32]) begin
      fail($sformatf("sub-SQE CDW0/CDW1 %h %h, parent %h %h", sqe[15:0], sqe[63:32],
                     parent[15:0], parent[63:32]));
    end
    if (sqe[191:64] != '0 || sqe[511:416] != '0) begin
      fail("sub-SQE CDW2 to CDW5 or CDW13 to CDW15 not 0");
    end
    if (record[213]) begin
      if (sqe[415:192] != parent[415:192]) begin
        fail($sformatf("whole command CDW6 to CDW12 changed: %h, parent %h", sqe[415:192],
                       parent[415:192]));
      end
      length = 0;
    end else begin
      if (sqe[255:192] != record[127:64] || sqe[279:256] != record[151:128]
          || sqe[287:280] != parent[287:280] || sqe[319:288] != parent[319:288]
          || sqe[399:384] != record[167:152] || sqe[415:400] != parent[415:400]) begin
        fail($sformatf("piece %0d of parent %0d: CDW6 to CDW12 %h, expected address %h length %h nlb %h",
                       k, serial, sqe[415:192], record[127:64], record[151:128], record[167:152]));
      end
      length = int'(record[151:128]);
      if (length > (1 << mdts_now[path])
          && !(cycle <= mdts_cycle[path] + CONFIG_WINDOW && length <= (1 << mdts_old[path]))) begin
        fail($sformatf("piece of %0d bytes on path %0d with maximum transfer %0d", length, path,
                       1 << mdts_now[path]));
      end
    end

    // tag and generation
    key = piece_key(serial, k);
    if (!pieces.exists(key)) begin
      if (tag_busy[tag]) begin
        fail($sformatf("tag %0d issued while still in use", tag));
      end
      if (gen_known[tag] && gen != next_gen[tag]) begin
        fail($sformatf("tag %0d issued with generation %0d, expected %0d", tag, gen,
                       next_gen[tag]));
      end
      taken_tag = tag;
      serve_pending = 0;
      piece.state = PIECE_ISSUED;
      piece.tag = tag;
      piece.gen = gen;
      piece.path = path;
      piece.attempts = 1;
      piece.failed_gen = -1;
      piece.failed_path = -1;
      tag_busy[tag] = 1;
    end else begin
      piece = pieces[key];
      if (piece.state != PIECE_FAILED) begin
        fail($sformatf("piece %0d of parent %0d issued twice (tag %0d)", k, serial, tag));
        return;
      end
      if (tag != piece.tag || gen != (piece.gen + 1) % 64) begin
        fail($sformatf("reissue as tag %0d gen %0d, expected tag %0d gen %0d", tag, gen,
                       piece.tag, (piece.gen + 1) % 64));
      end
      if (piece.attempts >= 4) begin
        fail($sformatf("tag %0d reissued a fourth time", tag));
      end
      piece.failed_gen = piece.gen;
      piece.failed_path = piece.path;
      piece.state = PIECE_ISSUED;
      reissue_log.push_back(key);
      reissue_cycles.push_back(cycle);
      retries_waiting--;
      piece.gen = gen;
      piece.path = path;
      piece.attempts++;
    end
    pieces[key] = piece;
    if (inst_first_sub[index] < 0) begin
      inst_first_sub[index] = cycle;
      if (latency_on && cycle - inst_accept[index] > worst_first_issue) begin
        worst_first_issue = cycle - inst_accept[index];
      end
    end
    inst_last_sub[index] = cycle;
    if (core_reset_edges == 0) begin
      engine_intake(serial, k, piece, record);
    end
    if (credit_mode == 0) begin
      credit_due[path].push_back(cycle + longint'($urandom_range(1, 4)));
    end
  endtask

  // Tag order
  //
  // Once the load that follows a core reset has settled, each list holds its
  // 256 tags in increasing order with the first four ready, and the last
  // refill read of each register file went to the odd list. A sub-command
  // issued before then leaves the order unchecked until the next core reset.
  task automatic serve_lost();
    serve_known = 0;
    serve_pending = 0;
  endtask

  task automatic pool_reset();
    for (int list = 0; list < 4; list++) begin
      pool_ready[list].delete();
      pool_stored[list].delete();
      for (int tag = 256 * list; tag < 256 * list + 256; tag++) begin
        if (tag < 256 * list + 4) begin
          pool_ready[list].push_back(tag);
        end else begin
          pool_stored[list].push_back(tag);
        end
      end
      pool_head[list] = 4;
      pool_tail[list] = 256;
    end
    for (int file = 0; file < 2; file++) begin
      pool_even_last[file] = 0;
      pool_arriving[file] = 0;
    end
    merge_banks.delete();
    merge_frees.delete();
    merge_next = 0;
    merge_last_stream = 1;
    serve_known = 1;
    serve_pending = 0;
  endtask

  // The merger reads the table one completion a cycle, at the earliest in the
  // cycle after the handshake. When both streams hand over together, the one
  // not read last goes first. The tag returns to its list two cycles after
  // the read.
  task automatic schedule_table_reads();
    int order [$];
    for (int i = 0; i < handover_stream.size(); i++) begin
      order.push_back(i);
    end
    if (order.size() == 2 && handover_stream[0] == merge_last_stream) begin
      order = '{1, 0};
    end
    foreach (order[n]) begin
      int i = order[n];
      longint slot = merge_next > cycle + 1 ? merge_next : cycle + 1;
      merge_next = slot + 1;
      merge_banks[slot] = 4'(1 << (handover_tag[i] / 256));
      if (handover_frees[i]) begin
        merge_frees[slot + 2] = handover_tag[i];
      end
      merge_last_stream = handover_stream[i];
    end
  endtask

  // One cycle of the free lists. A new sub-command takes the front tag of the
  // lowest list with a tag ready whose table bank the merger is not reading.
  // A list asks for a refill read while it has fewer than four tags ready or
  // arriving and more in its register file, except in a cycle that frees a
  // tag into the word that holds its next one. The two lists of a register
  // file take turns when both ask, and a tag read in one cycle is ready in
  // the next but one.
  task automatic pool_cycle(longint now);
    logic [3:0] busy = merge_banks.exists(now) ? merge_banks[now] : '0;
    int freed = merge_frees.exists(now) ? merge_frees[now] : -1;
    bit wanted [4];
    bit serve_odd [2];
    bit read [2];
    int chosen = -1;
    merge_banks.delete(now);
    merge_frees.delete(now);
    if (!serve_known) begin
      return;
    end

    for (int list = 0; list < 4; list++) begin
      if (chosen < 0 && pool_ready[list].size() > 0 && !busy[list]) begin
        chosen = list;
      end
    end
    if (taken_tag >= 0) begin
      if (chosen < 0) begin
        fail($sformatf("tag %0d issued while no free list had a tag ready", taken_tag));
        serve_lost();
        return;
      end
      if (pool_ready[chosen][0] != taken_tag) begin
        fail($sformatf("tag %0d issued, the serve order gives tag %0d from list %0d", taken_tag,
                       pool_ready[chosen][0], chosen));
        serve_lost();
        return;
      end
      serve_checked++;
    end

    for (int list = 0; list < 4; list++) begin
      int filled = pool_ready[list].size();
      bit pushed = freed >= 0 && freed / 256 == list;
      if (pool_arriving[list / 2] && pool_arriving_list[list / 2] == list) begin
        filled++;
      end
      wanted[list] = pool_stored[list].size() > 0 && filled < 4
                   && !(pushed && (pool_tail[list] / 4) % 64 == (pool_head[list] / 4) % 64);
    end

    if (taken_tag >= 0) begin
      void'(pool_ready[chosen].pop_front());
    end
    for (int file = 0; file < 2; file++) begin
      if (pool_arriving[file]) begin
        pool_ready[pool_arriving_list[file]].push_back(pool_arriving_tag[file]);
      end
      serve_odd[file] = wanted[2 * file + 1] && (!wanted[2 * file] || pool_even_last[file]);
      read[file] = wanted[2 * file] || wanted[2 * file + 1];
      pool_arriving[file] = read[file];
      if (read[file]) begin
        int list = 2 * file + int'(serve_odd[file]);
        pool_arriving_list[file] = list;
        pool_arriving_tag[file] = pool_stored[list].pop_front();
        pool_head[list] = (pool_head[list] + 1) % 512;
        pool_even_last[file] = !serve_odd[file];
      end
    end
    if (freed >= 0) begin
      pool_stored[freed / 256].push_back(freed);
      pool_tail[freed / 256] = (pool_tail[freed / 256] + 1) % 512;
    end
  endtask

  task automatic add_job(bit bogus, int tag, int gen, int path, int path_field, int serial,
                         int piece, longint ready, logic [14:0] status = BOGUS_STATUS);
    job_t job;
    job.bogus = bogus;
    job.status = status;
    job.tag = tag;
    job.gen = gen;
    job.path = path;
    job.path_field = path_field;
    job.serial = serial;
    job.piece = piece;
    job.ready = ready;
    jobs[stream_of(path_field)].push_back(job);
  endtask

  task automatic engine_intake(int serial, int k, piece_t piece, logic [255:0] record);
    longint key = piece_key(serial, k);
    longint ready = cycle + longint'(delay_min) + longint'($urandom_range(0, delay_range))
                    + longint'(record[205:198]);
    if (piece.attempts == 1) begin
      if (record[208]) begin
        add_job(1, piece.tag, (piece.gen + 63) % 64, piece.path, piece.path, serial, k, cycle + 2);
        bogus_waiting[key] = bogus_waiting.exists(key) ? bogus_waiting[key] + 1 : 1;
      end
      if (record[209]) begin
        add_job(1, piece.tag, piece.gen, piece.path, (piece.path + 1) % PATHS, serial, k,
                cycle + 2);
        bogus_waiting[key] = bogus_waiting.exists(key) ? bogus_waiting[key] + 1 : 1;
      end
    end else if (piece.attempts == 2 && record[207]) begin
      add_job(1, piece.tag, piece.failed_gen, piece.failed_path, piece.failed_path, serial, k,
              cycle + 2);
      bogus_waiting[key] = bogus_waiting.exists(key) ? bogus_waiting[key] + 1 : 1;
    end
    add_job(0, piece.tag, piece.gen, piece.path, piece.path, serial, k, ready);
  endtask

  // Transport engine: return completions

  function automatic bit job_ready(job_t job);
    longint key = piece_key(job.serial, job.piece);
    int index = job.serial % INSTANCES;
    logic [255:0] record;
    if (engine_scheduled) begin
      return scheduled_at.exists(key) && cycle >= scheduled_at[key];
    end
    if (cycle < job.ready || hold_mask[job.path_field]) begin
      return 0;
    end
    if (job.bogus) begin
      return 1;
    end
    if (bogus_waiting.exists(key) && bogus_waiting[key] > 0) begin
      return 0;
    end
    if (bogus_done.exists(key) && cycle < bogus_done[key] + 8) begin
      return 0;
    end
    record = piece_mem[template_first(inst_template[index]) + job.piece];
    if (record[212] && (inst_first_error[index] < 0 || cycle < inst_first_error[index] + 16)) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic engine_pick(int stream);
    int candidates [$];
    int choice;
    job_t job;
    logic [14:0] status;
    if (current_valid[stream]) begin
      return;
    end
    if (!engine_scheduled && $urandom_range(0, 99) < engine_gap_percent) begin
      return;
    end
    for (int i = 0; i < jobs[stream].size() && candidates.size() < 8; i++) begin
      if (job_ready(jobs[stream][i])) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    choice = engine_scheduled ? candidates[0] : candidates[$urandom_range(0, candidates.size() - 1)];
    job = jobs[stream][choice];
    jobs[stream].delete(choice);
    if (job.bogus) begin
      status = job.status;
    end else begin
      int index = job.serial % INSTANCES;
      longint key = piece_key(job.serial, job.piece);
      logic [255:0] record = piece_mem[template_first(inst_template[index]) + job.piece];
      piece_t piece = pieces[key];
      if (fail_next.exists(key)) begin
        fail_next.delete(key);
        status = random_path_status();
      end else if (broken_mask[job.path] || piece.attempts <= int'(record[182:180])) begin
        status = random_path_status();
      end else begin
        status = record[197:183];
      end
    end
    current[stream] = job;
    current_valid[stream] = 1;
    if (stream == 0) begin
      rdma_cqe_valid <= 1'b1;
      rdma_cqe_data <= sub_cqe(job.tag, job.gen, job.path_field, status);
    end else begin
      tcp_cqe_valid <= 1'b1;
      tcp_cqe_data <= sub_cqe(job.tag, job.gen, job.path_field, status);
    end
  endtask

  task automatic completion_accepted(int stream, logic [127:0] data);
    job_t job = current[stream];
    logic [14:0] status = data[127:113];
    longint key = piece_key(job.serial, job.piece);
    int index = job.serial % INSTANCES;
    logic [255:0] record;
    piece_t piece;
    current_valid[stream] = 0;
    if (stream == 0) begin
      rdma_cqe_valid <= 1'b0;
    end else begin
      tcp_cqe_valid <= 1'b0;
    end
    merged_total++;
    handover_stream.push_back(stream);
    handover_tag.push_back(job.tag);
    handover_frees.push_back(1'b0);
    if (job.bogus) begin
      dropped_total++;
      if (bogus_waiting.exists(key)) begin
        bogus_waiting[key]--;
      end
      bogus_done[key] = cycle;
      return;
    end
    if (!pieces.exists(key)) begin
      fail($sformatf("completion for a piece the bench does not hold (tag %0d)", job.tag));
      return;
    end
    piece = pieces[key];
    record = piece_mem[template_first(inst_template[index]) + job.piece];
    completed_count[job.path]++;
    outstanding[job.path]--;
    if (credit_mode == 1) begin
      credit_due[job.path].push_back(cycle + 1);
    end
    inst_last_merge[index] = cycle;
    if (train_on && stream == 0) begin
      train_keys.push_back(key);
      train_cycles.push_back(cycle);
    end
    if (path_failure(status)) begin
      failures_total++;
      failure_log.push_back(key);
      failure_cycles.push_back(cycle);
      retries_waiting++;
      failure_count[job.path]++;
      piece.state = PIECE_FAILED;
      serve_lost();
      if (path_up[job.path]) begin
        path_up[job.path] = 0;
        down_cycle[job.path] = cycle;
      end
      if (piece.attempts == 1 && record[206]) begin
        add_job(1, piece.tag, piece.gen, piece.path, piece.path, job.serial, job.piece,
                cycle + FAIL_WINDOW);
        bogus_waiting[key] = bogus_waiting.exists(key) ? bogus_waiting[key] + 1 : 1;
      end
    end else begin
      if (status != 0) begin
        error_count[job.path]++;
      end
      piece.state = PIECE_DONE;
      tag_busy[piece.tag] = 0;
      handover_frees[handover_frees.size() - 1] = 1'b1;
      next_gen[piece.tag] = (piece.gen + 1) % 64;
      gen_known[piece.tag] = 1;
      if (record[211]) begin
        inst_first_error[index] = cycle;
      end
    end
    pieces[key] = piece;
  endtask

  // Transport engine: credits

  task automatic credit_drive();
    logic [PATHS-1:0] bits = '0;
    for (int p = 0; p < PATHS; p++) begin
      while (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
        void'(credit_due[p].pop_front());
        if (credit_hold_mask[p]) begin
          owed[p]++;
        end else if (credit_cap[p] != 0) begin
          if (credit_cap[p] > 0) begin
            credit_cap[p]--;
          end
          to_give[p]++;
        end
      end
      if (to_give[p] > 0) begin
        bits[p] = 1'b1;
        to_give[p]--;
      end
    end
    sub_credit <= bits;
  endtask

  // Core reset as the bench sees it: the engine restarts with the core and
  // every parent accepted before the ports closed is lost.
  task automatic core_flush();
    for (int i = 0; i < INSTANCES; i++) begin
      if (inst_state[i] == PARENT_ACCEPTED) begin
        inst_state[i] = PARENT_LOST;
      end
    end
    expect_queue.delete();
    accepted_since_reset = 0;
    pieces.delete();
    retries_waiting = 0;
    bogus_waiting.delete();
    bogus_done.delete();
    for (int s = 0; s < 2; s++) begin
      jobs[s].delete();
    end
    for (int tag = 0; tag < 1024; tag++) begin
      tag_busy[tag] = 0;
      next_gen[tag] = 0;
      gen_known[tag] = 1;
    end
    serve_lost();
    serve_pending = 1;
    for (int p = 0; p < PATHS; p++) begin
      bench_credit[p] = 0;
      to_give[p] = 0;
      owed[p] = 0;
      credit_due[p].delete();
      path_up[p] = 1;
      usable_since[p] = cycle;
      outstanding[p] = 0;
      issued_count[p] = 0;
      completed_count[p] = 0;
      error_count[p] = 0;
      failure_count[p] = 0;
    end
  endtask

  // Core clock: every port of the core side

  always @(posedge core_clk) begin
    logic [PATHS-1:0] credit_before;
    cycle++;
    credit_before = sub_credit;

    // reset of the core and of its transport engines
    if (!core_rst_n) begin
      core_release_edges = 0;
      core_reset_edges++;
      current_valid[0] = 0;
      current_valid[1] = 0;
      rdma_cqe_valid <= 1'b0;
      tcp_cqe_valid <= 1'b0;
      sub_credit <= '0;
      credit_before = '0;
      if (core_reset_edges == 4) begin
        core_quiet_check = 1;
        core_outputs_known = 1;
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_reset_edges = 0;
      end
      if (core_release_edges < 1000) begin
        core_release_edges++;
      end
      if (core_release_edges == CREDIT_START) begin
        for (int p = 0; p < PATHS; p++) begin
          to_give[p] = credit_init;
        end
      end
    end
    if (core_quiet_check) begin
      if (host_sqe_ready || host_cqe_valid || sub_valid || rdma_cqe_ready || tcp_cqe_ready) begin
        if (core_rst_n && core_release_edges > INIT_CYCLES) begin
          core_quiet_check = 0;
        end else begin
          fail($sformatf("core port active in reset: sqe_ready %b cqe_valid %b sub_valid %b rdma_ready %b tcp_ready %b",
                         host_sqe_ready, host_cqe_valid, sub_valid, rdma_cqe_ready, tcp_cqe_ready));
        end
      end
    end

    // handshakes on this edge, once the power-up reset has reached the ports
    if (core_outputs_known) begin
      if (host_cqe_valid && host_cqe_ready) begin
        host_completion(host_cqe_data);
      end
      if (host_sqe_valid && host_sqe_ready) begin
        host_accepted();
      end
      if (sub_valid) begin
        check_sub(sub_sqe, int'(sub_path));
      end
      if (rdma_cqe_valid && rdma_cqe_ready && current_valid[0]) begin
        completion_accepted(0, rdma_cqe_data);
      end
      if (tcp_cqe_valid && tcp_cqe_ready && current_valid[1]) begin
        completion_accepted(1, tcp_cqe_data);
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      if (credit_before[p] && bench_credit[p] < 255) begin
        bench_credit[p]++;
      end
    end
    if (core_reset_edges == 4) begin
      core_flush();
    end
    if (core_rst_n && serve_pending && core_release_edges == POOL_SETTLE) begin
      pool_reset();
    end
    if (core_rst_n && core_outputs_known) begin
      schedule_table_reads();
      pool_cycle(cycle - 1);
    end
    taken_tag = -1;
    handover_stream.delete();
    handover_tag.delete();
    handover_frees.delete();

    // idle: nothing may move
    if (idle_check) begin
      automatic logic [5:0] now = {host_sqe_ready, host_cqe_valid, sub_valid, rdma_cqe_ready, tcp_cqe_ready,
                         temp_alarm};
      if (now != idle_snapshot) begin
        fail($sformatf("port changed while idle: %b, was %b", now, idle_snapshot));
        idle_snapshot = now;
      end
    end

    // drive the next cycle
    host_drive();
    host_cqe_ready <= $urandom_range(0, 99) < cqe_ready_percent;
    if (core_rst_n && core_reset_edges == 0) begin
      engine_pick(0);
      engine_pick(1);
      credit_drive();
    end
  end

  // fabric side: hreadyout held low while the fabric is in reset
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 4 && ahb_hreadyout) begin
        fail("ahb_hreadyout high during fabric reset");
      end
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // Startup of the register file after a fabric reset: hreadyout low, then
  // one cycle of hresp alone and one of hresp with hreadyout. An address
  // phase taken before that second cycle must end in ERROR.
  bit startup_watch = 0;
  int startup_step = 0;
  int startup_waited = 0;
  bit startup_taken = 0;
  bit startup_taken_low = 0;

  always @(posedge fabric_clk) begin
    if (startup_watch && fabric_rst_n) begin
      if (ahb_hsel && ahb_hready && ahb_htrans[1] && !startup_taken) begin
        startup_taken = 1;
        startup_taken_low = !ahb_hreadyout;
      end
      case (startup_step)
        0: begin
          if (ahb_hresp && !ahb_hreadyout) begin
            startup_step = 1;
          end else if (ahb_hresp || ahb_hreadyout) begin
            fail($sformatf("fabric startup: hreadyout %b hresp %b before the first ERROR cycle",
                           ahb_hreadyout, ahb_hresp));
            startup_step = 2;
          end else if (++startup_waited > 8) begin
            fail("fabric startup: no ERROR cycle within 8 cycles of the reset release");
            startup_step = 2;
          end
        end
        1: begin
          if (ahb_hresp && ahb_hreadyout) begin
            startup_step = 2;
          end else if (!ahb_hresp) begin
            fail($sformatf("fabric startup: hreadyout %b hresp %b after the first ERROR cycle",
                           ahb_hreadyout, ahb_hresp));
            startup_step = 2;
          end
        end
        default: ;
      endcase
    end
  end

  // temp_alarm must stay low while this is set
  bit alarm_forbidden = 0;

  always @(posedge ref_clk) begin
    if (alarm_forbidden && temp_alarm) begin
      fail("temp_alarm set with the sensor enabled below its threshold");
      alarm_forbidden = 0;
    end
  end

  // Configuration as the bench sees it

  task automatic config_written(logic [11:0] address, logic [31:0] data);
    if (address == REG_PATH_ENABLE) begin
      for (int p = 0; p < PATHS; p++) begin
        if (cfg_enabled[p] && !data[p]) begin
          disable_cycle[p] = cycle;
        end
        if (!cfg_enabled[p] && data[p]) begin
          usable_since[p] = cycle;
        end
        cfg_enabled[p] = data[p];
      end
      if (relax_open) begin
        relax_open = 0;
        relax_until = cycle + CONFIG_WINDOW;
      end
    end else if (address == REG_PATH_UP) begin
      for (int p = 0; p < PATHS; p++) begin
        if (data[p]) begin
          if (!path_up[p]) begin
            usable_since[p] = cycle;
          end
          path_up[p] = 1;
          up_toggle[p] = !up_toggle[p];
        end
      end
    end else if (address >= REG_PATH_MDTS && address < REG_PATH_MDTS + 12'(4 * PATHS)) begin
      int p = int'(address - REG_PATH_MDTS) / 4;
      int value = int'(data[4:0]);
      value = value < 12 ? 12 : (value > 20 ? 20 : value);
      if (value < mdts_now[p]) begin
        mdts_old[p] = mdts_now[p];
        mdts_cycle[p] = cycle;
      end
      mdts_now[p] = value;
    end
  endtask

  // Called when a fabric reset ends: the reset values reach the core one
  // configuration round trip after the register file leaves reset.
  task automatic config_reset();
    for (int p = 0; p < PATHS; p++) begin
      if (up_toggle[p] && !path_up[p]) begin
        path_up[p] = 1;
        usable_since[p] = cycle;
      end
      up_toggle[p] = 0;
      if (cfg_enabled[p]) begin
        disable_cycle[p] = cycle + FABRIC_RESET_WINDOW;
      end
      cfg_enabled[p] = 0;
      mdts_old[p] = mdts_now[p];
      mdts_cycle[p] = cycle + FABRIC_RESET_WINDOW;
      mdts_now[p] = 20;
    end
  endtask

  // relax parents in flight: they may end with the pathing error
  task automatic relax_parents();
    serve_lost();
    for (int i = 0; i < INSTANCES; i++) begin
      if (inst_state[i] == PARENT_ACCEPTED) begin
        inst_relaxed[i] = 1;
      end
    end
    relax_open = 1;
  endtask

  // AHB helpers

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0,
                           logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb.transfer(1'b1, address, size, data, unused, error, waits);
    if (error != expect_error) begin
      fail($sformatf("write of 0x%03h (size %0d) ended %s", address, size,
                     error ? "in ERROR" : "OKAY"));
    end
    if (!error) begin
      config_written(address, data);
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                          input logic [2:0] size = 3'd2);
    bit error;
    int waits;
    ahb.transfer(1'b0, address, size, '0, data, error, waits);
    if (error != expect_error) begin
      fail($sformatf("read of 0x%03h (size %0d) ended %s", address, size,
                     error ? "in ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data, expected,
                     mask));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic ref_cycles(int count);
    repeat (count) @(posedge ref_clk);
  endtask

  // Wait until STATUS says the core is initialized. STATUS follows a core
  // reset only after the crossing delay, so we first let that pass.
  task automatic wait_core_ready();
    logic [31:0] data;
    fabric_cycles(6);
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, data);
      if (data[0]) begin
        return;
      end
    end
    fail("core never reports itself initialized");
  endtask

  // Script

  int script_issued_from = 0;
  int script_failures_from = 0;
  logic [31:0] read_mask = '1;

  function automatic bit drained();
    return submit_queue.size() == 0 && !host_offering && expect_queue.size() == 0
           && jobs[0].size() == 0 && jobs[1].size() == 0 && !current_valid[0]
           && !current_valid[1];
  endfunction

  task automatic wait_drained(int limit);
    int count = 0;
    while (!drained()) begin
      @(posedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d queued, %0d parents outstanding, %0d and %0d completions held",
                       limit, submit_queue.size(), expect_queue.size(), jobs[0].size(),
                       jobs[1].size()));
        finish();
      end
    end
    core_cycles(20);
  endtask

  task automatic wait_until_issued(int count);
    int waited = 0;
    while (issued_total - script_issued_from < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("only %0d of %0d sub-SQEs issued", issued_total - script_issued_from,
                       count));
        finish();
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] up_bits = '0;
    for (int p = 0; p < PATHS; p++) begin
      reg_check(REG_COUNTERS + 12'(16 * p), issued_count[p]);
      reg_check(REG_COUNTERS + 12'(16 * p + 4), completed_count[p]);
      reg_check(REG_COUNTERS + 12'(16 * p + 8), error_count[p]);
      reg_check(REG_COUNTERS + 12'(16 * p + 12), failure_count[p]);
      up_bits[p] = path_up[p];
    end
    reg_check(REG_PATH_UP, up_bits, 32'(ALL_PATHS));
  endtask

  task automatic run_script();
    int pc = 0;
    forever begin
      logic [63:0] word = script_mem[pc];
      int op = int'(word[63:56]);
      int a = int'(word[55:32]);
      logic [31:0] b = word[31:0];
      logic [11:0] address = word[43:32];
      logic [2:0] size = word[46:44];
      pc++;
      case (op)
        OP_END: return;
        OP_SUBTEST: begin
          $display("sub-test %0d of %s at %t", a, test_name, $time);
          script_issued_from = issued_total;
          script_failures_from = failures_total;
          clear_logs();
        end
        OP_MARK: begin
          script_issued_from = issued_total;
          script_failures_from = failures_total;
          clear_logs();
        end
        OP_WRITE: reg_write(address, b, 0, size);
        OP_READ: reg_check(address, b, read_mask);
        OP_MASK: read_mask = b;
        OP_READ_ERROR: begin
          logic [31:0] data;
          reg_read(address, data, 1, size);
        end
        OP_WRITE_ERROR: reg_write(address, b, 1, size);
        OP_SUBMIT: begin
          for (int rep = 0; rep < int'(b[31:16]); rep++) begin
            for (int t = a; t < a + int'(b[15:0]); t++) begin
              submit_queue.push_back(t);
            end
          end
        end
        OP_DRAIN: wait_drained(a == 0 ? 60000 : a);
        OP_WAIT: core_cycles(a);
        OP_HOLD: hold_mask |= PATHS'(b);
        OP_UNHOLD: hold_mask &= ~PATHS'(b);
        OP_CREDIT_HOLD: credit_hold_mask |= PATHS'(b);
        OP_CREDIT_FREE: begin
          credit_hold_mask &= ~PATHS'(b);
          for (int p = 0; p < PATHS; p++) begin
            if (b[p]) begin
              to_give[p] += owed[p];
              owed[p] = 0;
            end
          end
        end
        OP_CREDIT_GIVE: to_give[a] += int'(b);
        OP_CREDIT_CAP: credit_cap[a] = b == '1 ? -1 : int'(b);
        OP_CREDIT_MODE: credit_mode = a;
        OP_CREDIT_INIT: credit_init = a;
        OP_BREAK: broken_mask |= PATHS'(b);
        OP_MEND: broken_mask &= ~PATHS'(b);
        OP_WAIT_ISSUED: wait_until_issued(a);
        OP_WAIT_FAILURES: begin
          int waited = 0;
          while (failures_total - script_failures_from < a) begin
            @(posedge core_clk);
            waited++;
            if (waited > 4 * a + 2000) begin
              fail($sformatf("only %0d of %0d path failures taken; the merger stalls",
                             failures_total - script_failures_from, a));
              finish();
            end
          end
        end
        OP_EXPECT_QUIET: begin
          int issued_before = issued_total;
          core_cycles(a);
          if (issued_total != issued_before) begin
            fail($sformatf("%0d sub-SQEs sent while none may be", issued_total - issued_before));
          end
        end
        OP_COUNTERS: check_counters();
        OP_EXPECT_OUTSTANDING: begin
          int waited = 0;
          while (expect_queue.size() < a && waited < 20000) begin
            @(posedge core_clk);
            waited++;
          end
          repeat (200) begin
            @(posedge core_clk);
            if (expect_queue.size() != a || host_sqe_ready) begin
              fail($sformatf("%0d parents outstanding, host_sqe_ready %b, expected %0d and 0",
                             expect_queue.size(), host_sqe_ready, a));
              break;
            end
          end
        end
        OP_HOST: begin
          cqe_ready_percent = a;
          submit_gap_percent = int'(b);
        end
        OP_DELAY: begin
          delay_min = a;
          delay_range = int'(b[15:0]);
          engine_gap_percent = int'(b[31:16]);
        end
        OP_SOAK: begin
          int total = 0;
          for (int p = 0; p < PATHS; p++) begin
            if (cfg_enabled[p] && path_up[p]) begin
              total += bench_credit[p] + to_give[p];
            end
          end
          script_issued_from = issued_total;
          repeat (total) submit_queue.push_back(a);
          wait_until_issued(total);
        end
        OP_RUN: run_procedure(a, b);
        default: begin
          fail($sformatf("unknown script operation %h", op));
          finish();
        end
      endcase
    end
  endtask

  // Procedures

  task automatic run_procedure(int number, logic [31:0] argument);
    case (number)
      RUN_IDLE: idle_run(int'(argument));
      RUN_AHB_PROTOCOL: ahb_protocol();
      RUN_SENSOR: sensor_run();
      RUN_CORE_RESET: core_reset_run(int'(argument));
      RUN_FABRIC_RESET: fabric_reset_run(int'(argument));
      RUN_REF_RESET: ref_reset_run();
      RUN_ALL_RESETS: all_resets_run();
      RUN_CORE_SWEEP: core_sweep();
      RUN_FABRIC_SWEEP: fabric_sweep(int'(argument[11:0]), int'(argument[23:12]));
      RUN_REF_SWEEP: ref_sweep();
      RUN_LATENCY: latency_run(argument != 0);
      RUN_MEASURE: measure_run(int'(argument));
      RUN_FABRIC_CAUGHT: fabric_caught();
      RUN_CORE_UNCONFIGURED: core_unconfigured();
      RUN_FABRIC_STARTUP: fabric_startup();
      RUN_RING_PARK: ring_park(int'(argument));
      RUN_SENSOR_ORDER: sensor_order();
      RUN_SCAN_REFAIL: scan_refail();
      RUN_SCAN_BEHIND: scan_behind();
      RUN_LATE_SUCCESS: late_success(int'(argument[11:0]), int'(argument[23:12]));
      RUN_BACK_TO_BACK: back_to_back(int'(argument[11:0]), int'(argument[23:12]));
      RUN_FAIL_DESCENDING: fail_descending(PATHS'(argument));
      default: fail($sformatf("unknown procedure %0d", number));
    endcase
  endtask

  task automatic idle_run(int cycles);
    core_cycles(50);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    idle_snapshot = {host_sqe_ready, host_cqe_valid, sub_valid, rdma_cqe_ready, tcp_cqe_ready,
                     temp_alarm};
    idle_check = 1;
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      if (ahb_hresp || !ahb_hreadyout) begin
        fail("AHB slave not idle on a quiet bus");
      end
    end
    idle_check = 0;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (!host_sqe_ready) begin
      fail("host_sqe_ready low in an idle block");
    end
  endtask

  task automatic measure_run(int window);
    int issued_start;
    int merged_start;
    core_cycles(200);
    issued_start = issued_total;
    merged_start = merged_total;
    $display("FIGURE steady_start_ns %0d", int'($realtime));
    core_cycles(window);
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    $display("FIGURE issue_rate %0.4f", real'(issued_total - issued_start) / real'(window));
    $display("FIGURE merge_rate %0.4f", real'(merged_total - merged_start) / real'(window));
    if (submit_queue.size() == 0) begin
      fail("host ran out of parents inside the measured window");
    end
  endtask

  task automatic latency_run(bit start);
    int index;
    if (start) begin
      latency_on = 1;
      worst_first_issue = 0;
      worst_release = 0;
      latency_first_serial = serial_next;
      return;
    end
    latency_on = 0;
    index = latency_first_serial % INSTANCES;
    $display("FIGURE burst_issue_cycles %0d", inst_last_sub[index] - inst_first_sub[index] + 1);
    $display("FIGURE first_issue_cycles %0d", worst_first_issue);
    $display("FIGURE release_cycles %0d", worst_release);
  endtask

  // Register file protocol

  task automatic ahb_protocol();
    logic [31:0] data;
    logic [31:0] beats [4];
    logic [31:0] read_beats [4];
    bit error;
    int waits;

    // core registers wait, csr registers do not
    ahb.transfer(1'b0, REG_COUNTERS, 3'd2, '0, data, error, waits);
    if (error || waits == 0) begin
      fail($sformatf("core register read: error %b, %0d wait states", error, waits));
    end
    ahb.transfer(1'b0, REG_ID, 3'd2, '0, data, error, waits);
    if (error || waits != 0 || data != 32'h494F534D) begin
      fail($sformatf("ID read: %h, error %b, %0d wait states", data, error, waits));
    end
    ahb.transfer(1'b1, REG_TSENSE_THRESHOLD, 3'd2, 32'h155, data, error, waits);
    if (error || waits != 0) begin
      fail($sformatf("csr write: error %b, %0d wait states", error, waits));
    end

    // write then read of one register, back to back
    ahb.write_then_read(REG_TSENSE_THRESHOLD, 32'h2AA, data, error);
    if (error || data[9:0] != 10'h2AA) begin
      fail($sformatf("back-to-back read returns %h, expected 2aa", data));
    end
    ahb.write_then_read(REG_PATH_MDTS + 12'h8, 32'h11, data, error);
    if (error || data[4:0] != 5'h11) begin
      fail($sformatf("back-to-back read of PATH_MDTS[2] returns %h", data));
    end

    // bursts
    beats = '{32'h0C, 32'h0D, 32'h13, 32'h14};
    ahb.burst(1'b1, REG_PATH_MDTS, beats, read_beats, error);
    if (error) begin
      fail("burst write ended in ERROR");
    end
    for (int p = 0; p < 4; p++) begin
      config_written(REG_PATH_MDTS + 12'(4 * p), beats[p]);
    end
    ahb.burst(1'b0, REG_PATH_MDTS, beats, read_beats, error);
    for (int beat = 0; beat < 4; beat++) begin
      if (error || read_beats[beat][4:0] != beats[beat][4:0]) begin
        fail($sformatf("burst read beat %0d returns %h, expected %h", beat, read_beats[beat],
                       beats[beat]));
      end
    end
    ahb.burst(1'b0, REG_COUNTERS, beats, read_beats, error);
    if (error) begin
      fail("burst read of counters ended in ERROR");
    end

    // a transfer that does not select the block has no effect
    ahb.unselected_write(REG_TSENSE_THRESHOLD, 32'h0F0);
    reg_check(REG_TSENSE_THRESHOLD, 32'h2AA, 32'h3FF);
    for (int p = 0; p < PATHS; p++) begin
      reg_write(REG_PATH_MDTS + 12'(4 * p), 32'd20);
    end
    reg_write(REG_TSENSE_THRESHOLD, 32'h3FF);
  endtask

  // Thermal sensor

  int sensor_reading;
  int sensor_period;

  task automatic wait_alarm(bit expected, int limit, string step);
    int waited = 0;
    while (temp_alarm !== expected) begin
      @(posedge ref_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("temp_alarm not %b %0d ref cycles after %s", expected, limit, step));
        return;
      end
    end
  endtask

  // the code and alarm reach the register file a few ref cycles after the pin
  task automatic sensor_status(int code, bit alarm);
    ref_cycles(10);
    reg_check(REG_TSENSE_STATUS, {15'b0, alarm, 6'b0, 10'(code)}, 32'h0001_03FF);
  endtask

  task automatic sensor_run();
    int settle = sensor_period + 16;
    reg_write(REG_TSENSE_THRESHOLD, 32'h3FF);
    reg_write(REG_TSENSE_CTRL, 32'h1);
    ref_cycles(settle);
    sensor_status(sensor_reading, 0);
    if (temp_alarm !== 1'b0) begin
      fail("temp_alarm set below the threshold");
    end

    // alarm at and above the threshold
    reg_write(REG_TSENSE_THRESHOLD, 32'(sensor_reading));
    wait_alarm(1, 24, "threshold at the code");
    sensor_status(sensor_reading, 1);
    reg_write(REG_TSENSE_THRESHOLD, 32'(sensor_reading + 1));
    wait_alarm(0, 24, "threshold above the code");

    // trim moves the code
    reg_write(REG_TSENSE_CTRL, 32'h0301);
    wait_alarm(1, settle + 24, "trim +3");
    sensor_status(sensor_reading + 3, 1);
    reg_write(REG_TSENSE_CTRL, 32'h2C01);
    wait_alarm(0, settle + 24, "trim -20");
    ref_cycles(settle);
    sensor_status(sensor_reading - 20, 0);

    // no alarm while the sensor is off
    reg_write(REG_TSENSE_THRESHOLD, 32'h1);
    wait_alarm(1, 24, "threshold 1");
    reg_write(REG_TSENSE_CTRL, 32'h0);
    wait_alarm(0, 24, "sensor disable");
    ref_cycles(settle);
    if (temp_alarm !== 1'b0) begin
      fail("temp_alarm set while the sensor is off");
    end
    reg_check(REG_TSENSE_CTRL, 32'h0, 32'h3F01);
  endtask

  // Resets

  // assert a reset between edges, hold it for a number of its own cycles
  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(core_period * ($urandom_range(10, 90) / 100.0));
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int cycles);
    @(posedge fabric_clk);
    #(0.2 + $urandom_range(0, 150) / 100.0);
    fabric_rst_n = 1'b0;
    relax_parents();
    repeat (cycles) @(posedge fabric_clk);
    #0.6;
    fabric_rst_n = 1'b1;
    config_reset();
  endtask

  task automatic pulse_ref_reset(int cycles);
    @(posedge ref_clk);
    #(1.0 + $urandom_range(0, 700) / 100.0);
    ref_rst_n = 1'b0;
    repeat (cycles) @(posedge ref_clk);
    #3.0;
    ref_rst_n = 1'b1;
  endtask

  // core registers answer with ERROR while the core is in reset or initializing
  task automatic core_reset_run(int cycles);
    logic [31:0] data;
    bit error;
    int waits;
    int waited = 0;
    fork
      pulse_core_reset(cycles);
    join_none
    @(negedge core_rst_n);
    if (cycles >= 8) begin
      core_cycles(2);
      reg_read(REG_COUNTERS + 12'h10, data, 1);
    end
    if (!core_rst_n) begin
      @(posedge core_rst_n);
    end

    // first access once the reset ends: the core is still initializing
    ahb.transfer(1'b0, REG_PATH_UP, 3'd2, '0, data, error, waits);
    if (!error) begin
      fail("core register read right after the core reset did not end in ERROR");
    end
    reg_read(REG_STATUS, data);
    if (data[0]) begin
      fail("STATUS reports the core ready during its initialization");
    end

    // first access once the core is initialized
    do begin
      reg_read(REG_STATUS, data);
      waited++;
    end while (!data[0] && waited < 400);
    if (!data[0]) begin
      fail("core never reports itself initialized after its reset");
    end
    reg_check(REG_COUNTERS + 12'hC, 32'h0);
    reg_check(REG_PATH_UP, 32'(ALL_PATHS), 32'(ALL_PATHS));
  endtask

  task automatic fabric_reset_run(int cycles);
    logic [31:0] data;
    bit error;
    int waits;
    pulse_fabric_reset(cycles);

    // a transfer presented in the first cycle after the reset ends
    ahb.transfer(1'b0, REG_GEOMETRY, 3'd2, '0, data, error, waits);
    if (!error && data[11:0] != 12'hC11) begin
      fail($sformatf("first read after the fabric reset returns %h", data));
    end
    reg_check(REG_GEOMETRY, 32'h0C11, 32'h0F1F);
    reg_check(REG_PATH_ENABLE, 32'h0, 32'(ALL_PATHS));
    reg_check(REG_TSENSE_THRESHOLD, 32'h3FF, 32'h3FF);
    reg_check(REG_ID, 32'h494F534D);
  endtask

  // the AHB transfer caught by a fabric reset ends in ERROR
  task automatic fabric_caught();
    logic [31:0] data;
    bit error;
    int waits;
    fork
      ahb.transfer(1'b0, REG_COUNTERS + 12'h4, 3'd2, '0, data, error, waits);
      begin
        @(posedge fabric_clk iff (ahb_hsel && ahb_hreadyout));
        @(posedge fabric_clk);
        #0.3;
        fabric_rst_n = 1'b0;
        relax_parents();
        repeat (4) @(posedge fabric_clk);
        #0.6;
        fabric_rst_n = 1'b1;
        config_reset();
      end
    join
    if (!error) begin
      fail("AHB read caught by the fabric reset did not end in ERROR");
    end
    reg_check(REG_PATH_ENABLE, 32'h0, 32'(ALL_PATHS));
    wait_core_ready();
  endtask

  task automatic ref_reset_run();
    int settle = sensor_period + 16;
    reg_write(REG_TSENSE_THRESHOLD, 32'(sensor_reading - 8));
    reg_write(REG_TSENSE_CTRL, 32'h1);
    wait_alarm(1, settle + 24, "sensor enable");

    // long reset, then one at the minimum length
    for (int length = 12; length >= 4; length -= 8) begin
      fork
        pulse_ref_reset(length);
        begin
          @(negedge ref_rst_n);
          ref_cycles(5);
          if (temp_alarm !== 1'b0) begin
            fail("temp_alarm not cleared by the reference reset");
          end
        end
      join
      wait_alarm(1, settle + 24, "the reference reset");
      sensor_status(sensor_reading, 1);
    end
  endtask

  task automatic all_resets_run();
    #($urandom_range(0, 5000) / 1000.0);
    fork
      pulse_core_reset(4);
      pulse_fabric_reset(4);
      pulse_ref_reset(4);
    join
    wait_core_ready();
    reg_check(REG_PATH_ENABLE, 32'h0, 32'(ALL_PATHS));
    reg_check(REG_COUNTERS, 32'h0);
    if (temp_alarm !== 1'b0) begin
      fail("temp_alarm set after all resets");
    end
  endtask

  // core reset in each core cycle of a core register read
  task automatic core_sweep();
    logic [31:0] data;
    bit error;
    int waits;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        ahb.transfer(1'b0, REG_PATH_UP, 3'd2, '0, data, error, waits);
        begin
          @(posedge fabric_clk iff (ahb_hsel && ahb_hreadyout));
          core_cycles(offset);
          #0.2;
          core_rst_n = 1'b0;
          core_cycles(4);
          #0.3;
          core_rst_n = 1'b1;
        end
      join
      if (!error && data[PATHS-1:0] != ALL_PATHS) begin
        fail($sformatf("PATH_UP read across a core reset %0d cycles into it returns %h", offset,
                       data));
      end
      wait_core_ready();
      ahb.transfer(1'b0, REG_PATH_UP, 3'd2, '0, data, error, waits);
      if (error || data[PATHS-1:0] != ALL_PATHS) begin
        fail($sformatf("PATH_UP read after a core reset %0d cycles into a read: %h, error %b",
                       offset, data, error));
      end
    end
  endtask

  // fabric reset in each core cycle of the configuration transfer: the
  // reset values must reach the core, so a parent finds no path enabled
  task automatic fabric_sweep(int first, int count);
    for (int offset = 0; offset < 16; offset++) begin
      submit_queue.push_back(first + offset % count);
      core_cycles(offset);
      #0.3;
      fabric_rst_n = 1'b0;
      relax_parents();
      fabric_cycles(4);
      #0.6;
      fabric_rst_n = 1'b1;
      config_reset();
      fabric_cycles(6);
      reg_check(REG_PATH_ENABLE, 32'h0, 32'(ALL_PATHS));
      wait_drained(4000);
      core_cycles(FABRIC_RESET_WINDOW);
      force_pathing_next = 1;
      submit_queue.push_back(first + (offset + 1) % count);
      wait_drained(4000);
      reg_write(REG_PATH_ENABLE, 32'(ALL_PATHS));
      core_cycles(CONFIG_WINDOW);
    end
  endtask

  // reference reset in each cycle of the sensor transfers
  task automatic ref_sweep();
    int settle = sensor_period + 16;
    reg_write(REG_TSENSE_THRESHOLD, 32'(sensor_reading - 4));
    reg_write(REG_TSENSE_CTRL, 32'h1);
    wait_alarm(1, settle + 24, "sensor enable");
    for (int offset = 0; offset < 20; offset++) begin
      @(posedge ref_clk);
      #(0.4 + 2.3 * offset);
      ref_rst_n = 1'b0;
      ref_cycles(4);
      #2.0;
      ref_rst_n = 1'b1;
      ref_cycles(2);
      if (temp_alarm !== 1'b0) begin
        fail("temp_alarm not cleared by the reference reset");
      end
      wait_alarm(1, settle + 24, "a reference reset in the sweep");
    end
    sensor_status(sensor_reading, 1);

    // the fabric reset turns the sensor off
    fabric_rst_n = 1'b0;
    relax_parents();
    fabric_cycles(4);
    #0.6;
    fabric_rst_n = 1'b1;
    config_reset();
    wait_alarm(0, 40, "a fabric reset");
    reg_check(REG_TSENSE_CTRL, 32'h0, 32'h3F01);
  endtask

  // Core restart with the register file held in reset: without a fresh
  // configuration word the core ports stay closed after initialization.
  task automatic core_unconfigured();
    @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b0;
    relax_parents();
    fabric_cycles(4);
    pulse_core_reset(4);
    for (int i = 0; i < 4 * INIT_CYCLES; i++) begin
      @(posedge core_clk);
      if (host_sqe_ready || host_cqe_valid || sub_valid || rdma_cqe_ready || tcp_cqe_ready) begin
        fail($sformatf("core port open %0d cycles after a core reset with no configuration: sqe_ready %b cqe_valid %b sub_valid %b rdma_ready %b tcp_ready %b",
                       i, host_sqe_ready, host_cqe_valid, sub_valid, rdma_cqe_ready,
                       tcp_cqe_ready));
        break;
      end
    end
    @(posedge fabric_clk);
    #0.6;
    fabric_rst_n = 1'b1;
    config_reset();
    wait_core_ready();
    reg_check(REG_PATH_ENABLE, 32'h0, 32'(ALL_PATHS));
    reg_check(REG_PATH_UP, 32'(ALL_PATHS), 32'(ALL_PATHS));
  endtask

  // A write offered in each fabric cycle after a fabric reset, while the
  // bus HREADY is high. Its outcome follows from the cycle that takes it.
  task automatic fabric_startup();
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] data;
      logic [31:0] value = 32'h100 + 32'(offset);
      bit error;
      int waits;
      startup_step = 0;
      startup_waited = 0;
      startup_taken = 0;
      pulse_fabric_reset(4);
      startup_watch = 1;
      fabric_cycles(offset);
      ahb.transfer(1'b1, REG_TSENSE_THRESHOLD, 3'd2, value, data, error, waits);
      fabric_cycles(4);
      startup_watch = 0;
      if (startup_step != 2) begin
        fail($sformatf("fabric startup sequence incomplete (step %0d)", startup_step));
      end
      if (error != startup_taken_low) begin
        fail($sformatf("write offered %0d cycles after the fabric reset ended %s, expected %s",
                       offset, error ? "in ERROR" : "OKAY",
                       startup_taken_low ? "ERROR" : "OKAY"));
      end
      reg_check(REG_TSENSE_THRESHOLD, error ? 32'h3FF : value, 32'h3FF);
    end
  endtask

  // A ring write meeting the read of a failed parent's slot, with the
  // parent's context read refused and then granted. The failed parent heads
  // a ring of 510, in a slot with bit 7 and bit 1 set, so the next parent
  // goes to the other half of its ring word. Parents four slots apart share
  // its context bank, and their completions every other cycle keep that
  // bank busy. The next parent is offered at each offset from the failed
  // completion.
  task automatic ring_park(int first);
    int failed = first;
    int late = first + 1;
    int filler = first + 2;
    for (int trial = 0; trial < 24; trial++) begin
      int offset = trial / 2;
      int phase = trial % 2;
      int serial;
      int waited = 0;
      int issued_before;
      longint start;
      int slot = accepted_since_reset % 512;
      while (slot % 4 != 2 || slot % 256 < 128) begin
        submit_queue.push_back(filler);
        slot = (slot + 1) % 512;
      end
      wait_drained(8000);

      hold_mask = '1;
      serial = serial_next;
      issued_before = issued_total;
      submit_queue.push_back(failed);
      repeat (509) submit_queue.push_back(filler);
      while (issued_total - issued_before < 510) begin
        @(posedge core_clk);
        if (++waited > 4000) begin
          fail("ring test: parents not issued");
          finish();
        end
      end
      core_cycles(8);
      start = cycle + 2;
      scheduled_at[piece_key(serial, 0)] = start;
      for (int k = 1; k <= 12; k++) begin
        scheduled_at[piece_key(serial + 4 * k, 0)] = start + phase + 2 * k - 1;
      end
      engine_scheduled = 1;
      hold_mask = '0;
      core_cycles(2 + offset);
      submit_queue.push_back(late);
      core_cycles(40);
      engine_scheduled = 0;
      scheduled_at.delete();
      wait_drained(8000);
    end
  endtask

  // Threshold raised and sensor enabled in back-to-back writes. The two go
  // out in one word or the threshold first, so the sensor never runs against
  // the old threshold.
  task automatic sensor_order();
    int settle = sensor_period + 16;
    for (int round = 0; round < 8; round++) begin
      reg_write(REG_TSENSE_CTRL, 32'h0);
      reg_write(REG_TSENSE_THRESHOLD, 32'h1);
      wait_alarm(0, 24, "sensor disable");
      ref_cycles(12);
      alarm_forbidden = 1;
      fabric_cycles(round);
      reg_write(REG_TSENSE_THRESHOLD, 32'h3FF);
      reg_write(REG_TSENSE_CTRL, 32'h1);
      ref_cycles(settle);
      alarm_forbidden = 0;
      reg_write(REG_TSENSE_THRESHOLD, 32'(sensor_reading));
      wait_alarm(1, settle + 24, "threshold lowered to the code");
    end
    reg_write(REG_TSENSE_CTRL, 32'h0);
    wait_alarm(0, 24, "sensor disable");
  endtask

  // Retries, scan and hand-backs

  task automatic clear_logs();
    failure_log.delete();
    failure_cycles.delete();
    reissue_log.delete();
    reissue_cycles.delete();
  endtask

  function automatic int latest_serial(int template_index);
    int serial = -1;
    for (int i = 0; i < INSTANCES; i++) begin
      if (inst_state[i] == PARENT_ACCEPTED && inst_template[i] == template_index
          && inst_serial[i] > serial) begin
        serial = inst_serial[i];
      end
    end
    return serial;
  endfunction

  task automatic decide_by_pieces();
    for (int i = 0; i < INSTANCES; i++) begin
      if (inst_state[i] == PARENT_ACCEPTED) begin
        inst_pieces_decide[i] = 1;
      end
    end
  endtask

  task automatic wait_failures(int total);
    int waited = 0;
    while (failures_total < total) begin
      @(posedge core_clk);
      if (++waited > 400) begin
        fail("forced path failure not taken within 400 cycles");
        finish();
      end
    end
  endtask

  task automatic credit_for_reissue(output longint key);
    int seen = reissue_log.size();
    int waited = 0;
    to_give[2]++;
    while (reissue_log.size() == seen) begin
      @(posedge core_clk);
      if (++waited > 400) begin
        fail($sformatf("no reissue within 400 cycles of a credit on path 2, %0d retries waiting",
                       retries_waiting));
        finish();
      end
    end
    key = reissue_log[seen];
  endtask

  // Every sub-command outstanding on the given paths fails, one a cycle and
  // the highest tag first, so the retries left to the scan are the lowest.
  task automatic fail_descending(logic [PATHS-1:0] paths);
    longint by_tag [int];
    int total = 0;
    int waited = 0;
    int failures_before = failures_total;
    longint start = cycle + 2;
    foreach (pieces[key]) begin
      if (pieces[key].state == PIECE_ISSUED && paths[pieces[key].path]) begin
        by_tag[pieces[key].tag] = key;
      end
    end
    for (int tag = 1023; tag >= 0; tag--) begin
      if (by_tag.exists(tag)) begin
        scheduled_at[by_tag[tag]] = start + total;
        fail_next[by_tag[tag]] = 1;
        total++;
      end
    end
    engine_scheduled = 1;
    while (failures_total - failures_before < total) begin
      @(posedge core_clk);
      if (++waited > 4 * total + 400) begin
        fail($sformatf("only %0d of %0d path failures taken", failures_total - failures_before,
                       total));
        finish();
      end
    end
    engine_scheduled = 0;
    scheduled_at.delete();
  endtask

  // every failure since the mark ended in exactly one reissue or hand-back
  task automatic check_retry_outcomes(string name, int handbacks_before);
    int handbacks = handback_total - handbacks_before;
    $display("%s: %0d path failures, %0d reissues, %0d hand-backs", name, failure_log.size(),
             reissue_log.size(), handbacks);
    if (failure_log.size() != reissue_log.size() + handbacks) begin
      fail($sformatf("%0d path failures but %0d reissues and %0d hand-backs", failure_log.size(),
                     reissue_log.size(), handbacks));
    end
  endtask

  // Both streams can hand over a completion in one cycle, and the merge
  // order of the two is free. A reissue that matches a failure taken in the
  // same cycle as the next one in the log is moved up to that place.
  function automatic bit next_in_failure_order(longint key, int position);
    for (int i = position; i < failure_log.size(); i++) begin
      if (failure_cycles[i] != failure_cycles[position]) begin
        return 0;
      end
      if (failure_log[i] == key) begin
        failure_log[i] = failure_log[position];
        failure_log[position] = key;
        return 1;
      end
    end
    return 0;
  endfunction

  // Path 2 gets one credit at a time. The queue gives its retries back in
  // failure order, so the first reissue out of that order is the scan's.
  task automatic drain_retry_queue(output int queued, output longint scan_first);
    longint key;
    queued = 0;
    scan_first = -1;
    while (queued < reissue_log.size() && next_in_failure_order(reissue_log[queued], queued)) begin
      queued++;
    end
    while (retries_waiting > 0) begin
      credit_for_reissue(key);
      if (next_in_failure_order(key, queued)) begin
        queued++;
      end else begin
        scan_first = key;
        break;
      end
    end
    if (queued < RETRY_ROOM) begin
      fail($sformatf("only %0d retries left the queue in failure order, it has room for %0d",
                     queued, RETRY_ROOM));
    end
    if (scan_first < 0) begin
      fail("setup: every retry left through the queue, the scan never ran");
    end
  endtask

  // While the scan holds its last retry, which waits for a credit on path 2,
  // a tag that left the queue fails again on path 2, ahead of the scan. Path
  // 2 goes down, so retries are handed back until paths 0 and 1 come up.
  task automatic scan_refail();
    int queued;
    longint scan_first;
    longint key;
    longint target = -1;
    int scan_tag;
    int pending;
    int last_tag = -1;
    int target_tag;
    int failures_before;
    int handbacks_before;
    int reissues_before;
    string outcome;
    int handbacks_start = handback_total;
    decide_by_pieces();
    engine_scheduled = 1;
    drain_retry_queue(queued, scan_first);
    if (scan_first < 0) begin
      engine_scheduled = 0;
      return;
    end
    scan_tag = pieces[scan_first].tag;
    pending = retries_waiting;
    while (retries_waiting > 1) begin
      credit_for_reissue(key);
    end

    // highest tag reissued on path 2 from the queue
    foreach (pieces[k]) begin
      if (pieces[k].state == PIECE_FAILED) begin
        last_tag = pieces[k].tag;
      end
      if (pieces[k].state == PIECE_ISSUED && pieces[k].path == 2 && pieces[k].attempts > 1
          && (target < 0 || pieces[k].tag > pieces[target].tag)) begin
        target = k;
      end
    end
    if (target < 0 || pieces[target].tag <= last_tag) begin
      fail($sformatf("setup: no tag reissued from the queue lies above the scan at tag %0d",
                     last_tag));
      engine_scheduled = 0;
      return;
    end
    target_tag = pieces[target].tag;
    $display("scan refail: %0d retries left the queue in failure order, the scan began at tag %0d with %0d pending, tag %0d fails again while tag %0d waits for a credit",
             queued, scan_tag, pending, target_tag, last_tag);

    // second failure, then paths 0 and 1 up
    failures_before = failures_total;
    handbacks_before = handback_total;
    fail_next[target] = 1;
    scheduled_at[target] = cycle;
    wait_failures(failures_before + 1);
    reissues_before = reissue_log.size();
    broken_mask &= ~PATHS'(3);
    reg_write(REG_PATH_UP, 32'h3);
    engine_scheduled = 0;
    scheduled_at.delete();
    hold_mask = '0;
    wait_drained(20000);
    outcome = handed_back.exists(target) ? "handed back" : "reissued";
    $display("scan refail: after it %0d retries were handed back and %0d reissued, tag %0d %s",
             handback_total - handbacks_before, reissue_log.size() - reissues_before, target_tag,
             outcome);
    check_retry_outcomes("scan refail", handbacks_start);
  endtask

  // Once the scan has found every retry, tags below it fail one at a time,
  // each at a longer distance from the reissue before it. Every one must be
  // reissued, whether the scan or the queue takes it.
  task automatic scan_behind();
    int queued;
    longint scan_first;
    longint key;
    int burst_first;
    int waited = 0;
    string burst = "";
    int distances [12] = '{0, 8, 16, 24, 28, 32, 36, 40, 44, 48, 120, 504};
    int handbacks_start = handback_total;
    decide_by_pieces();
    engine_scheduled = 1;
    drain_retry_queue(queued, scan_first);
    if (scan_first < 0) begin
      engine_scheduled = 0;
      return;
    end
    while (retries_waiting > 8) begin
      credit_for_reissue(key);
    end

    // the last retries go to paths 0 and 1 as fast as the scan finds them
    burst_first = reissue_log.size();
    broken_mask &= ~PATHS'(3);
    reg_write(REG_PATH_UP, 32'h3);
    while (retries_waiting > 0) begin
      @(posedge core_clk);
      if (++waited > 4000) begin
        fail($sformatf("%0d retries not reissued after paths 0 and 1 came up", retries_waiting));
        finish();
      end
    end
    for (int i = burst_first; i < reissue_log.size(); i++) begin
      burst = {burst, $sformatf(" %0d@%0d", pieces[reissue_log[i]].tag,
                                reissue_cycles[i] - reissue_cycles[burst_first])};
    end
    $display("scan behind: %0d retries left the queue in failure order, last scan reissues (tag@cycle):%s",
             queued, burst);

    foreach (distances[i]) begin
      longint target = -1;
      int target_tag;
      int attempts;
      longint failed_at;
      core_cycles(distances[i]);
      foreach (pieces[k]) begin
        if (pieces[k].state == PIECE_ISSUED && pieces[k].path == 2
            && (target < 0 || pieces[k].tag < pieces[target].tag)) begin
          target = k;
        end
      end
      if (target < 0) begin
        fail("setup: no sub-command left outstanding on path 2");
        break;
      end
      target_tag = pieces[target].tag;
      attempts = pieces[target].attempts;
      fail_next[target] = 1;
      scheduled_at[target] = cycle;
      wait_failures(failures_total + 1);
      failed_at = cycle;
      waited = 0;
      while (!(pieces.exists(target) && pieces[target].state == PIECE_ISSUED
               && pieces[target].attempts > attempts)) begin
        @(posedge core_clk);
        waited++;
        if (handed_back.exists(target) || waited > 8000) begin
          string outcome = handed_back.exists(target) ? "handed back" : "never reissued";
          fail($sformatf("tag %0d, failed %0d cycles after the reissue before it, was %s",
                         target_tag, distances[i], outcome));
          finish();
        end
      end
      $display("scan behind: tag %0d failed %0d cycles after the reissue before it, reissued %0d cycles later",
               target_tag, distances[i], cycle - failed_at);
    end
    engine_scheduled = 0;
    scheduled_at.delete();
    hold_mask = '0;
    wait_drained(20000);
    check_retry_outcomes("scan behind", handbacks_start);
  endtask

  // A success with the original command ID of a piece that has been handed
  // back, sent from its first path a number of cycles after the other
  // piece's failure. It must be dropped without a trace.
  task automatic late_success(int template_index, int delay);
    int serial = latest_serial(template_index);
    int index = serial % INSTANCES;
    longint key = piece_key(serial, 0);
    int failures_before = failures_total;
    int dropped_before;
    int waited = 0;
    logic [31:0] completed_before;
    piece_t first;
    if (serial < 0 || !pieces.exists(key) || pieces[key].state != PIECE_FAILED
        || pieces[key].path != 0) begin
      fail("setup: the first piece has not failed on path 0");
      return;
    end
    first = pieces[key];
    reg_read(REG_COUNTERS + 12'h4, completed_before);

    hold_mask &= ~PATHS'(2);
    wait_failures(failures_before + 1);
    if (delay == LATE_AFTER_RELEASE) begin
      while (inst_state[index] != PARENT_RELEASED) begin
        @(posedge core_clk);
        if (++waited > 400) begin
          fail("parent not completed after both pieces failed");
          finish();
        end
      end
    end else begin
      core_cycles(delay);
    end
    dropped_before = dropped_total;
    add_job(1, first.tag, first.gen, 0, 0, serial, 0, cycle, 15'h0);
    waited = 0;
    while (dropped_total == dropped_before || inst_state[index] != PARENT_RELEASED) begin
      @(posedge core_clk);
      if (++waited > 400) begin
        fail($sformatf("late success sent %0d cycles after the second failure: %s", delay,
                       dropped_total == dropped_before ? "not taken" : "parent never completes"));
        finish();
      end
    end
    core_cycles(16);
    reg_check(REG_COUNTERS + 12'h4, completed_before);
  endtask

  // Completions of several parents on the RDMA stream, one a cycle, in the
  // order that each piece's delay field gives.
  task automatic back_to_back(int first, int count);
    int total = 0;
    int waited = 0;
    longint start = cycle + 2;
    for (int t = first; t < first + count; t++) begin
      int serial = latest_serial(t);
      for (int k = 0; k < template_count(t); k++) begin
        longint key = piece_key(serial, k);
        logic [255:0] record = piece_mem[template_first(t) + k];
        if (serial < 0 || !pieces.exists(key) || pieces[key].state != PIECE_ISSUED
            || stream_of(pieces[key].path) != 0) begin
          fail($sformatf("setup: piece %0d of template %0d is not outstanding on the RDMA stream",
                         k, t));
          return;
        end
        scheduled_at[key] = start + longint'(record[205:198]);
        total++;
      end
    end
    train_keys.delete();
    train_cycles.delete();
    train_on = 1;
    engine_scheduled = 1;
    while (train_keys.size() < total) begin
      @(posedge core_clk);
      if (++waited > 200) begin
        fail($sformatf("only %0d of %0d completions taken", train_keys.size(), total));
        break;
      end
    end
    engine_scheduled = 0;
    train_on = 0;
    for (int i = 0; i < train_keys.size(); i++) begin
      if (scheduled_at[train_keys[i]] != start + i) begin
        fail($sformatf("completion %0d of the train taken out of its order", i));
      end
      if (i > 0 && train_cycles[i] != train_cycles[i - 1] + 1) begin
        fail($sformatf("completion %0d of the train taken %0d cycles after the one before", i,
                       train_cycles[i] - train_cycles[i - 1]));
      end
    end
    scheduled_at.delete();
    $display("back to back: %0d completions of %0d parents taken in %0d cycles", train_keys.size(),
             count, train_cycles.size() > 0 ? train_cycles[$] - train_cycles[0] + 1 : 0);
  endtask

  // Start and finish

  task automatic finish();
    if (ahb.protocol_errors > 0) begin
      errors += ahb.protocol_errors;
    end
    $display("%0d parent CQEs, %0d sub-SQEs, %0d sub-completions taken (%0d of them dropped as stale)",
             cqes_total, issued_total, merged_total, dropped_total);
    $display("latest sub-SQE on a failed path: %0d cycles after the failure", worst_down_send);
    $display("%0d new tags checked against the serve order", serve_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog, several times the longest run
  initial begin
    #100us;
    fail("watchdog: run did not finish");
    finish();
  end

  localparam string CASE_FILES [4] = '{"_parents.hex", "_pieces.hex", "_cqes.hex", "_script.hex"};

  initial begin
    string base;
    int handle;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("tsense_code=%d", sensor_reading)) begin
      sensor_reading = 512;
    end
    if (!$value$plusargs("tsense_period=%d", sensor_period)) begin
      sensor_period = 64;
    end
    base = {"tests/cases/", test_name};
    foreach (CASE_FILES[i]) begin
      handle = $fopen({base, CASE_FILES[i]}, "r");
      if (handle == 0) begin
        fail({"case file ", base, CASE_FILES[i], " not found"});
      end else begin
        $fclose(handle);
      end
    end
    if (errors > 0) begin
      finish();
    end
    $readmemh({base, "_parents.hex"}, parent_mem);
    $readmemh({base, "_pieces.hex"}, piece_mem);
    $readmemh({base, "_cqes.hex"}, cqe_mem);
    $readmemh({base, "_script.hex"}, script_mem);
    for (int i = 0; i < MAX_OPS && script_mem[i][63:56] != 8'(OP_END); i++) begin
      if (script_mem[i][63:56] == 8'(OP_CREDIT_INIT)) begin
        credit_init = int'(script_mem[i][55:32]);
      end
    end
    for (int i = 0; i < INSTANCES; i++) begin
      inst_state[i] = PARENT_FREE;
      inst_serial[i] = -1;
    end
    for (int p = 0; p < PATHS; p++) begin
      cfg_enabled[p] = 0;
      disable_cycle[p] = 0;
      mdts_now[p] = 20;
      mdts_old[p] = 20;
      mdts_cycle[p] = 0;
      credit_cap[p] = -1;
      up_toggle[p] = 0;
    end
    core_flush();

    // power-up resets
    #60;
    ref_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fabric_cycles(4);
    wait_core_ready();
    reg_check(REG_ID, 32'h494F534D);
    reg_check(REG_PARAMS, (PATHS << 8) | 1);
    run_script();
    wait_drained(60000);
    finish();
  end

endmodule
