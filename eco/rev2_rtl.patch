diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -43,7 +43,7 @@
   // ==========================================================================
 
   localparam logic [15:0] CHIP_ID         = 16'h4C4B;
-  localparam logic [15:0] REVISION        = 16'h0001;
+  localparam logic [15:0] REVISION        = 16'h0002;
 
   localparam logic [7:0]  ADDR_ID         = 8'h00;
   localparam logic [7:0]  ADDR_CTRL       = 8'h01;
@@ -345,9 +345,14 @@
   logic [COPIES-1:0]   held_copy;
   logic                buf_held;
   logic                held_next;
+  logic                ens_estimating;
+  logic                estimating_next;
 
   assign next_bits = limit_settings(staged, long_lag, shift);
 
+  // The copies that gate the estimator's settings copy also count an accepted
+  // ensemble until its last result word is written, so that a later
+  // ensemble's set never replaces the one its last cells are screened with
   for (genvar k = 0; k < COPIES; k++) begin : g_copy
     (* keep *)
     always_ff @(posedge clk or negedge rst_n) begin
@@ -358,7 +363,7 @@
       end else begin
         load_copy[k]    <= commit_step[1] & ~lag_refused;
         pending_copy[k] <= accept | (cfg_pending & ~apply);
-        held_copy[k]    <= held_next;
+        held_copy[k]    <= held_next | estimating_next;
       end
     end
   end
@@ -394,22 +399,29 @@
   logic [15:0] ens_number;
   logic [15:0] drop_count;
 
-  assign ens_discard = ens_end & (buf_held | est_busy);
-  assign ens_accept  = ens_end & ~buf_held & ~est_busy;
+  // The estimator's busy flag falls at its last hand-over to the transform,
+  // a few cycles before the last result word is written. An accepted
+  // ensemble counts as in estimation until that word is written.
+  assign ens_discard = ens_end & (buf_held | est_busy | ens_estimating);
+  assign ens_accept  = ens_end & ~buf_held & ~est_busy & ~ens_estimating;
+
+  assign estimating_next = ens_accept | (ens_estimating & ~ens_written);
 
   // A RELEASE in the cycle of an ensemble's end still sees the buffer held
   assign held_next = ens_written | (buf_held & ~release_buffer);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      est_start  <= 1'b0;
-      ens_count  <= '0;
-      ens_number <= '0;
-      drop_count <= '0;
-      buf_held   <= 1'b0;
-      buf_ens    <= '0;
+      est_start      <= 1'b0;
+      ens_estimating <= 1'b0;
+      ens_count      <= '0;
+      ens_number     <= '0;
+      drop_count     <= '0;
+      buf_held       <= 1'b0;
+      buf_ens        <= '0;
     end else begin
-      est_start <= ens_accept;
+      est_start      <= ens_accept;
+      ens_estimating <= estimating_next;
 
       if (ens_accept)
         ens_number <= ens_count;
diff -ru a/rtl/spi_target.sv b/rtl/spi_target.sv
--- a/rtl/spi_target.sv
+++ b/rtl/spi_target.sv
@@ -207,6 +207,7 @@
   logic request_seen;
   logic request_taken;
   logic soft_reset_write;
+  logic core_reset_write;
 
   sync_2ff #(.WIDTH(1)) request_sync (
     .clk   (clk),
@@ -217,6 +218,10 @@
   assign soft_reset_write = (req_kind == KIND_WRITE) && (req_addr == ADDR_CTRL)
                           && (req_wdata[2] || req_wdata[3]);
 
+  // A write that sets SMP_RST also reaches the register file as any CTRL
+  // write. One that sets CORE_RST does not, since the core reset clears it.
+  assign core_reset_write = (req_kind == KIND_WRITE) && (req_addr == ADDR_CTRL) && req_wdata[2];
+
   always_ff @(posedge clk or negedge por_rst_n) begin
     if (!por_rst_n) begin
       request_seen  <= 1'b0;
@@ -233,7 +238,7 @@
         req_addr  <= hold_addr;
         req_wdata <= hold_wdata;
       end
-      req_valid <= request_taken & core_ready & ~soft_reset_write;
+      req_valid <= request_taken & core_ready & ~core_reset_write;
     end
   end
 
