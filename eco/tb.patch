diff --git a/tb/loksa_tb.sv b/tb/loksa_tb.sv
index 85cbe3a..fbb8f0d 100644
--- a/tb/loksa_tb.sv
+++ b/tb/loksa_tb.sv
@@ -98,8 +98,14 @@ module loksa_tb;
   localparam logic [7:0] REG_MISSED    = 8'h0A;
   localparam logic [7:0] REG_TX_CODE   = 8'h18;
   localparam logic [7:0] REG_IRQ_EN    = 8'h04;
-
-  string test_name = "workload";
+  localparam logic [7:0] REG_REVISION  = 8'h0C;
+  localparam logic [7:0] REG_ERR_MAX   = 8'h26;
+
+  // The cases are written by the patched model into the ECO copy of the sources.
+  string test_name  = "workload";
+  string then_name  = "";
+  string case_name  = "workload";
+  string cases_root = "build/eco/src/tests/cases";
   string case_dir;
   real   period_ns = 8.474;
   real   smp_half  = 15.625;
@@ -126,6 +132,8 @@ module loksa_tb;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("cases=%s", cases_root));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("seed=%d", seed));
     forever begin
@@ -150,7 +158,7 @@ module loksa_tb;
   end
 
   task automatic fail(input string message);
-    $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
+    $display("ERROR %0.1f ns [%s]: %s", $realtime, case_name, message);
     errors++;
     if (errors >= 25)
       finish_run();
@@ -160,13 +168,15 @@ module loksa_tb;
     if (errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
+      $display("BENCH FAIL (%0d errors in %s%s)", errors, test_name, then_name == "" ? "" : {" and ", then_name});
     $finish;
   endtask
 
   initial begin
     #1;
     watchdog_ns = (test_name == "long_cell") ? 9.0e6 : 4.0e6;
+    if (then_name != "")
+      watchdog_ns += 4.0e6;
     #(watchdog_ns);
     fail("watchdog: the run did not finish");
     finish_run();
@@ -855,7 +865,60 @@ module loksa_tb;
 
   task automatic hook_overlap();
     if (ENS_READY !== 1'b0)
-      fail("scenario not reached: the previous ensemble was estimated previous the next window opened");
+      fail("scenario not reached: the previous ensemble was estimated before the next window opened");
+  endtask
+
+  // Core resets, each followed by a frame that starts a little later, as in the probe above:
+  // a REVISION read in the first sweep and an ERR_MAX write in the second. A frame whose status
+  // shows the core ready must read 0x0001 or take effect, and one that shows it in reset must
+  // not. ERR_MAX is written before every reset, which must clear it.
+  task automatic hook_errmax_probe();
+    int refused [2];
+    int taken [2];
+    string kinds [2];
+    string outcome;
+    bit accepted;
+    logic [15:0] data;
+    logic [15:0] expected;
+    kinds = '{"REVISION", "ERR_MAX"};
+    refused = '{0, 0};
+    taken = '{0, 0};
+    fixed_skew = 1;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int i = 0; i < 24; i++) begin
+        skew_ns = 0.0;
+        reg_write(REG_ERR_MAX, 16'h4000 + 16'(i));
+        reg_write(REG_CTRL, 16'h0004);
+        skew_ns = i * period_ns / 2.0 + 0.011;
+        if (kind == 0) begin
+          reg_read_raw(REG_REVISION, data, accepted);
+          if (accepted && data !== 16'h0001)
+            fail($sformatf("REVISION reads 0x%04h in a frame %0.1f ns after a core reset", data, i * period_ns / 2.0));
+        end else begin
+          reg_write_raw(REG_ERR_MAX, 16'h2000 + 16'(i), accepted);
+        end
+        skew_ns = 0.0;
+        #300.0;
+        expected = (kind == 1 && accepted) ? 16'h2000 + 16'(i) : 16'h0000;
+        if (accepted) begin
+          outcome = "taken";
+          taken[kind]++;
+        end else begin
+          outcome = "refused";
+          refused[kind]++;
+        end
+        reg_read(REG_ERR_MAX, data);
+        if (data !== expected)
+          fail($sformatf("ERR_MAX reads 0x%04h after a core reset and a %s %s frame %0.1f ns later, expected 0x%04h",
+                         data, outcome, kinds[kind], i * period_ns / 2.0, expected));
+      end
+      if (refused[kind] == 0 || taken[kind] == 0)
+        fail($sformatf("the %s frames did not cross the end of the core reset (%0d refused, %0d taken)",
+                       kinds[kind], refused[kind], taken[kind]));
+      else
+        $display("ERR_MAX probe, %s frames: %0d refused, %0d taken", kinds[kind], refused[kind], taken[kind]);
+    end
+    fixed_skew = 0;
   endtask
 
   // ==========================================================================
@@ -1028,6 +1091,7 @@ module loksa_tb;
             5: hook_spi_abort();
             6: hook_spi_phase();
             7: hook_overlap();
+            8: hook_errmax_probe();
             default: fail("unknown hook");
           endcase
         OP_MARK:
@@ -1072,10 +1136,9 @@ module loksa_tb;
   // Run
   // ==========================================================================
 
-  initial begin
-    logic [15:0] id;
-    #0.5;
-    case_dir = {"tests/cases/", test_name};
+  task automatic load_case(input string name);
+    case_name = name;
+    case_dir = {cases_root, "/", name};
     $readmemh({case_dir, "/script.hex"}, script_mem);
     $readmemh({case_dir, "/settings.hex"}, settings_mem);
     $readmemh({case_dir, "/stream.hex"}, stream_mem);
@@ -1083,17 +1146,30 @@ module loksa_tb;
     $readmemh({case_dir, "/results.hex"}, results_mem);
     $readmemh({case_dir, "/bt.hex"}, bt_mem);
     if (script_mem[0] === 'x || script_mem[0][47:40] == 8'h00) begin
-      fail({"no script for test ", test_name});
+      fail({"no script for test ", name});
       finish_run();
     end
+    result_ptr = 0;
+    bt_ptr = 0;
+    buf_ens_offset = -1;
+  endtask
 
-    // RST_N starts high so that its fall is an edge: flops behind stopped clock gates
-    // are reset only by that edge. CS_N starts low and rises here for the same reason, so the
-    // SPI shift registers of the RTL are cleared before the first frame from any start.
+  // RST_N starts high so that its fall is an edge: flops behind stopped clock gates
+  // are reset only by that edge. CS_N starts low and rises here for the same reason, so the
+  // SPI shift registers of the RTL are cleared before the first frame from any start.
+  task automatic run_case(input string name);
+    logic [15:0] id;
+    int errors_before;
+    errors_before = errors;
+    load_case(name);
     RST_N = 1'b0;
     SPI_CS_N = 1'b1;
     #(20.0 * period_ns);
     RST_N = 1'b1;
+    chase_missed = 0;
+    set_shape(0, 0);
+    blank_mark = blank_falls;
+    rise_mark = blank_rises;
     #(10.0 * period_ns);
     reg_read(REG_ID, id);
     if (id !== 16'h4C4B)
@@ -1101,6 +1177,16 @@ module loksa_tb;
 
     run_script();
     join_stream();
+    if (then_name != "")
+      $display("case %s: %0d errors", name, errors - errors_before);
+  endtask
+
+  // A run takes a second case with +then=NAME, from a fresh RST_N.
+  initial begin
+    #0.5;
+    run_case(test_name);
+    if (then_name != "")
+      run_case(then_name);
 
     if (rate_seen)
       $display("FIGURE beam_msps %0.3f", rate_min);
