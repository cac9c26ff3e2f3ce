diff -ru a/tb/loksa_tb.sv b/tb/loksa_tb.sv
--- a/tb/loksa_tb.sv
+++ b/tb/loksa_tb.sv
@@ -294,6 +294,7 @@
   bit    fixed_skew   = 0;
   real   skew_ns      = 0.0;
   bit    core_ready_expected = 1;
+  logic [7:0] last_status = 8'h00;
 
   // Frame of nbits, MSB first, right-aligned in tx and rx. CS_N rises tail_ns after the last
   // SCK fall. Each frame starts a little later in the CLK cycle than the last one.
@@ -346,6 +347,7 @@
     // status byte
     if (nbits >= 8) begin
       status = rx[nbits - 1 -: 8];
+      last_status = status;
       if (status[7:4] != 4'b0101)
         fail($sformatf("SPI status byte 0x%02h does not start with 0101", status));
       if (irq_first === irq_fourth && status[3] !== irq_first)
@@ -870,7 +872,7 @@
 
   // Core resets, each followed by a frame that starts a little later, as in the probe above:
   // a REVISION read in the first sweep and an ERR_MAX write in the second. A frame whose status
-  // shows the core ready must read 0x0001 or take effect, and one that shows it in reset must
+  // shows the core ready must read 0x0002 or take effect, and one that shows it in reset must
   // not. ERR_MAX is written before every reset, which must clear it.
   task automatic hook_errmax_probe();
     int refused [2];
@@ -892,7 +894,7 @@
         skew_ns = i * period_ns / 2.0 + 0.011;
         if (kind == 0) begin
           reg_read_raw(REG_REVISION, data, accepted);
-          if (accepted && data !== 16'h0001)
+          if (accepted && data !== 16'h0002)
             fail($sformatf("REVISION reads 0x%04h in a frame %0.1f ns after a core reset", data, i * period_ns / 2.0));
         end else begin
           reg_write_raw(REG_ERR_MAX, 16'h2000 + 16'(i), accepted);
@@ -921,6 +923,209 @@
     fixed_skew = 0;
   endtask
 
+  // An ensemble B of one short ping that ends near the end of the estimation of the ensemble A
+  // before it, with the buffer not released in between (interface specification, sections 3.4
+  // and 3.7). Each trial runs A's ping on SYNC_IN and commits B's set, a few settings and
+  // COMMIT, in A's window. A trial without B measures how many cycles after A's last word ENS_READY
+  // rises. In a trial with B, B's ping starts on SYNC_IN after A's has ended, and B's last word
+  // is taken a chosen number of core cycles after A's: the low phase of SMP_CLK after A's last
+  // word is lengthened (SMP_CLK stays below 32 MHz) so that the two words keep their place in
+  // the CLK cycle. With IRQ_ENABLE set to ENS_DROPPED alone, SPI_IRQ rises when B is discarded,
+  // and its rise against ENS_READY's shows where B ended. The first TAIL_ADAPT trials with B
+  // move B's end to TAIL_TARGET cycles from ENS_READY's rise; the later ones sweep B's last word
+  // in one-cycle steps from TAIL_BEFORE cycles before that point to TAIL_AFTER cycles after it.
+  // EST_BUSY may fall up to TAIL_BOUND cycles before ENS_READY rises, far more than the 4 that
+  // this RTL takes, so the sweep runs 19 cycles either side of ENS_READY's rise: wherever the
+  // hand-over lies within the bound, B's end passes from 3 cycles before it to 3 cycles past
+  // TAIL_BOUND cycles after it.
+  // B's samples hold off the estimator's reads (interface specification, section 5), so over
+  // parts of the sweep A's hand-over and last word follow B's end, and B never ends in some
+  // cycles after the hand-over.
+  // The script checks after each trial that B was discarded and the buffer still holds A.
+  localparam int TAIL_ADAPT  = 2;
+  localparam int TAIL_TARGET = -2;
+  localparam int TAIL_BEFORE = 17;
+  localparam int TAIL_AFTER  = 21;
+  localparam int TAIL_BOUND  = 16;
+
+  longint ready_rise_at = -1;
+  longint irq_rise_at   = -1;
+  int     tail_b_trials = 0;
+  int     tail_offset   = 0;
+  int     tail_base     = 0;
+  bit     tail_ready    = 0;
+  int     tail_early    = 0;
+  int     tail_allowed  = 0;
+  int     tail_near     = 0;
+  int     tail_late     = 0;
+
+  always @(posedge ENS_READY) ready_rise_at = clk_count;
+  always @(posedge SPI_IRQ) irq_rise_at = clk_count;
+
+  task automatic hook_tail(input int settings_b, input int count_b, input int segment_a, input bit with_b);
+    real    a_edge;
+    longint a_cycle;
+    int     offset;
+    int     edges;
+    int     first_edge;
+    int     b_first;
+    int     b_count;
+    real    total;
+    real    stretch;
+    real    half;
+    longint d;
+    ready_rise_at = -1;
+    irq_rise_at = -1;
+    blank_mark = blank_falls;
+    pulse_sync();
+    if (ENS_READY !== 1'b0 || SPI_IRQ !== 1'b0)
+      fail("tail trial: ENS_READY or SPI_IRQ is high at A's SYNC_IN pulse");
+    wait_window();
+    fork
+      send_segment(segment_a, 0);
+      begin
+        #1000.0;
+        for (int n = settings_b; n < settings_b + count_b; n++)
+          reg_write(settings_mem[n][23:16], settings_mem[n][15:0]);
+        reg_write(REG_CTRL, 16'h0003);
+      end
+    join
+    // send_words returns 0.38 half-periods after the edge that takes the last word
+    half = smp_half;
+    a_edge = $realtime - half * 0.38;
+    a_cycle = clk_count;
+
+    if (!with_b) begin
+      for (int n = 0; n < 4000 && ready_rise_at < 0; n++)
+        @(posedge CLK);
+      if (ready_rise_at < 0) begin
+        fail("tail trial: ENS_READY did not rise after A's ping");
+        return;
+      end
+      tail_offset = int'(ready_rise_at - a_cycle) - 24;
+      tail_ready = 1;
+      $display("tail trial without B: ENS_READY rose %0d cycles after A's last word", ready_rise_at - a_cycle);
+      return;
+    end
+
+    if (!tail_ready) begin
+      fail("tail trial with B before the trial without it");
+      return;
+    end
+    if (tail_b_trials < TAIL_ADAPT)
+      offset = tail_offset;
+    else
+      offset = tail_base + (tail_b_trials - TAIL_ADAPT) - TAIL_BEFORE;
+    b_first = int'(pings_mem[segment_a + 1][47:24]);
+    b_count = int'(pings_mem[segment_a + 1][23:0]);
+
+    // B's last word on edge `edges` after A's, the edges moved on by `stretch`
+    total = offset * period_ns;
+    edges = int'(total / (2.0 * half) - 0.5);
+    stretch = total - edges * 2.0 * half;
+    if (stretch < 0.0) begin
+      edges--;
+      stretch += 2.0 * half;
+    end
+    first_edge = edges - b_count + 1;
+    if (first_edge < 1) begin
+      fail($sformatf("tail trial: B's last word %0d cycles after A's leaves no time for B's ping", offset));
+      return;
+    end
+    smp_half = half + stretch;
+    @(negedge SMP_CLK);
+    #1.0;
+    smp_half = half;
+
+    fork
+      begin
+        #(a_edge + 200.0 - $realtime);
+        blank_mark = blank_falls;
+        pulse_sync();
+      end
+      for (int e = 1; e <= edges; e++) begin
+        @(posedge SMP_CLK);
+        if (e == first_edge - 1 && blank_falls <= blank_mark)
+          fail("tail trial: B's window did not open before its first word");
+        #(half * 0.38);
+        if (e >= first_edge - 1 && e < edges) begin
+          logic [19:0] word;
+          word = stream_mem[b_first + e - first_edge + 1];
+          SMP_VALID = word[16];
+          SMP_D = word[15:0];
+          if (word[16])
+            words_sent++;
+        end else begin
+          SMP_VALID = 1'b0;
+        end
+      end
+    join
+    if (($realtime - a_edge) - total > half * 0.38 + 0.01 || ($realtime - a_edge) - total < half * 0.38 - 0.01)
+      fail($sformatf("tail trial: B's last word was taken %0.2f ns after A's, %0.2f ns planned", $realtime - a_edge - half * 0.38, total));
+    SMP_VALID = 1'b0;
+
+    // A's last word written, and B discarded or written
+    for (int n = 0; n < 4000 && (ready_rise_at < 0 || irq_rise_at < 0); n++)
+      @(posedge CLK);
+    repeat (200)
+      @(posedge CLK);
+    if (ready_rise_at < 0) begin
+      fail("tail trial: ENS_READY did not rise after A's ping");
+    end else if (irq_rise_at < 0) begin
+      fail($sformatf("tail trial: B's last word %0d cycles after A's, ENS_READY rose %0d cycles after A's last word and SPI_IRQ did not rise: B was not discarded",
+                     offset, ready_rise_at - a_cycle));
+    end else begin
+      d = irq_rise_at - ready_rise_at;
+      $display("tail trial %0d: B's last word %0d cycles after A's, SPI_IRQ rose %0d cycles after ENS_READY", tail_b_trials, offset, d);
+      if (tail_b_trials < TAIL_ADAPT)
+        tail_offset = offset + TAIL_TARGET - int'(d);
+      else if (d < -TAIL_BOUND)
+        tail_early++;
+      else if (d < -4)
+        tail_allowed++;
+      else if (d <= 0)
+        tail_near++;
+      else
+        tail_late++;
+    end
+    if (tail_b_trials == TAIL_ADAPT - 1)
+      tail_base = tail_offset;
+    tail_b_trials++;
+  endtask
+
+  // The sweep must have crossed the whole of the tail that the bound allows: B's discard seen on
+  // SPI_IRQ more than TAIL_BOUND cycles before ENS_READY's rise (B ended before any hand-over
+  // allowed), from TAIL_BOUND to 5 cycles before it (B ended with this RTL's estimator busy, or
+  // in a longer tail), from 4 cycles before it to the same cycle (B ended while A's last word
+  // was still in the transform), in at least three trials, and after it (B ended with the
+  // buffer held).
+  task automatic hook_tail_check();
+    if (tail_b_trials != TAIL_ADAPT + TAIL_BEFORE + TAIL_AFTER + 1)
+      fail($sformatf("%0d tail trials with B, expected %0d", tail_b_trials, TAIL_ADAPT + TAIL_BEFORE + TAIL_AFTER + 1));
+    if (tail_early < 1 || tail_allowed < 1 || tail_near < 3 || tail_late < 1)
+      fail($sformatf("scenario not reached: the sweep discarded B %0d times more than %0d cycles before ENS_READY, %0d times from %0d to 5 cycles before it, %0d times in the last 4 (3 needed) and %0d times after it",
+                     tail_early, TAIL_BOUND, tail_allowed, TAIL_BOUND, tail_near, tail_late));
+    else
+      $display("tail sweep: B discarded %0d times more than %0d cycles before ENS_READY, %0d times from %0d to 5 cycles before it, %0d times in the last 4 and %0d times after it",
+               tail_early, TAIL_BOUND, tail_allowed, TAIL_BOUND, tail_near, tail_late);
+  endtask
+
+  // A STATUS read whose frame starts at least 250 ns after the last frame ended: its status
+  // byte's bit 1 and STATUS.CFG_PENDING must both equal the line's data bit 0 (interface
+  // specification, section 4.1).
+  task automatic hook_pending(input logic expected);
+    logic [15:0] data;
+    real settle;
+    settle = 250.0 - ($realtime - last_cs_rise);
+    if (settle > 0.0)
+      #(settle);
+    reg_read(REG_STATUS, data);
+    if (last_status[1] !== expected)
+      fail($sformatf("status byte 0x%02h, bit 1 is not %b", last_status, expected));
+    if (data[0] !== expected)
+      fail($sformatf("STATUS reads 0x%04h, CFG_PENDING is not %b", data, expected));
+  endtask
+
   // ==========================================================================
   // Script
   // ==========================================================================
@@ -1092,6 +1297,9 @@
             6: hook_spi_phase();
             7: hook_overlap();
             8: hook_errmax_probe();
+            9: hook_tail(int'(arg[14:0]), int'(data[15:10]), int'(data[9:0]), arg[15]);
+            10: hook_tail_check();
+            11: hook_pending(data[0]);
             default: fail("unknown hook");
           endcase
         OP_MARK:
