diff -ru a/model/dpd_model_pkg.sv b/model/dpd_model_pkg.sv
--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -166,6 +166,20 @@
   endfunction
 
   // -------------------------------------------------------------------------
+  // DAC code format
+  // -------------------------------------------------------------------------
+  // Offset binary gives the code of value v as v + 8,192 on every lane
+  function automatic logic [55:0] offset_binary(logic [55:0] codes);
+    logic signed [13:0] value;
+    logic [55:0]        result;
+    for (int phase = 0; phase < PHASES; phase++) begin
+      value                  = codes[14*phase +: 14];
+      result[14*phase +: 14] = 14'(longint'(value) - CODE_MIN);
+    end
+    return result;
+  endfunction
+
+  // -------------------------------------------------------------------------
   // Channel datapath
   // -------------------------------------------------------------------------
   class dpd_channel_model;
diff -ru a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -79,6 +79,7 @@
   localparam logic [15:0] CH_LOAD          = 16'h0024;
   localparam logic [15:0] CH_STATUS        = 16'h0028;
   localparam logic [15:0] CH_BIST          = 16'h002C;
+  localparam logic [15:0] CH_DAC_FORMAT    = 16'h0030;
 
   localparam logic [31:0] ID_VALUE         = 32'h4450_4401;
   localparam logic [15:0] GAIN_RESET       = 16'h4000;
@@ -373,6 +374,33 @@
   int                 flag_reads_known           = 0;
   int                 flag_reads_open            = 0;
 
+  // DAC code format. An event puts the channel's codes in its format from
+  // an output cycle between first and last. code_match holds, for each
+  // output cycle, bit 0 and bit 1 where the codes equal the two's complement
+  // and the offset binary codes, and bit 2 where they are valid.
+  typedef struct {
+    int channel;
+    int first;
+    int last;
+    bit offset;
+  } format_event_t;
+
+  typedef struct {
+    int    channel;
+    int    cycle;
+    bit    old_offset;
+    bit    new_offset;
+    string what;
+  } format_edge_t;
+
+  format_event_t      format_events [$];
+  format_edge_t       format_edges  [$];
+  bit                 dac_offset    [CHANNELS];
+  bit   [2:0]         code_match    [CHANNELS][MAX_CYCLES];
+  int                 offset_codes  [CHANNELS];
+  int                 offset_idle   [CHANNELS];
+  int                 offset_clamps [CHANNELS][4][2];
+
   logic [63:0]        expected_result [56];
   bit                 expected_gap;
   int                 saturated_errors           = 0;
@@ -831,6 +859,7 @@
           tr.end_cycle = cycle;
           last_transfer = tr;
           note_clip_clear(tr);
+          note_format_write(tr);
           return;
         end
         waited++;
@@ -863,6 +892,7 @@
       tr.end_cycle  = cycle;
       last_transfer = tr;
       note_clip_clear(tr);
+      note_format_write(tr);
     endtask
 
     task reg_write(logic [15:0] addr, logic [31:0] data);
@@ -975,6 +1005,8 @@
           staging[c][i] = '0;
         staging_mask[c] = '0;
       end
+      for (int c = 0; c < CHANNELS; c++)
+        dac_offset[c] = 1'b0;
       captures_since_reset = 0;
       fb_delay_register    = '0;
       loop_gain_register   = GAIN_RESET;
@@ -1108,6 +1140,12 @@
     // ========================================================================
     // Datapath scoreboard
     // ========================================================================
+    function string format_name(bit offset, bit other);
+      if (offset != other)
+        return "either format";
+      return offset ? "offset binary" : "two's complement";
+    endfunction
+
     function string codes_text(logic [55:0] codes);
       logic signed [13:0] lane [4];
       for (int p = 0; p < 4; p++)
@@ -1122,8 +1160,13 @@
       coef_event_t      loads    [$];
       coef_event_t      switches [$];
       coef_event_t      swap;
+      format_event_t    formats  [$];
       int               next_load;
       int               next_switch;
