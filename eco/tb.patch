--- a/tb/iosm_tb.sv
+++ b/tb/iosm_tb.sv
@@ -1368,6 +1368,16 @@
     end
   end
 
+  // temp_alarm must stay high while this is set
+  bit alarm_required = 0;
+
+  always @(posedge ref_clk) begin
+    if (alarm_required && temp_alarm !== 1'b1) begin
+      fail("temp_alarm dropped with the code at or above threshold minus hysteresis");
+      alarm_required = 0;
+    end
+  end
+
   // Configuration as the bench sees it
 
   task automatic config_written(logic [11:0] address, logic [31:0] data);
@@ -1681,7 +1691,10 @@
     case (number)
       RUN_IDLE: idle_run(int'(argument));
       RUN_AHB_PROTOCOL: ahb_protocol();
-      RUN_SENSOR: sensor_run();
+      RUN_SENSOR: begin
+        sensor_run();
+        hysteresis_run();
+      end
       RUN_CORE_RESET: core_reset_run(int'(argument));
       RUN_FABRIC_RESET: fabric_reset_run(int'(argument));
       RUN_REF_RESET: ref_reset_run();
@@ -2254,6 +2267,150 @@
     wait_alarm(0, 24, "sensor disable");
   endtask
 
+  // Alarm hysteresis
+
+  int trim_now = 0;
+  bit sensor_on = 0;
+
+  function automatic logic [31:0] control_word(int trim, bit enable = 1);
+    return {18'b0, 6'(trim), 7'b0, enable};
+  endfunction
+
+  function automatic logic [31:0] threshold_word(int threshold, int hysteresis);
+    return {6'b0, 10'(hysteresis), 6'b0, 10'(threshold)};
+  endfunction
+
+  task automatic sensor_write(logic [11:0] address, logic [31:0] data);
+    reg_write(address, data);
+    if (address == REG_TSENSE_CTRL) begin
+      trim_now = int'($signed(data[13:8]));
+      sensor_on = data[0];
+    end
+  endtask
+
+  // A write after which the alarm must keep its value. The monitors watch it
+  // while the settings cross and the next codes are captured.
+  task automatic alarm_kept(logic [11:0] address, logic [31:0] data, bit alarm);
+    alarm_required = alarm;
+    alarm_forbidden = !alarm;
+    sensor_write(address, data);
+    ref_cycles(sensor_period + 16);
+    sensor_status(sensor_reading + trim_now, alarm);
+    alarm_required = 0;
+    alarm_forbidden = 0;
+  endtask
+
+  // A write that must move the alarm. The last code of a disabled sensor is
+  // not specified, so only the pin is checked then.
+  task automatic alarm_moved(logic [11:0] address, logic [31:0] data, bit alarm, string step);
+    int settle = sensor_period + 16;
+    if (temp_alarm !== !alarm) begin
+      fail($sformatf("temp_alarm %b before %s, expected %b", temp_alarm, step, !alarm));
+    end
+    sensor_write(address, data);
+    wait_alarm(alarm, settle + 24, step);
+    if (sensor_on) begin
+      sensor_status(sensor_reading + trim_now, alarm);
+    end
+  endtask
+
+  task automatic hysteresis_run();
+    int code = sensor_reading;
+    int settle = sensor_period + 16;
+
+    // hysteresis field, unused bits read 0
+    reg_write(REG_TSENSE_THRESHOLD, 32'hA955_56AA);
+    reg_check(REG_TSENSE_THRESHOLD, 32'h0155_02AA);
+    reg_write(REG_TSENSE_THRESHOLD, 32'h56AA_A955);
+    reg_check(REG_TSENSE_THRESHOLD, 32'h02AA_0155);
+
+    // code around the threshold, hysteresis 20
+    reg_write(REG_TSENSE_THRESHOLD, threshold_word(code, 20));
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1, "code at the threshold");
+    alarm_kept(REG_TSENSE_CTRL, control_word(-1), 1);
+    alarm_kept(REG_TSENSE_CTRL, control_word(-20), 1);
+    alarm_moved(REG_TSENSE_CTRL, control_word(-21), 0, "code below threshold minus hysteresis");
+    alarm_kept(REG_TSENSE_CTRL, control_word(-1), 0);
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1, "code back at the threshold");
+
+    // hysteresis 0
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(code, 0), 1);
+    alarm_moved(REG_TSENSE_CTRL, control_word(-1), 0, "code below the threshold, hysteresis 0");
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1, "code at the threshold, hysteresis 0");
+
+    // threshold changes, alarm up
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(code, 20), 1);
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(code + 15, 20), 1);
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(code + 20, 20), 1);
+    alarm_moved(REG_TSENSE_THRESHOLD, threshold_word(code + 21, 20), 0,
+                "threshold raised 21 above the code");
+    alarm_moved(REG_TSENSE_THRESHOLD, threshold_word(code, 20), 1, "threshold lowered to the code");
+
+    // hysteresis changes, alarm up
+    alarm_kept(REG_TSENSE_CTRL, control_word(-10), 1);
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(code, 10), 1);
+    alarm_moved(REG_TSENSE_THRESHOLD, threshold_word(code, 9), 0,
+                "hysteresis lowered to 9 with the code 10 below the threshold");
+
+    // sensor disable, alarm held
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1, "code at the threshold, hysteresis 9");
+    alarm_kept(REG_TSENSE_CTRL, control_word(-5), 1);
+    alarm_moved(REG_TSENSE_CTRL, control_word(-5, 0), 0, "sensor disable with the alarm held");
+    alarm_kept(REG_TSENSE_CTRL, control_word(-5), 0);
+
+    // No code drops the alarm while the hysteresis is at least the threshold.
+    // Threshold 1023 puts the code far below the threshold, and hysteresis
+    // 1023 would wrap above the code if threshold minus hysteresis were taken
+    // in 10 bits.
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1, "code at the threshold, hysteresis 9");
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(code, code), 1);
+    alarm_kept(REG_TSENSE_CTRL, control_word(-32), 1);
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(1023, 1023), 1);
+    alarm_kept(REG_TSENSE_THRESHOLD, threshold_word(code, 1023), 1);
+    alarm_moved(REG_TSENSE_CTRL, control_word(-32, 0), 0,
+                "sensor disable with hysteresis above the threshold");
+
+    // reference reset alone, alarm held
+    reg_write(REG_TSENSE_THRESHOLD, threshold_word(code, 20));
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1, "code at the threshold, hysteresis 20");
+    alarm_kept(REG_TSENSE_CTRL, control_word(-10), 1);
+    fork
+      pulse_ref_reset(4);
+      begin
+        @(negedge ref_rst_n);
+        ref_cycles(5);
+        if (temp_alarm !== 1'b0) begin
+          fail("temp_alarm not cleared by the reference reset");
+        end
+        alarm_forbidden = 1;
+      end
+    join
+
+    // The code is below the threshold, so the alarm stays low once the
+    // settings and a new code have arrived.
+    ref_cycles(settle + 24);
+    sensor_status(code - 10, 0);
+    alarm_forbidden = 0;
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1,
+                "code at the threshold after the reference reset");
+    alarm_kept(REG_TSENSE_CTRL, control_word(-10), 1);
+
+    // fabric reset alone, alarm held
+    pulse_fabric_reset(4);
+    wait_alarm(0, 40, "a fabric reset with the alarm held");
+    reg_check(REG_TSENSE_THRESHOLD, 32'h3FF);
+    reg_check(REG_TSENSE_CTRL, 32'h0);
+    reg_write(REG_TSENSE_THRESHOLD, threshold_word(code, 20));
+    alarm_kept(REG_TSENSE_CTRL, control_word(-10), 0);
+    alarm_moved(REG_TSENSE_CTRL, control_word(0), 1,
+                "code at the threshold after the fabric reset");
+    alarm_kept(REG_TSENSE_CTRL, control_word(-10), 1);
+
+    // settings as sensor_run left them
+    alarm_moved(REG_TSENSE_CTRL, control_word(0, 0), 0, "sensor disable");
+    reg_write(REG_TSENSE_THRESHOLD, 32'h1);
+  endtask
+
   // Retries, scan and hand-backs
 
   task automatic clear_logs();
