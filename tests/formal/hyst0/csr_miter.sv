// Release 1.0 and release 1.1 csr on the same bus, hysteresis written as zero
module csr_miter #(
  parameter int PATHS = 10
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

  input  logic                   core_ready,
  input  logic                   config_ack,
  input  logic                   read_ack,
  input  logic                   response_req,
  input  logic [39:0]            response_data,
  input  logic                   sensor_ack,
  input  logic                   status_req,
  input  logic [10:0]            status_data
);

  localparam int CONFIG_BITS = 7 * PATHS + 9;

  // reset in the first cycle, checks from the second
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The data phase follows the address phase by one cycle, since local
  // registers answer without wait states. Every address phase of a write to
  // TSENSE_THRESHOLD (0x024) is followed by hwdata[25:16] at zero.
  logic threshold_write = 1'b0;

  always_ff @(posedge clk) begin
    threshold_write <= hsel & hready & htrans[1] & hwrite & (haddr[11:2] == 10'h009);
  end

`ifndef HYSTERESIS_WRITES
  always_comb begin
    if (threshold_write) begin
      assume (hwdata[25:16] == '0);
    end
  end
`endif

  // both releases
  logic [31:0]            old_hrdata;
  logic                   old_hreadyout;
  logic                   old_hresp;
  logic                   old_config_req;
  logic [CONFIG_BITS-1:0] old_config_data;
  logic                   old_read_req;
  logic [7:0]             old_read_data;
  logic                   old_response_ack;
  logic                   old_sensor_req;
  logic [16:0]            old_sensor_data;
  logic                   old_status_ack;
  logic [31:0]            new_hrdata;
  logic                   new_hreadyout;
  logic                   new_hresp;
  logic                   new_config_req;
  logic [CONFIG_BITS-1:0] new_config_data;
  logic                   new_read_req;
  logic [7:0]             new_read_data;
  logic                   new_response_ack;
  logic                   new_sensor_req;
  logic [26:0]            new_sensor_data;
  logic                   new_status_ack;

  csr #(
    .PATHS(PATHS)
  ) old_csr (
    .clk          (clk),
    .rst          (rst),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (old_hrdata),
    .hreadyout    (old_hreadyout),
    .hresp        (old_hresp),
    .core_ready   (core_ready),
    .config_req   (old_config_req),
    .config_data  (old_config_data),
    .config_ack   (config_ack),
    .read_req     (old_read_req),
    .read_data    (old_read_data),
    .read_ack     (read_ack),
    .response_req (response_req),
    .response_data(response_data),
    .response_ack (old_response_ack),
    .sensor_req   (old_sensor_req),
    .sensor_data  (old_sensor_data),
    .sensor_ack   (sensor_ack),
    .status_req   (status_req),
    .status_data  (status_data),
    .status_ack   (old_status_ack)
  );

  csr #(
    .PATHS(PATHS)
  ) new_csr (
    .clk          (clk),
    .rst          (rst),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (new_hrdata),
    .hreadyout    (new_hreadyout),
    .hresp        (new_hresp),
    .core_ready   (core_ready),
    .config_req   (new_config_req),
    .config_data  (new_config_data),
    .config_ack   (config_ack),
    .read_req     (new_read_req),
    .read_data    (new_read_data),
    .read_ack     (read_ack),
    .response_req (response_req),
    .response_data(response_data),
    .response_ack (new_response_ack),
    .sensor_req   (new_sensor_req),
    .sensor_data  (new_sensor_data),
    .sensor_ack   (sensor_ack),
    .status_req   (status_req),
    .status_data  (status_data),
    .status_ack   (new_status_ack)
  );

  // The data registers of the sending crossings have no reset, so each is
  // compared from its first load after power-up on.
  logic read_loaded = 1'b0;
  logic config_loaded = 1'b0;
  logic sensor_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (old_csr.read_send.start) begin
      read_loaded <= 1'b1;
    end
    if (old_csr.config_send.start) begin
      config_loaded <= 1'b1;
    end
    if (old_csr.sensor_send.start) begin
      sensor_loaded <= 1'b1;
    end
  end

  // ports
  always_comb begin
    if (started) begin
      assert (new_hrdata == old_hrdata);
      assert (new_hreadyout == old_hreadyout);
      assert (new_hresp == old_hresp);
      assert (new_config_req == old_config_req);
      assert (new_read_req == old_read_req);
      assert (new_response_ack == old_response_ack);
      assert (new_sensor_req == old_sensor_req);
      assert (new_status_ack == old_status_ack);
      if (read_loaded) begin
        assert (new_read_data == old_read_data);
      end
      if (config_loaded) begin
        assert (new_config_data == old_config_data);
      end
      if (sensor_loaded) begin
        assert (new_sensor_data[16:0] == old_sensor_data);
        assert (new_sensor_data[26:17] == '0);
      end
    end
  end

  // bus state
  always_comb begin
    if (started) begin
      assert (new_csr.phase == old_csr.phase);
      assert (new_csr.starting == old_csr.starting);
      assert (new_csr.word == old_csr.word);
      assert (new_csr.write_pending == old_csr.write_pending);
      assert (new_csr.read_local == old_csr.read_local);
      assert (new_csr.core_value == old_csr.core_value);
    end
  end

  // registers
  always_comb begin
    if (started) begin
      assert (new_csr.stripe_shift == old_csr.stripe_shift);
      assert (new_csr.lba_shift == old_csr.lba_shift);
      assert (new_csr.path_enable == old_csr.path_enable);
      assert (new_csr.path_up_toggle == old_csr.path_up_toggle);
      assert (new_csr.mdts_shift == old_csr.mdts_shift);
      assert (new_csr.sensor_enable == old_csr.sensor_enable);
      assert (new_csr.sensor_trim == old_csr.sensor_trim);
      assert (new_csr.sensor_threshold == old_csr.sensor_threshold);
      assert (new_csr.sensor_hysteresis == '0);
      assert (new_csr.sensor_status == old_csr.sensor_status);
    end
  end

  // core reads
  always_comb begin
    if (started) begin
      assert (new_csr.core_ready_sync.first == old_csr.core_ready_sync.first);
      assert (new_csr.core_ready_seen == old_csr.core_ready_seen);
      assert (new_csr.core_ready_before == old_csr.core_ready_before);
      assert (new_csr.flush_needed == old_csr.flush_needed);
      assert (new_csr.flush_waiting == old_csr.flush_waiting);
      assert (new_csr.request_pending == old_csr.request_pending);
    end
  end

  // crossings
  always_comb begin
    if (started) begin
      assert (new_csr.read_send.ack_sync.first == old_csr.read_send.ack_sync.first);
      assert (new_csr.read_send.ack_seen == old_csr.read_send.ack_seen);
      assert (new_csr.read_send.restart == old_csr.read_send.restart);
      assert (new_csr.config_send.ack_sync.first == old_csr.config_send.ack_sync.first);
      assert (new_csr.config_send.ack_seen == old_csr.config_send.ack_seen);
      assert (new_csr.config_send.restart == old_csr.config_send.restart);
      assert (new_csr.sensor_send.ack_sync.first == old_csr.sensor_send.ack_sync.first);
      assert (new_csr.sensor_send.ack_seen == old_csr.sensor_send.ack_seen);
      assert (new_csr.sensor_send.restart == old_csr.sensor_send.restart);
      assert (new_csr.response_receive.req_sync.first == old_csr.response_receive.req_sync.first);
      assert (new_csr.response_receive.req_seen == old_csr.response_receive.req_seen);
      assert (new_csr.response_receive.restart == old_csr.response_receive.restart);
      assert (new_csr.response_valid == old_csr.response_valid);
      assert (new_csr.response_word == old_csr.response_word);
      assert (new_csr.status_receive.req_sync.first == old_csr.status_receive.req_sync.first);
      assert (new_csr.status_receive.req_seen == old_csr.status_receive.req_seen);
      assert (new_csr.status_receive.restart == old_csr.status_receive.restart);
      assert (new_csr.status_valid == old_csr.status_valid);
    end
  end

endmodule

config csr_releases;
  design work.csr_miter;
  instance csr_miter.old_csr liblist release10 work;
  instance csr_miter.new_csr liblist release11 work;
endconfig