+      int               next_format;
+      int               pending;
+      bit               offset_now;
+      bit               offset_other;
       int               mismatches;
       int               output_cycle;
       bit               in_reset;
@@ -1131,6 +1174,8 @@
       bit               expect_valid;
       logic [55:0]      codes;
       logic [55:0]      expect_code;
+      logic [55:0]      other_code;
+      logic [55:0]      offset_code;
       logic             got_valid;
       logic [55:0]      got_code;
       longint           y_raw;
@@ -1159,9 +1204,20 @@
             switches[j]   = switches[j-1];
             switches[j-1] = swap;
           end
-        next_load   = 0;
-        next_switch = 0;
-        mismatches  = 0;
+        formats.delete();
+        foreach (format_events[i])
+          if (format_events[i].channel == c)
+            formats.push_back(format_events[i]);
+        next_load       = 0;
+        next_switch     = 0;
+        next_format     = 0;
+        pending         = -1;
+        offset_now      = 1'b0;
+        mismatches      = 0;
+        offset_codes[c] = 0;
+        offset_idle[c]  = 0;
+        for (int p = 0; p < 4; p++)
+          offset_clamps[c][p] = '{0, 0};
 
         for (int t = 0; t + LATENCY <= last_output; t++) begin
           while (next_load < loads.size() && loads[next_load].cycle <= t) begin
@@ -1179,19 +1235,48 @@
 
           survives     = (reset_count[t + LATENCY] - reset_count[t]) == 0;
           expect_valid = survives && smp_valid_log[t][c] === 1'b1;
-          expect_code  = expect_valid ? codes : '0;
           output_cycle = t + LATENCY;
 
+          // Format of the output cycle. The channel's reset clears OFFSET
+          // for the cycles after it, and a write whose rb_req cycle is not
+          // known allows either format inside its window.
+          if (channel_in_reset(output_cycle - 1))
+            offset_now = 1'b0;
+          while (next_format < formats.size() && formats[next_format].first <= output_cycle) begin
+            if (pending >= 0)
+              offset_now = formats[pending].offset;
+            pending = next_format;
+            next_format++;
+          end
+          if (pending >= 0 && output_cycle >= formats[pending].last) begin
+            offset_now = formats[pending].offset;
+            pending    = -1;
+          end
+          offset_other = pending >= 0 ? formats[pending].offset : offset_now;
+          offset_code  = offset_binary(codes);
+          expect_code  = expect_valid ? (offset_now ? offset_code : codes) : '0;
+          other_code   = expect_valid ? (offset_other ? offset_code : codes) : '0;
+
           if (output_cycle >= check_from) begin
             got_valid = dac_valid_log[output_cycle][c];
             got_code  = dac_code_log[output_cycle][56*c +: 56];
