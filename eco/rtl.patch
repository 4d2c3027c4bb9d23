diff --git a/rtl/csr.sv b/rtl/csr.sv
index d8140e5..52e92c4 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -35,7 +35,7 @@ module csr #(
   output logic                   response_ack,
 
   output logic                   sensor_req,
-  output logic [16:0]            sensor_data,
+  output logic [26:0]            sensor_data,
   input  logic                   sensor_ack,
 
   input  logic                   status_req,
@@ -75,6 +75,7 @@ module csr #(
   logic             sensor_enable;
   logic [5:0]       sensor_trim;
   logic [9:0]       sensor_threshold;
+  logic [9:0]       sensor_hysteresis;
   logic [10:0]      sensor_status;
 
   // bus state
@@ -239,6 +240,7 @@ module csr #(
       sensor_enable <= 1'b0;
       sensor_trim <= '0;
       sensor_threshold <= 10'h3FF;
+      sensor_hysteresis <= '0;
     end else if (write_pending) begin
       case (word[9:6])
         4'h0: begin
@@ -259,6 +261,7 @@ module csr #(
             end
             6'h09: begin
               sensor_threshold <= hwdata[9:0];
+              sensor_hysteresis <= hwdata[25:16];
             end
             default: begin
             end
@@ -294,7 +297,7 @@ module csr #(
             6'h03: hrdata = 32'(path_enable);
             6'h05: hrdata = {31'd0, core_ready_seen};
             6'h08: hrdata = {18'd0, sensor_trim, 7'd0, sensor_enable};
-            6'h09: hrdata = {22'd0, sensor_threshold};
+            6'h09: hrdata = {6'd0, sensor_hysteresis, 6'd0, sensor_threshold};
             6'h0A: hrdata = {15'd0, sensor_status[10], 6'd0, sensor_status[9:0]};
             default: hrdata = '0;
           endcase
@@ -438,14 +441,14 @@ module csr #(
   logic status_valid;
 
   cdc_send #(
-    .WIDTH         (17),
+    .WIDTH         (27),
     .RESTART_CYCLES(REF_RESTART)
   ) sensor_send (
     .clk       (clk),
     .rst       (rst),
     .send_valid(1'b1),
     .send_ready(sensor_ready),
-    .send_data ({sensor_threshold, sensor_trim, sensor_enable}),
+    .send_data ({sensor_hysteresis, sensor_threshold, sensor_trim, sensor_enable}),
     .req       (sensor_req),
     .data      (sensor_data),
     .ack       (sensor_ack)
diff --git a/rtl/iosm.sv b/rtl/iosm.sv
index 25b6f48..2a9db38 100644
--- a/rtl/iosm.sv
+++ b/rtl/iosm.sv
@@ -604,7 +604,7 @@ module iosm
   logic        csr_hreadyout;
   logic        csr_hresp;
   logic        sensor_req;
-  logic [16:0] sensor_data;
+  logic [26:0] sensor_data;
   logic        sensor_ack;
   logic        status_req;
   logic [10:0] status_data;
diff --git a/rtl/tsense_ctrl.sv b/rtl/tsense_ctrl.sv
index af3b83f..7b4f236 100644
--- a/rtl/tsense_ctrl.sv
+++ b/rtl/tsense_ctrl.sv
@@ -4,7 +4,7 @@ module tsense_ctrl (
   input  logic        rst,
 
   input  logic        settings_req,
-  input  logic [16:0] settings_data,
+  input  logic [26:0] settings_data,
   output logic        settings_ack,
 
   output logic        status_req,
@@ -19,11 +19,11 @@ module tsense_ctrl (
   localparam int FABRIC_RESTART = 4;
 
   logic        settings_valid;
-  logic [16:0] settings;
+  logic [26:0] settings;
   logic        status_ready;
 
   cdc_receive #(
-    .WIDTH         (17),
+    .WIDTH         (27),
     .RESTART_CYCLES(FABRIC_RESTART)
   ) settings_receive (
     .clk          (clk),
@@ -40,6 +40,7 @@ module tsense_ctrl (
   logic       sensor_enable;
   logic [5:0] sensor_trim;
   logic [9:0] threshold;
+  logic [9:0] hysteresis;
   logic [9:0] sensor_code;
   logic       sensor_valid;
   logic [9:0] code_in;
@@ -50,10 +51,12 @@ module tsense_ctrl (
       sensor_enable <= 1'b0;
       sensor_trim <= '0;
       threshold <= 10'h3FF;
+      hysteresis <= '0;
     end else if (settings_valid) begin
       sensor_enable <= settings[0];
       sensor_trim <= settings[6:1];
       threshold <= settings[16:7];
+      hysteresis <= settings[26:17];
     end
   end
 
@@ -78,6 +81,14 @@ module tsense_ctrl (
   // last code and alarm
   logic [9:0] last_code;
   logic       code_known;
+  logic       alarm_rise;
+  logic       alarm_fall;
+
+  // The alarm falls only below threshold minus hysteresis. The sum is 11
+  // bits wide, so a hysteresis at or above the threshold never lets it fall
+  // while the sensor stays enabled.
+  assign alarm_rise = code_known & (last_code >= threshold);
+  assign alarm_fall = ({1'b0, last_code} + {1'b0, hysteresis}) < {1'b0, threshold};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -89,7 +100,13 @@ module tsense_ctrl (
         last_code <= code_in;
         code_known <= 1'b1;
       end
-      temp_alarm <= sensor_enable & code_known & (last_code >= threshold);
+      if (!sensor_enable) begin
+        temp_alarm <= 1'b0;
+      end else if (temp_alarm) begin
+        temp_alarm <= ~alarm_fall;
+      end else begin
+        temp_alarm <= alarm_rise;
+      end
     end
   end
 
