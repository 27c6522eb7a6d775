diff -ru a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -68,8 +68,8 @@
   localparam int  DC_LARGEST               = 2800;
   localparam int  TRANSFER_TIMEOUT         = 300;
   localparam int  REPORT_LIMIT             = 40;
-  localparam real ACK_HOLD_RESET           = 130.0;
   localparam int  ACK_HOLD_CFG             = 8;
+  localparam int  DROP_AFTER_RELEASE       = 6;
   localparam int  IDLE_AFTER_RESET         = CORR_LIMIT;
   localparam int  BIST_RESTART_AFTER       = 2250;
   localparam int  BIST_ACCESSES_PER_WORD   = 10;
@@ -819,6 +819,88 @@
     endtask
 
     // ========================================================================
+    // Master steps outside reg_transfer
+    // ========================================================================
+    function void raise_request(bit we, logic [15:0] addr, logic [31:0] wdata);
+      reg_we    = we;
+      reg_addr  = addr;
+      reg_wdata = wdata;
+      reg_req   = 1'b1;
+      transfer_count++;
+      request_count++;
+    endfunction
+
+    function void drop_request();
+      reg_req   = 1'b0;
+      reg_we    = rand32() % 2 == 0;
+      reg_addr  = 16'(rand32());
+      reg_wdata = rand32();
+    endfunction
+
+    // The block samples reg_req at the first cfg_clk edge after it rises, so
+    // an acknowledge seen at the first or second edge is not for that request.
+    function void fail_early_ack(string what, int edge_index);
+      fail($sformatf("%s: reg_ack high at cfg_clk edge %0d after reg_req rose, before the request can be sampled",
+                     what, edge_index));
+    endfunction
+
+    task expect_no_early_ack(int mark, string what);
+      wait_request(mark);
+      for (int edge_index = 1; edge_index <= 2; edge_index++) begin
+        wait_cfg(1);
+        if (reg_ack === 1'b1) begin
+          fail_early_ack(what, edge_index);
+          break;
+        end
+      end
+    endtask
+
+    // Returns in the cfg cycle in which reg_ack is seen high, with reg_req
+    // still high
+    task request_held(bit we, logic [15:0] addr, logic [31:0] wdata, string what);
+      int waited;
+      waited = 0;
+      do begin
+        wait_cfg(1);
+        waited++;
+        if (waited > TRANSFER_TIMEOUT) begin
+          fail({what, ": reg_ack stays high before the request"});
+          finish_bench();
+        end
+      end while (reg_ack !== 1'b0);
+      raise_request(we, addr, wdata);
+
+      waited = 0;
+      do begin
+        wait_cfg(1);
+        waited++;
+        if (waited > TRANSFER_TIMEOUT) begin
+          fail({what, ": no reg_ack"});
+          finish_bench();
+        end
+      end while (reg_ack !== 1'b1);
+      if (waited <= 2)
+        fail_early_ack(what, waited);
+      if (we && reg_rdata !== 32'h0)
+        fail($sformatf("%s: write acknowledged with reg_rdata 0x%08h, not 0", what, reg_rdata));
+    endtask
+
+    // LOOP_GAIN read raised by reg_transfer as soon as reg_ack is seen low
+    task read_gain_next(string what, output logic [31:0] value);
+      transfer_t tr;
+      int        mark;
+      tr.we    = 1'b0;
+      tr.addr  = REG_LOOP_GAIN;
+      tr.wdata = '0;
+      mark     = request_count;
+      fork
+        reg_transfer(tr);
+        expect_no_early_ack(mark, what);
+      join
+      value = tr.rdata;
+    endtask
+
+    // ========================================================================
     // cfg_clk side monitor
     // ========================================================================
     task cfg_monitor();
@@ -918,6 +1000,79 @@
       on_dsp_reset();
     endtask
 
+    // A LOOP_GAIN write is acknowledged and reg_req stays high while one domain
+    // alone is reset at its minimum length. reg_req is dropped drop cfg cycles
+    // from the release (-1 is the last cycle of the reset, 0 the first with the
+    // reset pin high), and a LOOP_GAIN read follows at once.
+    task ack_held_over_reset(bit cfg_side, int drop);
+      string       what;
+      logic [15:0] gain;
+      logic [31:0] value;
+      logic [31:0] expected;
+      realtime     tick_time;
+      realtime     release_time;
+      int          count;
+      int          index;
+      int          release_index;
+      bit          ack_before;
+
+      what = $sformatf("%s reset alone, acknowledged write held, reg_req dropped in cycle %0d from the release",
+                       cfg_side ? "cfg" : "dsp", drop);
+      gain = 16'(rand32()) | 16'h0001;
+      request_held(1'b1, REG_LOOP_GAIN, {16'hA5A5, gain}, what);
+      loop_gain_register = gain;
+
+      // Reset with reg_req still high
+      count = release_count;
+      if (cfg_side) begin
+        fork
+          begin
+            cfg_rst_n = 1'b0;
+            wait_cfg(CFG_RESET_MIN);
+            cfg_rst_n = 1'b1;
+          end
+        join_none
+        index         = 0;
+        release_index = CFG_RESET_MIN;
+      end
+      else begin
+        // Started on a dsp_clk tick, so that the cfg cycle of the release is
+        // known before it comes
+        wait_dsp(1);
+        tick_time = $realtime;
+        wait_dsp(1);
+        release_time   = $realtime + (DSP_RESET_MIN + 1) * ($realtime - tick_time);
+        dsp_reset_hold = DSP_RESET_MIN;
+        wait_cfg(1);
+        index         = 1;
+        release_index = 1 + int'($ceil((release_time - $realtime) / CFG_PERIOD));
+      end
+
+      // Held through the reset
+      ack_before = 1'b1;
+      forever begin
+        if (!cfg_side)
+          check((release_count != count) == (index >= release_index),
+                $sformatf("bench: dsp reset release not in cfg cycle %0d after its start", release_index));
+        if (reg_ack === 1'b1 && !ack_before)
+          fail($sformatf("%s: reg_ack rose again with no new request, in cycle %0d from the release", what,
+                         index - release_index));
+        ack_before = reg_ack === 1'b1;
+        if (index == release_index + drop)
+          break;
+        wait_cfg(1);
+        index++;
+      end
+      drop_request();
+      if (!cfg_side)
+        on_dsp_reset();
+      expected = {16'h0, loop_gain_register};
+
+      read_gain_next(what, value);
+      if (value !== expected)
+        fail($sformatf("%s: LOOP_GAIN read gave 0x%08h, expected 0x%08h", what, value, expected));
+    endtask
+
     // ========================================================================
     // Coefficient sets
     // ========================================================================
@@ -2956,29 +3111,16 @@
     endtask
 
     // reg_req stays high after its acknowledge while a dsp reset of the given
-    // length starts. reg_ack must fall once the reset has crossed to cfg_clk,
-    // and stay low after the release for a request dropped during the reset.
+    // length runs. reg_ack must fall once the reset has crossed to cfg_clk,
+    // stay low after the release while reg_req is still high, and stay low
+    // once reg_req is dropped.
     task ack_held_through_reset(int length);
       int count;
-      int waited;
+      int since;
+      int after_release;
+      bit reported;
 
-      @(posedge cfg_clk);
-      #(CFG_SKEW);
-      reg_we    = 1'b0;
-      reg_addr  = REG_ID;
-      reg_wdata = rand32();
-      reg_req   = 1'b1;
-      transfer_count++;
-      request_count++;
-      waited = 0;
-      do begin
-        wait_cfg(1);
-        waited++;
-        if (waited > TRANSFER_TIMEOUT) begin
-          fail("no reg_ack for the ID read held into a dsp reset");
-          finish_bench();
-        end
-      end while (reg_ack !== 1'b1);
+      request_held(1'b0, REG_ID, rand32(), "ID read held into a dsp reset");
       check(reg_rdata === ID_VALUE, $sformatf("ID read held into a dsp reset gave 0x%08h", reg_rdata));
 
       // Reset while reg_ack is high
@@ -2986,24 +3128,30 @@
       dsp_reset_hold = length;
       wait (top_in_reset);
       wait_cfg(4);
-      for (int k = 0; k < ACK_HOLD_CFG; k++) begin
-        check(reg_ack === 1'b0 && reg_rdata === 32'h0,
-              $sformatf("reg_ack %b reg_rdata 0x%08h %0d cfg_clk cycles into a dsp reset, with reg_req still high",
-                        reg_ack, reg_rdata, k + 4));
+      since         = 4;
+      after_release = 0;
+      reported      = 1'b0;
+      while (after_release < ACK_HOLD_CFG) begin
+        if (!reported && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
+          fail($sformatf("reg_ack %b reg_rdata 0x%08h %0d cfg_clk cycles after a dsp reset began, with reg_req high",
+                         reg_ack, reg_rdata, since));
+          reported = 1'b1;
+        end
+        if (release_count != count)
+          after_release++;
         wait_cfg(1);
+        since++;
       end
-      check(top_in_reset, "bench: dsp reset ended before reg_req was dropped");
-      reg_req   = 1'b0;
-      reg_we    = rand32() % 2 == 0;
-      reg_addr  = 16'(rand32());
-      reg_wdata = rand32();
-
-      // Idle handshake after the release
-      wait (release_count != count);
+      drop_request();
       on_dsp_reset();
-      for (int k = 0; k < ACK_HOLD_CFG; k++) begin
+
+      // Idle handshake after the drop
+      for (int k = 1; k <= ACK_HOLD_CFG && !reported; k++) begin
         wait_cfg(1);
-        check(reg_ack === 1'b0, "reg_ack rose after a dsp reset for a request dropped during the reset");
+        if (reg_ack !== 1'b0) begin
+          fail($sformatf("reg_ack high %0d cfg_clk cycles after a request held through a dsp reset was dropped", k));
+          reported = 1'b1;
+        end
       end
     endtask
 
@@ -3086,10 +3234,14 @@
       check_time_read("TIME in the first cycle after a dsp reset");
       expect_read(REG_STATUS, 32'h1, "STATUS after the sweep");
 
-      // Acknowledge held into a long reset, then an idle correlator. The
-      // reset is set in ns, because reg_req is dropped inside it after
-      // ACK_HOLD_CFG + 4 cfg_clk cycles at any dsp_clk period.
-      ack_held_through_reset(int'($ceil(ACK_HOLD_RESET / dsp_period)));
+      // Acknowledged write held into a dsp reset, reg_req dropped around the release
+      note($sformatf("held acknowledge over a dsp reset, reg_req dropped in cycles -1 to %0d from the release",
+                     DROP_AFTER_RELEASE));
+      for (int drop = -1; drop <= DROP_AFTER_RELEASE; drop++)
+        ack_held_over_reset(1'b0, drop);
+
+      // Acknowledge held through a reset, then an idle correlator
+      ack_held_through_reset(DSP_RESET_MIN);
       expect_read(REG_ID, ID_VALUE, "ID after the held acknowledge");
       wait_dsp(IDLE_AFTER_RESET);
       check_reset_values($sformatf("%0d cycles after a dsp reset with no capture command", IDLE_AFTER_RESET));
@@ -3270,12 +3422,50 @@
       end
     endtask
 
+    // A LOOP_GAIN write raised start cfg cycles after cfg_rst_n falls (-1 is
+    // the cycle before the fall) and withdrawn in the cycle in which cfg_rst_n
+    // rises. The dsp side may have performed it before the reset reached it,
+    // so the read that follows gives either the new or the old gain.
+    task withdrawn_at_cfg_release(int start, inout int performed);
+      string       what;
+      logic [15:0] gain;
+      logic [31:0] value;
+
+      what = $sformatf("LOOP_GAIN write raised in cycle %0d of a cfg reset and withdrawn at its release", start);
+      gain = 16'(rand32()) | 16'h0001;
+      if (gain == loop_gain_register)
+        gain = gain ^ 16'h0100;
+      for (int index = -1; index <= CFG_RESET_MIN; index++) begin
+        wait_cfg(1);
+        if (index == start) begin
+          check(reg_ack === 1'b0, {what, ": reg_ack high before the request"});
+          raise_request(1'b1, REG_LOOP_GAIN, {16'h5A5A, gain});
+        end
+        if (index == 0)
+          cfg_rst_n = 1'b0;
+        if (index == CFG_RESET_MIN) begin
+          cfg_rst_n = 1'b1;
+          drop_request();
+        end
+      end
+
+      read_gain_next(what, value);
+      if (value === {16'h0, gain}) begin
+        performed++;
+        loop_gain_register = gain;
+      end
+      else if (value !== {16'h0, loop_gain_register})
+        fail($sformatf("%s: LOOP_GAIN read gave 0x%08h, expected 0x%08h if performed or 0x%08h if not", what, value,
+                       {16'h0, gain}, {16'h0, loop_gain_register}));
+    endtask
+
     task test_reset_cfg();
       transfer_t    tr;
       capture_t     cap;
       logic [31:0]  value;
       int           length;
       int           stamp;
+      int           performed;
 
       bench_start();
       for (int c = 0; c < CHANNELS; c++) begin
@@ -3309,6 +3499,18 @@
       master_immediate = 1'b1;
       check_time_read("TIME in the first cycle after a cfg reset");
 
+      // Acknowledged write held into a cfg reset, reg_req dropped around the release
+      note($sformatf("held acknowledge over a cfg reset, reg_req dropped in cycles -1 to %0d from the release",
+                     DROP_AFTER_RELEASE));
+      for (int drop = -1; drop <= DROP_AFTER_RELEASE; drop++)
+        ack_held_over_reset(1'b1, drop);
+
+      // Write raised at the start of a cfg reset and withdrawn at its release
+      performed = 0;
+      for (int start = -1; start <= 1; start++)
+        withdrawn_at_cfg_release(start, performed);
+      note($sformatf("writes withdrawn at a cfg reset release: %0d of 3 performed", performed));
+
       // CF_SWITCH cut at every cfg cycle. A second performance would move
       // SWITCH_STAMP past the real switch, which shows in the codes.
       reg_write(REG_CF_SWITCH, 32'h1);
