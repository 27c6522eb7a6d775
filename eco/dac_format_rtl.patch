diff -ru a/rtl/dpd_channel.sv b/rtl/dpd_channel.sv
--- a/rtl/dpd_channel.sv
+++ b/rtl/dpd_channel.sv
@@ -95,6 +95,7 @@
     logic         capture_bist_fail;
     logic [3:0]   y_clip;
     logic [3:0]   d_clip;
+    logic         dac_offset;
 
     dpd_channel_regs u_regs (
         .clk               (dsp_clk),
@@ -124,7 +125,8 @@
         .capture_bist_done (capture_bist_done),
         .capture_bist_fail (capture_bist_fail),
         .y_clip            (y_clip),
-        .d_clip            (d_clip)
+        .d_clip            (d_clip),
+        .dac_offset        (dac_offset)
     );
 
     // -----------------------------------------------------------------------
@@ -189,6 +191,7 @@
         .sample                (smp_data[15:0]),
         .y_valid               (valid[6]),
         .code_valid            (valid[10]),
+        .offset_binary         (dac_offset),
         .square_own_coef       (square_coefs[7:0]),
         .square_preceding_coef (square_coefs[15:8]),
         .cube_own_coef         (cube_coefs[7:0]),
@@ -222,6 +225,7 @@
         .sample                (smp_data[31:16]),
         .y_valid               (valid[6]),
         .code_valid            (valid[10]),
+        .offset_binary         (dac_offset),
         .square_own_coef       (square_coefs[23:16]),
         .square_preceding_coef (square_coefs[31:24]),
         .cube_own_coef         (cube_coefs[23:16]),
@@ -255,6 +259,7 @@
         .sample                (smp_data[47:32]),
         .y_valid               (valid[6]),
         .code_valid            (valid[10]),
+        .offset_binary         (dac_offset),
         .square_own_coef       (square_coefs[39:32]),
         .square_preceding_coef (square_coefs[47:40]),
         .cube_own_coef         (cube_coefs[39:32]),
@@ -288,6 +293,7 @@
         .sample                (smp_data[63:48]),
         .y_valid               (valid[6]),
         .code_valid            (valid[10]),
+        .offset_binary         (dac_offset),
         .square_own_coef       (square_coefs[55:48]),
         .square_preceding_coef (square_coefs[63:56]),
         .cube_own_coef         (cube_coefs[55:48]),
diff -ru a/rtl/dpd_channel_regs.sv b/rtl/dpd_channel_regs.sv
--- a/rtl/dpd_channel_regs.sv
+++ b/rtl/dpd_channel_regs.sv
@@ -33,7 +33,8 @@
     input  logic         capture_bist_done,
     input  logic         capture_bist_fail,
     input  logic [3:0]   y_clip,
-    input  logic [3:0]   d_clip
+    input  logic [3:0]   d_clip,
+    output logic         dac_offset
 );
 
     // -----------------------------------------------------------------------
@@ -44,6 +45,7 @@
     localparam logic [7:0] INDEX_LOAD   = 8'h09;
     localparam logic [7:0] INDEX_STATUS = 8'h0a;
     localparam logic [7:0] INDEX_BIST   = 8'h0b;
+    localparam logic [7:0] INDEX_FORMAT = 8'h0c;
 
     // -----------------------------------------------------------------------
     // Pin registers
@@ -74,6 +76,7 @@
     logic load_select;
     logic status_select;
     logic bist_select;
+    logic format_select;
     logic bist_running;
     logic commit_write;
     logic load_write;
@@ -88,6 +91,7 @@
     assign load_select    = (index == INDEX_LOAD);
     assign status_select  = (index == INDEX_STATUS);
     assign bist_select    = (index == INDEX_BIST);
+    assign format_select  = (index == INDEX_FORMAT);
     assign bist_running   = coef_bist_busy || capture_bist_busy;
 
     assign commit_write = access && write && commit_select;
@@ -171,6 +175,20 @@
     end
 
     // -----------------------------------------------------------------------
+    // DAC code format
+    // -----------------------------------------------------------------------
+    // The register is a spare flop of the metal change and is on no scan
+    // chain. It is cleared by the channel reset, like the status bits.
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            dac_offset <= 1'b0;
+        end else if (access && write && format_select) begin
+            dac_offset <= wdata[0];
+        end
+    end
+
+    // -----------------------------------------------------------------------
     // Read data
     // -----------------------------------------------------------------------
 
@@ -192,6 +210,8 @@
             read_word = status_word;
         end else if (bist_select) begin
             read_word = bist_word;
+        end else if (format_select) begin
+            read_word = {31'd0, dac_offset};
         end else begin
             read_word = '0;
         end
diff -ru a/rtl/dpd_lane.sv b/rtl/dpd_lane.sv
--- a/rtl/dpd_lane.sv
+++ b/rtl/dpd_lane.sv
@@ -15,6 +15,7 @@
     input  logic        [15:0] sample,
     input  logic               y_valid,
     input  logic               code_valid,
+    input  logic               offset_binary,
 
     input  logic        [7:0]  square_own_coef,
     input  logic        [7:0]  square_preceding_coef,
@@ -323,15 +324,22 @@
     // The reset clears the code in the same cycle as dac_valid, so no code
     // shows while dac_valid is low at reset entry.
 
+    // Offset binary inverts the sign bit as the code is registered, so all
+    // four phases change format in the same clock.
+
+    logic [13:0] sign_flip;
+
+    assign sign_flip = {offset_binary, 13'd0};
+
     always_ff @(posedge clk) begin
         if (rst || !code_valid) begin
             code <= '0;
         end else if (code_wide > 18'sd8191) begin
-            code <= 14'h1fff;
+            code <= 14'h1fff ^ sign_flip;
         end else if (code_wide < -18'sd8192) begin
-            code <= 14'h2000;
+            code <= 14'h2000 ^ sign_flip;
         end else begin
-            code <= code_wide[13:0];
+            code <= code_wide[13:0] ^ sign_flip;
         end
     end
 
diff -ru a/rtl/dpd_reg_engine.sv b/rtl/dpd_reg_engine.sv
--- a/rtl/dpd_reg_engine.sv
+++ b/rtl/dpd_reg_engine.sv
@@ -74,7 +74,8 @@
 
     assign word_mapped = (request_addr[11:6] == 6'd0) && (request_addr[5:2] <= 4'd11);
     assign top_hit     = (request_addr[15:12] == 4'd0) && word_mapped;
-    assign channel_hit = (request_addr[15:12] >= 4'd1) && (request_addr[15:12] <= 4'd4) && word_mapped;
+    assign channel_hit = (request_addr[15:12] >= 4'd1) && (request_addr[15:12] <= 4'd4)
+                         && (request_addr[11:6] == 6'd0) && (request_addr[5:2] <= 4'd12);
     assign result_hit  = (request_addr[15:10] == 6'b100000) && !request_we;
     assign channel     = 2'(request_addr[13:12] - 2'd1);
     assign bist_write  = request_we && (request_addr[5:2] == 4'd11) && request_wdata[0];
