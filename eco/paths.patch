diff --git a/design.json b/design.json
index df34b1e..45f1c7c 100644
--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "msap_chip",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/reset_sync.sv",
-    "rtl/ring_bank_ram.sv",
-    "rtl/delay_table_ram.sv",
-    "rtl/pkt_rx.sv",
-    "rtl/cfg_decoder.sv",
-    "rtl/cf_frontend.sv",
-    "rtl/ring_writer.sv",
-    "rtl/node_seq.sv",
-    "rtl/stack_lane.sv",
-    "rtl/read_xbar.sv",
-    "rtl/max_tracker.sv",
-    "rtl/event_pkt.sv",
-    "rtl/msap_core.sv",
-    "rtl/msap_chip.sv"
+    "build/msap_chip_eco1/src/rtl/clock_gate.sv",
+    "build/msap_chip_eco1/src/rtl/reset_sync.sv",
+    "build/msap_chip_eco1/src/rtl/ring_bank_ram.sv",
+    "build/msap_chip_eco1/src/rtl/delay_table_ram.sv",
+    "build/msap_chip_eco1/src/rtl/pkt_rx.sv",
+    "build/msap_chip_eco1/src/rtl/cfg_decoder.sv",
+    "build/msap_chip_eco1/src/rtl/cf_frontend.sv",
+    "build/msap_chip_eco1/src/rtl/ring_writer.sv",
+    "build/msap_chip_eco1/src/rtl/node_seq.sv",
+    "build/msap_chip_eco1/src/rtl/stack_lane.sv",
+    "build/msap_chip_eco1/src/rtl/read_xbar.sv",
+    "build/msap_chip_eco1/src/rtl/max_tracker.sv",
+    "build/msap_chip_eco1/src/rtl/event_pkt.sv",
+    "build/msap_chip_eco1/src/rtl/msap_core.sv",
+    "build/msap_chip_eco1/src/rtl/msap_chip.sv"
   ],
   "inc": [],
   "clocks": [
@@ -38,11 +38,11 @@
   "bench": {
     "top": "msap_tb",
     "files": [
-      "tb/msap_tb.sv"
+      "build/msap_chip_eco1/src/tb/msap_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/msap_chip_eco1/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -60,8 +60,8 @@
       "+test=tracker"
     ]
   },
-  "spec": "doc/spec.rst",
-  "model": "model/msap_model.py",
+  "spec": "doc/eco1_spec.rst",
+  "model": "build/msap_chip_eco1/src/model/msap_model.py",
   "macros": [
     "RM_IHPSG13_1P_1024x32_c2_bm_bist",
     "RM_IHPSG13_1P_2048x64_c2_bm_bist"
diff --git a/tb/msap_tb.sv b/tb/msap_tb.sv
index 4f9d041..d8f2585 100644
--- a/tb/msap_tb.sv
+++ b/tb/msap_tb.sv
@@ -489,10 +489,10 @@ module msap_tb;
       stimulus[index] = 32'h0;
     for (int index = 0; index < EXPECTED_LINES; index++)
       expected[index] = {KIND_END, 80'h0};
-    $readmemh($sformatf("tests/cases/%s/stimulus.hex", test_name), stimulus);
-    $readmemh($sformatf("tests/cases/%s/expected.hex", test_name), expected);
+    $readmemh($sformatf("build/msap_chip_eco1/src/tests/cases/%s/stimulus.hex", test_name), stimulus);
+    $readmemh($sformatf("build/msap_chip_eco1/src/tests/cases/%s/expected.hex", test_name), expected);
     if (stimulus[0][31:28] != OP_WATCHDOG)
-      fail($sformatf("tests/cases/%s/stimulus.hex is missing or has no watchdog", test_name));
+      fail($sformatf("build/msap_chip_eco1/src/tests/cases/%s/stimulus.hex is missing or has no watchdog", test_name));
     watchdog   = int'(stimulus[0][23:0]) * 64;
     configured = 1'b1;
 
