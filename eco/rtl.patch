diff --git a/rtl/cf_frontend.sv b/rtl/cf_frontend.sv
index 2dd1aa5..6579603 100644
--- a/rtl/cf_frontend.sv
+++ b/rtl/cf_frontend.sv
@@ -18,7 +18,7 @@ module cf_frontend (
     /* verilator lint_on UNUSEDSIGNAL */
     input  logic [191:0] reg_weights,
     input  logic [20:0]  reg_threshold,
-    input  logic [7:0]   reg_holdoff,
+    input  logic [15:0]  reg_holdoff,
     input  logic [10:0]  reg_nodes_m1,
     input  logic [3:0]   reg_sta_shift,
     input  logic [3:0]   reg_lta_shift,
@@ -28,7 +28,7 @@ module cf_frontend (
     output logic [191:0] step_cf,
     output logic [191:0] step_weights,
     output logic [20:0]  step_threshold,
-    output logic [7:0]   step_holdoff,
+    output logic [15:0]  step_holdoff,
     output logic [10:0]  step_nodes_m1,
     output logic [31:0]  steps_accepted,
     output logic         lost
@@ -355,7 +355,7 @@ module cf_frontend (
         if (!rst_n_clk) begin
             step_weights   <= 192'd0;
             step_threshold <= 21'd0;
-            step_holdoff   <= 8'd0;
+            step_holdoff   <= 16'd0;
             step_nodes_m1  <= 11'd0;
             sta_shift      <= 4'd0;
             lta_shift      <= 4'd0;
diff --git a/rtl/cfg_decoder.sv b/rtl/cfg_decoder.sv
index 361e4bb..51e8683 100644
--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -17,7 +17,7 @@ module cfg_decoder (
     input  logic         rec_done,
     output logic [191:0] reg_weights,
     output logic [20:0]  reg_threshold,
-    output logic [7:0]   reg_holdoff,
+    output logic [15:0]  reg_holdoff,
     output logic [10:0]  reg_nodes_m1,
     output logic [3:0]   reg_sta_shift,
     output logic [3:0]   reg_lta_shift,
@@ -57,7 +57,7 @@ module cfg_decoder (
     logic             register_write;
     logic [23:0][7:0] weights;
 
-    assign address_valid  = write_address[7:5] == 3'd0;
+    assign address_valid  = write_address <= 8'h20;
     assign register_write = write_done && address_valid;
 
     always_ff @(posedge clk or negedge rst_n_clk) begin
@@ -72,25 +72,26 @@ module cfg_decoder (
         if (!rst_n_clk) begin
             weights       <= {24{8'h01}};
             reg_threshold <= 21'h1F_FFFF;
-            reg_holdoff   <= 8'h00;
+            reg_holdoff   <= 16'h0000;
             reg_nodes_m1  <= 11'h7FF;
             reg_sta_shift <= 4'h3;
             reg_lta_shift <= 4'h7;
         end else if (register_write) begin
             for (int channel = 0; channel < 24; channel++) begin
-                if (write_address[4:0] == 5'(channel)) begin
+                if (write_address == 8'(channel)) begin
                     weights[channel] <= rx_data;
                 end
             end
-            case (write_address[4:0])
-                5'h18:   reg_threshold[7:0]   <= rx_data;
-                5'h19:   reg_threshold[15:8]  <= rx_data;
-                5'h1A:   reg_threshold[20:16] <= rx_data[4:0];
-                5'h1B:   reg_holdoff          <= rx_data;
-                5'h1C:   reg_nodes_m1[7:0]    <= rx_data;
-                5'h1D:   reg_nodes_m1[10:8]   <= rx_data[2:0];
-                5'h1E:   reg_sta_shift        <= rx_data[3:0];
-                5'h1F:   reg_lta_shift        <= rx_data[3:0];
+            case (write_address)
+                8'h18:   reg_threshold[7:0]   <= rx_data;
+                8'h19:   reg_threshold[15:8]  <= rx_data;
+                8'h1A:   reg_threshold[20:16] <= rx_data[4:0];
+                8'h1B:   reg_holdoff[7:0]     <= rx_data;
+                8'h1C:   reg_nodes_m1[7:0]    <= rx_data;
+                8'h1D:   reg_nodes_m1[10:8]   <= rx_data[2:0];
+                8'h1E:   reg_sta_shift        <= rx_data[3:0];
+                8'h1F:   reg_lta_shift        <= rx_data[3:0];
+                8'h20:   reg_holdoff[15:8]    <= rx_data;
                 default: ;
             endcase
         end
diff --git a/rtl/max_tracker.sv b/rtl/max_tracker.sv
index 07778bb..fc9fe2c 100644
--- a/rtl/max_tracker.sv
+++ b/rtl/max_tracker.sv
@@ -12,7 +12,7 @@ module max_tracker #(
     input  logic               step_take,
     input  logic [31:0]        step_number,
     input  logic [20:0]        step_threshold,
-    input  logic [7:0]         step_holdoff,
+    input  logic [15:0]        step_holdoff,
     input  logic [10:0]        work_nodes_m1,
     input  logic [LANES-1:0]   lane_stack_valid,
     input  logic [LANES*21-1:0] lane_stack,
@@ -47,13 +47,13 @@ module max_tracker #(
     // Working registers of the sweep
     // =========================================================================
     logic [20:0] work_threshold;
-    logic [7:0]  work_holdoff;
+    logic [15:0] work_holdoff;
 
     always_ff @(posedge snapshot_clk or negedge rst_n_clk) begin
         if (!rst_n_clk) begin
             event_step     <= 32'd0;
             work_threshold <= 21'd0;
-            work_holdoff   <= 8'd0;
+            work_holdoff   <= 16'd0;
         end else begin
             event_step     <= step_number;
             work_threshold <= step_threshold;
@@ -136,7 +136,7 @@ module max_tracker #(
             event_valid     <= 1'b0;
             sweep_done      <= 1'b0;
         end else begin
-            holdoff_blocked <= had_event && (steps_since_event != 32'd0) && (steps_since_event <= {24'd0, work_holdoff});
+            holdoff_blocked <= had_event && (steps_since_event != 32'd0) && (steps_since_event <= {16'd0, work_holdoff});
             event_valid     <= sweep_final && declare;
             sweep_done      <= sweep_final;
             if (sweep_final && declare) begin
diff --git a/rtl/msap_core.sv b/rtl/msap_core.sv
index 1b131c7..1661ac1 100644
--- a/rtl/msap_core.sv
+++ b/rtl/msap_core.sv
@@ -77,7 +77,7 @@ module msap_core #(
     // =========================================================================
     logic [191:0] reg_weights;
     logic [20:0]  reg_threshold;
-    logic [7:0]   reg_holdoff;
+    logic [15:0]  reg_holdoff;
     logic [10:0]  reg_nodes_m1;
     logic [3:0]   reg_sta_shift;
     logic [3:0]   reg_lta_shift;
@@ -132,7 +132,7 @@ module msap_core #(
     logic [191:0] step_cf;
     logic [191:0] step_weights;
     logic [20:0]  step_threshold;
-    logic [7:0]   step_holdoff;
+    logic [15:0]  step_holdoff;
     logic [10:0]  step_nodes_m1;
     logic [31:0]  steps_accepted;
 