-            if (got_valid !== expect_valid || got_code !== expect_code) begin
+            code_match[c][output_cycle] = {got_valid === 1'b1 && expect_valid,
+                                           got_code === (expect_valid ? offset_code : 56'h0),
+                                           got_code === (expect_valid ? codes : 56'h0)};
+            if (got_valid !== expect_valid || (got_code !== expect_code && got_code !== other_code)) begin
               mismatches++;
               if (mismatches <= 6)
                 fail({$sformatf("dac channel %0d at cycle %0d (TIME %0d, sample cycle %0d, smp_valid %0b): ",
                                 c, output_cycle, time_of(output_cycle), t, smp_valid_log[t][c]),
-                      $sformatf("expected valid %0b codes %s, got valid %0b codes %s", expect_valid,
-                                codes_text(expect_code), got_valid, codes_text(got_code))});
+                      $sformatf("expected valid %0b codes %s in %s, got valid %0b codes %s", expect_valid,
+                                codes_text(expect_code), format_name(offset_now, offset_other), got_valid,
+                                codes_text(got_code))});
+            end
+            if (offset_now && offset_other) begin
+              if (expect_valid)
+                offset_codes[c]++;
+              else if (survives)
+                offset_idle[c]++;
             end
             if (expect_valid) begin
               valid_codes_checked += 4;
@@ -1202,6 +1287,8 @@
                 if (y_raw < -32768) saturated_y_low++;
                 if (d_raw > 8191)   saturated_d_high++;
                 if (d_raw < -8192)  saturated_d_low++;
+                if (offset_now && offset_other && (d_raw > 8191 || d_raw < -8192))
+                  offset_clamps[c][p][d_raw > 8191]++;
               end
             end
           end
@@ -2397,7 +2484,7 @@
       expect_read(REG_STATUS, 32'h0000_0000, "STATUS after clearing DSP_RESET_SEEN");
 
       // Unmapped space reads zero and ignores writes
-      unmapped = '{16'h0030, 16'h0034, 16'h0FFC, 16'h1030, 16'h10FC, 16'h1FFC, 16'h2030, 16'h3400,
+      unmapped = '{16'h0030, 16'h0034, 16'h0FFC, 16'h1034, 16'h10FC, 16'h1FFC, 16'h2034, 16'h3400,
                    16'h4FFC, 16'h5000, 16'h5028, 16'h6000, 16'h7FFC, 16'h8400, 16'h9000, 16'hFFFC};
       foreach (unmapped[i])
         reg_write(unmapped[i], 32'hFFFF_FFFF);
@@ -2418,23 +2505,24 @@
 
     // Unmapped words of a channel window read 0 and ignore writes. The
     // partition decodes rb_addr, address bits [9:2], so the full sweep covers
-    // every word it can see from offset 0x030 to 0x3FC. The short sweep takes
+    // every word it can see from offset 0x034 to 0x3FC. The short sweep takes
     // the unmapped words one address bit away from a mapped one, up to 0xFFC.
     // Each word is read before it is written, and STATUS is kept non-zero
-    // so that a word aliasing it cannot read 0.
+    // so that a word aliasing it cannot read 0. A word aliasing DAC_FORMAT
+    // would set OFFSET, which the codes and the last read show.
     task channel_unmapped_checks(int channel, bit full_sweep);
       logic [15:0] offsets [$];
       logic [15:0] offset;
       logic [31:0] status;
       logic [31:0] value;
 
-      for (int i = 12; i < 1024; i++) begin
+      for (int i = 13; i < 1024; i++) begin
         if (full_sweep && i < 256) begin
           offsets.push_back(16'(4 * i));
           continue;
         end
         for (int bit_index = 0; bit_index < 10; bit_index++)
-          if ((i ^ (1 << bit_index)) < 12) begin
+          if ((i ^ (1 << bit_index)) < 13) begin
             offsets.push_back(16'(4 * i));
             break;
           end
@@ -2457,6 +2545,8 @@
       for (int i = 0; i < 8; i++)
         expect_read(channel_addr(channel, CH_STAGING + 16'(4 * i)), staging[channel][i],
                     $sformatf("channel %0d STAGING%0d after writes to unmapped words", channel, i));
+      expect_read(channel_addr(channel, CH_DAC_FORMAT), 32'h0,
+                  $sformatf("channel %0d DAC_FORMAT after writes to unmapped words", channel));
     endtask
 
     task test_coefficients();
@@ -3487,6 +3577,12 @@
     // Combined reset test
     // ========================================================================
     task test_reset_both();
+      bench_start();
+      reset_both_sweep();
+      check_datapath();
+    endtask
+
+    task reset_both_sweep();
       int           request_mark;
       transfer_t    tr;
       logic [31:0]  value;
@@ -3495,7 +3591,6 @@
       int           old_epoch;
       string        where;
 
-      bench_start();
       for (int c = 0; c < CHANNELS; c++) begin
         smp_mode[c] = SMP_BURST;
         program_row(c, 4, neighbour_row());
@@ -3538,8 +3633,322 @@
           check_time_read("TIME after both resets");
         end
       end
+    endtask
+
+    // ========================================================================
+    // DAC code format
+    // ========================================================================
+    function bit format_address(logic [15:0] addr);
+      return addr[15:12] >= 4'd1 && addr[15:12] <= 4'd4 && addr[11:2] == CH_DAC_FORMAT[11:2];
+    endfunction
+
+    // The codes take the new format three cycles after rb_req, which falls
+    // somewhere in the transfer. A timed write narrows that to one cycle.
+    function void note_format_write(transfer_t tr);
+      format_event_t entry;
+      if (!tr.we || !format_address(tr.addr))
+        return;
+      entry.channel = int'(tr.addr[15:12]) - 1;
+      if (!tr.acked) begin
+        fail($sformatf("bench: DAC_FORMAT write of channel %0d withdrawn unacknowledged", entry.channel));
+        return;
+      end
+      entry.first  = tr.req_cycle + 1;
+      entry.last   = tr.ack_cycle + 3;
+      entry.offset = tr.wdata[0];
+      format_events.push_back(entry);
+      dac_offset[entry.channel] = tr.wdata[0];
+    endfunction
+
+    task write_format(int channel, bit offset);
+      logic [31:0] data;
+      data    = rand32();
+      data[0] = offset;
+      reg_write(channel_addr(channel, CH_DAC_FORMAT), data);
+    endtask
+
+    task expect_formats(string what);
+      for (int c = 0; c < CHANNELS; c++)
+        expect_read(channel_addr(c, CH_DAC_FORMAT), {31'h0, dac_offset[c]},
+                    $sformatf("channel %0d DAC_FORMAT %s", c, what));
+    endtask
+
+    // Write with rb_req in a known cycle, random upper bits and the codes of
+    // the cycles on either side of the change kept for check_format_edges
+    task timed_format_write(int channel, bit offset, int rb_delay, string what);
+      format_edge_t edge_record;
+      logic [31:0]  data;
+      logic [31:0]  value;
+      int           edge_cycle;
+      int           first;
+      int           index;
+
+      data    = rand32();
+      data[0] = offset;
+      edge_record.channel = channel;
+      edge_record.old_offset = dac_offset[channel];
+      edge_record.new_offset = offset;
+      wait_cfg(1);
+      timed_access(channel_addr(channel, CH_DAC_FORMAT), 1'b1, data, value, edge_cycle);
+      first = edge_cycle + rb_delay + 3;
+      index = format_events.size() - 1;
+      if (index < 0 || first < format_events[index].first || first > format_events[index].last) begin
+        fail($sformatf("bench: %s: cycle %0d from rb_req lies outside the write transfer", what, first));
+        return;
+      end
+      format_events[index].first = first;
+      format_events[index].last  = first;
+      edge_record.cycle = first;
+      edge_record.what  = $sformatf("%s (0x%08h, rb_req in cycle %0d)", what, data, first - 3);
+      format_edges.push_back(edge_record);
+    endtask
+
+    // The last cycle in the old format and the first in the new one, each
+    // with valid codes in exactly one format on all four phases
+    function void check_format_edges();
+      bit [2:0]    match;
+      bit          offset;
+      int          channel;
+      int          output_cycle;
+      foreach (format_edges[i]) begin
+        channel = format_edges[i].channel;
+        for (int k = 0; k < 2; k++) begin
+          output_cycle = format_edges[i].cycle - 1 + k;
+          offset       = k == 0 ? format_edges[i].old_offset : format_edges[i].new_offset;
+          match        = code_match[channel][output_cycle];
+          if (!match[2])
+            fail($sformatf("bench: %s: no valid codes on channel %0d in cycle %0d", format_edges[i].what, channel,
+                           output_cycle));
+          else if (!match[offset])
+            fail($sformatf("%s: channel %0d codes of rb_req + %0d are 0x%014h, not all in %s", format_edges[i].what,
+                           channel, k + 2, dac_code_log[output_cycle][56*channel +: 56],
+                           format_name(offset, offset)));
+        end
+      end
+      note($sformatf("DAC format: %0d changes checked at their first code, %0d writes in all", format_edges.size(),
+                     format_events.size()));
+    endfunction
+
+    task test_dac_format();
+      logic [15:0] neighbours [9];
+      logic [15:0] outside    [11];
+      logic [31:0] value;
+      int          order [CHANNELS];
+      int          start;
+      int          rb_delay;
+      int          channel;
+      int          count;
+      int          polls;
+
+      neighbours = '{16'h034, 16'h038, 16'h070, 16'h0B0, 16'h130, 16'h230, 16'h430, 16'h830, 16'hC30};
+      outside    = '{16'h0030, 16'h5030, 16'h6030, 16'h7030, 16'h9030, 16'hA030, 16'hB030, 16'hC030, 16'hD030,
+                     16'hE030, 16'hF030};
+
+      bench_start();
+      for (int c = 0; c < CHANNELS; c++) begin
+        smp_mode[c] = SMP_RANDOM;
+        program_row(c, 6, neighbour_row());
+        load_row(c, 6);
+      end
+      switch_sets();
+      expect_formats("after the power-up reset");
+
+      rb_req_delay(rb_delay);
+      note($sformatf("rb_req %0d cycles after the cfg edge that samples reg_req", rb_delay));
+      if (rb_delay < 0) begin
+        fail("bench: TIME reads raised alike gave different delays");
+        finish_bench();
+      end
+
+      // Set, rewrite and clear on each channel in mid-traffic
+      start = rand_range(0, CHANNELS - 1);
+      for (int k = 0; k < CHANNELS; k++)
+        order[k] = (start + 3 * k) % CHANNELS;
+      foreach (order[k]) begin
+        timed_format_write(order[k], 1'b1, rb_delay, $sformatf("set on channel %0d", order[k]));
+        expect_formats($sformatf("after the set on channel %0d", order[k]));
+      end
+      foreach (order[k])
+        timed_format_write(order[k], 1'b1, rb_delay, $sformatf("rewrite of 1 on channel %0d", order[k]));
+      for (int k = CHANNELS - 1; k >= 0; k--) begin
+        timed_format_write(order[(k + 2) % CHANNELS], 1'b0, rb_delay,
+                           $sformatf("clear on channel %0d", order[(k + 2) % CHANNELS]));
+        expect_formats($sformatf("after the clear on channel %0d", order[(k + 2) % CHANNELS]));
+      end
+      timed_format_write(start, 1'b0, rb_delay, $sformatf("rewrite of 0 on channel %0d", start));
+
+      // Bits 31:1 and the byte address bits
+      channel = rand_range(0, CHANNELS - 1);
+      reg_write(channel_addr(channel, CH_DAC_FORMAT), 32'hFFFF_FFFF);
+      expect_formats("after a write of ones");
+      reg_write(channel_addr(channel, CH_DAC_FORMAT), 32'hFFFF_FFFE);
+      expect_formats("after a write of ones but bit 0");
+      reg_write(channel_addr(channel, CH_DAC_FORMAT) + 16'd3, 32'h0000_0001);
+      expect_read(channel_addr(channel, CH_DAC_FORMAT) + 16'd2, 32'h0000_0001,
+                  $sformatf("channel %0d DAC_FORMAT through byte addresses", channel));
+
+      // Other words of every channel with OFFSET at 1. Then the unmapped words
+      // one address bit away and offset 0x030 outside the channel windows,
+      // each written with the other value, with OFFSET at 1 and at 0.
+      for (int c = 0; c < CHANNELS; c++)
+        write_format(c, 1'b1);
+      for (int c = 0; c < CHANNELS; c++) begin
+        for (int i = 0; i < 8; i++)
+          expect_read(channel_addr(c, CH_STAGING + 16'(4 * i)), staging[c][i],
+                      $sformatf("channel %0d STAGING%0d with OFFSET at 1", c, i));
+        expect_read(channel_addr(c, CH_COMMIT), 32'h0, $sformatf("channel %0d COMMIT with OFFSET at 1", c));
+        expect_read(channel_addr(c, CH_LOAD), 32'h0, $sformatf("channel %0d LOAD with OFFSET at 1", c));
+        expect_read(channel_addr(c, CH_STATUS), 32'h1, $sformatf("channel %0d STATUS with OFFSET at 1", c));
+        expect_read(channel_addr(c, CH_BIST), 32'h0, $sformatf("channel %0d BIST with OFFSET at 1", c));
+        foreach (neighbours[i]) begin
+          expect_read(channel_addr(c, neighbours[i]), 32'h0, "unmapped word next to DAC_FORMAT with OFFSET at 1");
+          reg_write(channel_addr(c, neighbours[i]), 32'hFFFF_FFFE);
+        end
+      end
+      foreach (outside[i]) begin
+        expect_read(outside[i], 32'h0, "unmapped word at offset 0x030 outside the channel windows, OFFSET at 1");
+        reg_write(outside[i], 32'hFFFF_FFFE);
+      end
+      expect_formats("after writes of 0 to the words around it");
+      for (int c = 0; c < CHANNELS; c++)
+        write_format(c, 1'b0);
+      for (int c = 0; c < CHANNELS; c++)
+        foreach (neighbours[i])
+          reg_write(channel_addr(c, neighbours[i]), 32'hFFFF_FFFF);
+      foreach (outside[i])
+        reg_write(outside[i], 32'hFFFF_FFFF);
+      expect_formats("after writes of ones to the words around it");
+      expect_read(16'h0030, 32'h0, "top word 0x0030 after a write of ones");
+      for (int c = 0; c < CHANNELS; c++)
+        expect_read(channel_addr(c, 16'h034), 32'h0, $sformatf("channel %0d offset 0x034 after a write of ones", c));
+
+      // Clocks with smp_valid low give 0 in both formats
+      for (int c = 0; c < CHANNELS; c++)
+        write_format(c, c % 2 == 1);
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_BURST;
+      wait_dsp(300);
+      for (int c = 0; c < CHANNELS; c++)
+        write_format(c, c % 2 == 0);
+      wait_dsp(300);
+      for (int c = 0; c < CHANNELS; c++)
+        write_format(c, 1'b1);
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_IDLE_NOISE;
+      wait_dsp(100);
+
+      // Codes clamped at both limits on every lane
+      for (int c = 0; c < CHANNELS; c++) begin
+        program_row(c, 9, random_row());
+        load_row(c, 9);
+      end
+      switch_sets();
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_LARGE;
+      wait_dsp(300);
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_RANDOM;
+      wait_dsp(LATENCY + 4);
+
+      // A write next to a switch of sets, and one during a channel BIST
+      for (int c = 0; c < CHANNELS; c++) begin
+        program_row(c, 8, mild_row());
+        load_row(c, 8);
+      end
+      channel = rand_range(0, CHANNELS - 1);
+      switch_sets();
+      timed_format_write(channel, 1'b0, rb_delay, $sformatf("clear on channel %0d after a CF_SWITCH", channel));
+      switch_sets();
+      channel = rand_range(0, CHANNELS - 1);
+      reg_write(channel_addr(channel, CH_BIST), 32'h1);
+      timed_format_write(channel, !dac_offset[channel], rb_delay,
+                         $sformatf("write on channel %0d during its BIST", channel));
+      expect_formats("written during a channel BIST");
+      expect_bits(channel_addr(channel, CH_BIST), 32'h3, 32'h1,
+                  $sformatf("channel %0d BIST register after a DAC_FORMAT write in its run", channel));
+      polls = 0;
+      do begin
+        wait_dsp(400);
+        reg_read(channel_addr(channel, CH_BIST), value);
+        polls++;
+        if (polls > 20) begin
+          fail($sformatf("channel %0d BIST never finishes", channel));
+          finish_bench();
+        end
+      end while (value[0] !== 1'b0);
+      expect_read(channel_addr(channel, CH_BIST), 32'h2, $sformatf("channel %0d BIST register after BIST", channel));
+      for (int r = 0; r < 64; r++) begin
+        sram_rows[channel][r] = '0;
+        row_known[channel][r] = 1'b1;
+      end
+
+      // A cfg reset leaves OFFSET, and a write in the first cycle after one
+      for (int c = 0; c < CHANNELS; c++)
+        write_format(c, c == 0 || c == 3);
+      cfg_reset_pulse(CFG_RESET_MIN);
+      expect_formats("after a cfg reset");
+      cfg_reset_pulse(CFG_RESET_MIN);
+      channel          = rand_range(0, CHANNELS - 1);
+      master_immediate = 1'b1;
+      write_format(channel, !dac_offset[channel]);
+      expect_formats("written in the first cycle after a cfg reset");
+
+      // dsp reset in mid-traffic with OFFSET at 1 everywhere, then a read and
+      // a write as the first access after a dsp reset
+      for (int c = 0; c < CHANNELS; c++)
+        write_format(c, 1'b1);
+      wait_dsp(100);
+      dsp_reset_and_wait(DSP_RESET_MIN);
+      channel          = rand_range(0, CHANNELS - 1);
+      master_immediate = 1'b1;
+      expect_read(channel_addr(channel, CH_DAC_FORMAT), 32'h0,
+                  $sformatf("channel %0d DAC_FORMAT read first after a dsp reset", channel));
+      expect_formats("after a dsp reset in mid-traffic");
+      timed_format_write(channel, 1'b1, rb_delay, $sformatf("set on channel %0d after a dsp reset", channel));
+      wait_dsp(100);
+      dsp_reset_and_wait(DSP_RESET_MIN);
+      channel          = rand_range(0, CHANNELS - 1);
+      master_immediate = 1'b1;
+      write_format(channel, 1'b1);
+      expect_formats("after a write of 1 in the first cycle after a dsp reset");
+
+      // A write raised while a dsp reset holds the channel waits for the release
+      channel        = (channel + 1) % CHANNELS;
+      count          = release_count;
+      dsp_reset_hold = 2 * DSP_RESET_MIN;
+      wait (top_in_reset);
+      fork
+        write_format(channel, 1'b1);
+        begin
+          wait (release_count != count);
+          on_dsp_reset();
+        end
+      join
+      if (last_transfer.req_cycle < reset_assert_cycles[$] + 3 || last_transfer.req_cycle >= reset_release_cycles[$])
+        fail($sformatf("bench: DAC_FORMAT write raised in cycle %0d, outside the dsp reset (%0d to %0d)",
+                       last_transfer.req_cycle, reset_assert_cycles[$], reset_release_cycles[$]));
+      expect_formats("after a write that waited for a dsp reset");
+
+      // OFFSET at 1 on some channels when both resets come. The combined
+      // reset sweep runs here in full, so that ECO 2 keeps to twelve bench
+      // runs without a run of its own.
+      for (int c = 0; c < CHANNELS; c++)
+        if (c != channel)
+          write_format(c, c != start);
+      reset_both_sweep();
+      expect_formats("after the combined reset sweep");
 
       check_datapath();
+      check_format_edges();
+      for (int c = 0; c < CHANNELS; c++) begin
+        note($sformatf("channel %0d: %0d valid and %0d idle output cycles checked in offset binary", c,
+                       offset_codes[c], offset_idle[c]));
+        check(offset_codes[c] > 0 && offset_idle[c] > 0,
+              $sformatf("bench: channel %0d lacks valid or idle codes in offset binary", c));
+        for (int p = 0; p < 4; p++)
+          check(offset_clamps[c][p][0] > 0 && offset_clamps[c][p][1] > 0,
+                $sformatf("bench: channel %0d lane %0d lacks codes clamped at both limits in offset binary", c, p));
+      end
     endtask
 
     // ========================================================================
@@ -3674,6 +4083,7 @@
         "reset_cfg":    begin cycle_budget = 120000; test_reset_cfg();    end
         "reset_both":   begin cycle_budget = 120000; test_reset_both();   end
         "contention":   begin cycle_budget = 120000; test_contention();   end
+        "dac_format":   begin cycle_budget = 200000; test_dac_format();   end
         default:        fail($sformatf("unknown test '%s'", test_name));
       endcase
       wait_dsp(4);
