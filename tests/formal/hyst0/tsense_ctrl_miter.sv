// Release 1.0 and release 1.1 tsense_ctrl on the same inputs, hysteresis zero
module tsense_ctrl_miter (
  input  logic        clk,
  input  logic        rst,

  input  logic        settings_req,
  input  logic [16:0] settings_data,
  input  logic        status_ack,

  input  logic [9:0]  sensor_code,
  input  logic        sensor_valid
);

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

  // both releases
  logic        old_settings_ack;
  logic        old_status_req;
  logic [10:0] old_status_data;
  logic        old_temp_alarm;
  logic        new_settings_ack;
  logic        new_status_req;
  logic [10:0] new_status_data;
  logic        new_temp_alarm;

  tsense_ctrl old_ctrl (
    .clk          (clk),
    .rst          (rst),
    .settings_req (settings_req),
    .settings_data(settings_data),
    .settings_ack (old_settings_ack),
    .status_req   (old_status_req),
    .status_data  (old_status_data),
    .status_ack   (status_ack),
    .temp_alarm   (old_temp_alarm)
  );

  tsense_ctrl new_ctrl (
    .clk          (clk),
    .rst          (rst),
    .settings_req (settings_req),
    .settings_data({10'd0, settings_data}),
    .settings_ack (new_settings_ack),
    .status_req   (new_status_req),
    .status_data  (new_status_data),
    .status_ack   (status_ack),
    .temp_alarm   (new_temp_alarm)
  );

  // The status data register has no reset, so it is compared from its first
  // load after power-up on.
  logic status_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (old_ctrl.status_send.start) begin
      status_loaded <= 1'b1;
    end
  end

  // ports and sensor pins
  always_comb begin
    if (started) begin
      assert (new_settings_ack == old_settings_ack);
      assert (new_status_req == old_status_req);
      assert (new_temp_alarm == old_temp_alarm);
      assert (new_ctrl.sensor_enable == old_ctrl.sensor_enable);
      assert (new_ctrl.sensor_trim == old_ctrl.sensor_trim);
      if (status_loaded) begin
        assert (new_status_data == old_status_data);
      end
    end
  end

  // settings crossing and sensor settings
  always_comb begin
    if (started) begin
      assert (new_ctrl.settings_receive.req_sync.first == old_ctrl.settings_receive.req_sync.first);
      assert (new_ctrl.settings_receive.req_seen == old_ctrl.settings_receive.req_seen);
      assert (new_ctrl.settings_receive.restart == old_ctrl.settings_receive.restart);
      assert (new_ctrl.settings_receive.ack == old_ctrl.settings_receive.ack);
      assert (new_ctrl.settings_valid == old_ctrl.settings_valid);
      assert (new_ctrl.settings == {10'd0, old_ctrl.settings});
      assert (new_ctrl.threshold == old_ctrl.threshold);
      assert (new_ctrl.hysteresis == '0);
    end
  end

  // sensor reading and alarm
  always_comb begin
    if (started) begin
      assert (new_ctrl.code_in == old_ctrl.code_in);
      assert (new_ctrl.valid_in == old_ctrl.valid_in);
      assert (new_ctrl.last_code == old_ctrl.last_code);
      assert (new_ctrl.code_known == old_ctrl.code_known);
    end
  end

  // status crossing
  always_comb begin
    if (started) begin
      assert (new_ctrl.status_send.ack_sync.first == old_ctrl.status_send.ack_sync.first);
      assert (new_ctrl.status_send.ack_seen == old_ctrl.status_send.ack_seen);
      assert (new_ctrl.status_send.restart == old_ctrl.status_send.restart);
    end
  end

endmodule

config tsense_ctrl_releases;
  design work.tsense_ctrl_miter;
  instance tsense_ctrl_miter.old_ctrl liblist release10 work;
  instance tsense_ctrl_miter.new_ctrl liblist release11 work;
endconfig
