// Sensor of the tsense_ctrl proof, reading the miter's free sensor inputs
module thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [5:0] trim,
  output logic [9:0] code,
  output logic       valid
);

  // Both copies of tsense_ctrl read the same free code and valid. Their
  // enable and trim pins are proved equal, so one real sensor would give
  // both copies the same readings.
  assign code = tsense_ctrl_miter.sensor_code;
  assign valid = tsense_ctrl_miter.sensor_valid;

endmodule
