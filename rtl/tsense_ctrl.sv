// Thermal sensor interface on ref_clk, with the over-temperature alarm
module tsense_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        settings_req,
  input  logic [16:0] settings_data,
  output logic        settings_ack,

  output logic        status_req,
  output logic [10:0] status_data,
  input  logic        status_ack,

  output logic        temp_alarm
);

  // Restart waits of the crossings, four far cycles plus three own cycles:
  // fabric_clk 2 ns seen from ref_clk 10 ns.
  localparam int FABRIC_RESTART = 4;

  logic        settings_valid;
  logic [16:0] settings;
  logic        status_ready;

  cdc_receive #(
    .WIDTH         (17),
    .RESTART_CYCLES(FABRIC_RESTART)
  ) settings_receive (
    .clk          (clk),
    .rst          (rst),
    .req          (settings_req),
    .data         (settings_data),
    .ack          (settings_ack),
    .receive_ready(1'b1),
    .receive_valid(settings_valid),
    .receive_data (settings)
  );

  // sensor pins, driven and sampled by flops
  logic       sensor_enable;
  logic [5:0] sensor_trim;
  logic [9:0] threshold;
  logic [9:0] sensor_code;
  logic       sensor_valid;
  logic [9:0] code_in;
  logic       valid_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      sensor_enable <= 1'b0;
      sensor_trim <= '0;
      threshold <= 10'h3FF;
    end else if (settings_valid) begin
      sensor_enable <= settings[0];
      sensor_trim <= settings[6:1];
      threshold <= settings[16:7];
    end
  end

  thermal_sensor sensor (
    .clk   (clk),
    .enable(sensor_enable),
    .trim  (sensor_trim),
    .code  (sensor_code),
    .valid (sensor_valid)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      code_in <= '0;
      valid_in <= 1'b0;
    end else begin
      code_in <= sensor_code;
      valid_in <= sensor_valid;
    end
  end

  // last code and alarm
  logic [9:0] last_code;
  logic       code_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_code <= '0;
      code_known <= 1'b0;
      temp_alarm <= 1'b0;
    end else begin
      if (valid_in) begin
        last_code <= code_in;
        code_known <= 1'b1;
      end
      temp_alarm <= sensor_enable & code_known & (last_code >= threshold);
    end
  end

  cdc_send #(
    .WIDTH         (11),
    .RESTART_CYCLES(FABRIC_RESTART)
  ) status_send (
    .clk       (clk),
    .rst       (rst),
    .send_valid(1'b1),
    .send_ready(status_ready),
    .send_data ({temp_alarm, last_code}),
    .req       (status_req),
    .data      (status_data),
    .ack       (status_ack)
  );

  logic unused_ready;

  assign unused_ready = status_ready;

endmodule
