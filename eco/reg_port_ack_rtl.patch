diff -ru a/rtl/dpd_reg_port.sv b/rtl/dpd_reg_port.sv
--- a/rtl/dpd_reg_port.sv
+++ b/rtl/dpd_reg_port.sv
@@ -120,9 +120,21 @@
     // Acknowledge and read data (cfg_clk)
     // -----------------------------------------------------------------------
     // read_data is stable for as long as the synchronized acknowledge is high.
+    //
+    // A reset of one domain alone keeps the dsp-side acknowledge, which then
+    // drains back through the synchronizer after the release. ack_armed lets
+    // reg_ack rise only for the request at the pin register: it is set while
+    // that request is high and the synchronized acknowledge is low, so the
+    // acknowledge that follows arrived after the request rose, and it is
+    // cleared when the request falls or when reg_ack rises, so a transfer is
+    // acknowledged once. Like the request pin register, it survives a reset
+    // of one domain alone and is cleared by a reset of both. Once high,
+    // reg_ack stays high while the synchronized acknowledge does.
 
     logic ack_sync;
+    logic ack_armed;
     logic ack_allowed;
+    logic ack_rise;
 
     dpd_sync2 u_ack_sync (
         .clk (cfg_clk),
@@ -130,7 +142,18 @@
         .q   (ack_sync)
     );
 
-    assign ack_allowed = ack_sync && !dsp_rst_in_cfg;
+    assign ack_allowed = ack_sync && !dsp_rst_in_cfg && (ack_armed || reg_ack);
+    assign ack_rise    = !cfg_rst && ack_allowed && !reg_ack;
+
+    always_ff @(posedge cfg_clk) begin
+        if (cfg_rst && dsp_rst_in_cfg) begin
+            ack_armed <= 1'b0;
+        end else if (!request_pin || ack_rise) begin
+            ack_armed <= 1'b0;
+        end else if (!ack_sync) begin
+            ack_armed <= 1'b1;
+        end
+    end
 
     always_ff @(posedge cfg_clk) begin
         if (cfg_rst) begin
