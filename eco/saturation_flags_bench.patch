diff -ru a/model/dpd_model_pkg.sv b/model/dpd_model_pkg.sv
--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -196,6 +196,8 @@
     longint       last_y      [PHASES];
     longint       last_w      [PHASES];
     longint       last_d      [PHASES];
+    bit           last_y_clip [PHASES];
+    bit           last_d_clip [PHASES];
 
     function new();
       reset();
@@ -214,6 +216,8 @@
         last_y[phase]      = 0;
         last_w[phase]      = 0;
         last_d[phase]      = 0;
+        last_y_clip[phase] = 1'b0;
+        last_d_clip[phase] = 1'b0;
       end
       pending_row = identity_row();
       set_working(identity_row());
@@ -256,6 +260,23 @@
       return last_d[phase];
     endfunction
 
+    // Saturation flags of the last step, gathered over the four lanes
+    function bit get_y_clip();
+      bit clip;
+      clip = 1'b0;
+      for (int phase = 0; phase < PHASES; phase++)
+        clip |= last_y_clip[phase];
+      return clip;
+    endfunction
+
+    function bit get_d_clip();
+      bit clip;
+      clip = 1'b0;
+      for (int phase = 0; phase < PHASES; phase++)
+        clip |= last_d_clip[phase];
+      return clip;
+    endfunction
+
     function logic [55:0] step(logic valid, logic [63:0] data);
       longint      sample [PHASES];
       longint      square [PHASES];
@@ -268,6 +289,8 @@
       longint      v;
       longint      w;
       longint      d;
+      longint      rounded;
+      bit          y_clip [PHASES];
       logic [13:0] code_bits;
       logic [55:0] codes;
 
@@ -288,7 +311,9 @@
           + cube_own[phase] * cube[phase]
           + cube_preceding[phase] * cube_before;
 
-        y[phase]      = saturate(round_shift(v, 13), Y_MIN, Y_MAX);
+        rounded       = round_shift(v, 13);
+        y[phase]      = saturate(rounded, Y_MIN, Y_MAX);
+        y_clip[phase] = valid === 1'b1 && (rounded < Y_MIN || rounded > Y_MAX);
         last_v[phase] = v;
       end
 
@@ -313,7 +338,8 @@
           + tap2[phase] * y_before2
           + (offset[phase] <<< 8);
 
-        d                     = saturate(round_shift(w, 8), CODE_MIN, CODE_MAX);
+        rounded               = round_shift(w, 8);
+        d                     = saturate(rounded, CODE_MIN, CODE_MAX);
         code_bits             = d[13:0];
         codes[14*phase +: 14] = code_bits;
 
@@ -323,6 +349,8 @@
         last_y[phase]      = y[phase];
         last_w[phase]      = w;
         last_d[phase]      = d;
+        last_y_clip[phase] = y_clip[phase];
+        last_d_clip[phase] = valid === 1'b1 && (rounded < CODE_MIN || rounded > CODE_MAX);
       end
 
       // History for the next clock
diff -ru a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -47,6 +47,9 @@
   localparam int CS_CMD_REFUSED            = 2;
   localparam int CS_CAP_BUSY               = 3;
   localparam int CS_BIST_BUSY              = 4;
+  localparam int CS_Y_CLIP                 = 5;
+  localparam int CS_D_CLIP                 = 6;
+  localparam logic [31:0] CLIP_BITS        = 32'h0000_0060;
 
   // =========================================================================
   // Bench constants
@@ -75,6 +78,12 @@
   localparam int  BIST_RESULTS_WORDS       = 128;
   localparam int  BIST_TAIL                = 16;
 
+  // A read with rb_req in cycle r sees the flags of samples up to r - lag
+  localparam int  Y_CLIP_LAG               = 9;
+  localparam int  D_CLIP_LAG               = 13;
+  localparam int  NO_CLEAR                 = -1000000;
+  localparam int  CLEAR_SWEEP              = 24;
+
   // =========================================================================
   // Clocks and pins
   // =========================================================================
@@ -194,7 +203,8 @@
     SMP_RANDOM,
     SMP_BURST,
     SMP_TONES,
-    SMP_LARGE
+    SMP_LARGE,
+    SMP_SMALL
   } sample_mode_t;
 
   typedef enum int {
@@ -288,6 +298,21 @@
     logic [31:0] value;
   } result_read_t;
 
+  // Saturation flags, index 2c for Y_CLIP and 2c + 1 for D_CLIP of channel c.
+  // clip_count counts the clocks with a clip before each sample cycle, and
+  // reset_last holds the last cycle at or before u with the channel in reset.
+  int                 clip_count  [2*CHANNELS][MAX_CYCLES + 1];
+  int                 reset_last  [MAX_CYCLES];
+  int                 clear_first [2*CHANNELS];
+  int                 clear_last  [2*CHANNELS];
+  dpd_channel_model   flag_model    [CHANNELS];
+  int                 flag_next     [CHANNELS];
+  int                 flag_loads    [CHANNELS];
+  int                 flag_switches [CHANNELS];
+  int                 flag_events_seen           = 0;
+  int                 flag_reads_known           = 0;
+  int                 flag_reads_open            = 0;
+
   logic [63:0]        expected_result [56];
   bit                 expected_gap;
   int                 saturated_errors           = 0;
@@ -379,6 +404,10 @@
       return 16'(magnitude > 32767 ? 32767 : magnitude);
     endfunction
 
+    function logic [15:0] small_sample();
+      return 16'(rand_range(-2048, 2047));
+    endfunction
+
     function logic [255:0] random_row();
       logic [255:0] row;
       for (int i = 0; i < 8; i++)
@@ -522,6 +551,11 @@
             for (int p = 0; p < 4; p++)
               lane_data[16*p +: 16] = large_sample();
           end
+          SMP_SMALL: begin
+            lane_valid = 1'b1;
+            for (int p = 0; p < 4; p++)
+              lane_data[16*p +: 16] = small_sample();
+          end
           default: ;
         endcase
         key = cycle * 4 + c;
@@ -687,6 +721,7 @@
           tr.ack_cycle = cycle;
           tr.end_cycle = cycle;
           last_transfer = tr;
+          note_clip_clear(tr);
           return;
         end
         waited++;
@@ -718,6 +753,7 @@
       end
       tr.end_cycle  = cycle;
       last_transfer = tr;
+      note_clip_clear(tr);
     endtask
 
     task reg_write(logic [15:0] addr, logic [31:0] data);
@@ -739,14 +775,19 @@
 
     task expect_read(logic [15:0] addr, logic [31:0] expected, string what);
       logic [31:0] value;
+      logic [31:0] mask;
       reg_read(addr, value);
-      if (value !== expected)
-        fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", what, addr, value, expected));
+      mask = '1;
+      clip_expectation(addr, expected, mask);
+      if ((value & mask) !== (expected & mask))
+        fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h%s", what, addr, value, expected & mask,
+                       mask == '1 ? "" : $sformatf(" under mask 0x%08h", mask)));
     endtask
 
     task expect_bits(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
       logic [31:0] value;
       reg_read(addr, value);
+      clip_expectation(addr, expected, mask);
       if ((value & mask) !== (expected & mask))
         fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value,
                        expected & mask, mask));
@@ -1070,6 +1111,609 @@
     endfunction
 
     // ========================================================================
+    // Saturation flag prediction
+    // ========================================================================
+    function bit channel_status_address(logic [15:0] addr);
+      return addr[15:12] >= 4'd1 && addr[15:12] <= 4'd4 && addr[11:2] == CH_STATUS[11:2];
+    endfunction
+
+    function void restart_flags(int channel);
+      flag_model[channel]    = new();
+      flag_next[channel]     = 0;
+      flag_loads[channel]    = 0;
+      flag_switches[channel] = 0;
+      clip_count[2*channel][0]     = 0;
+      clip_count[2*channel + 1][0] = 0;
+    endfunction
+
+    function void clear_flags_init();
+      for (int c = 0; c < CHANNELS; c++) begin
+        restart_flags(c);
+        for (int k = 0; k < 2; k++) begin
+          clear_first[2*c + k] = NO_CLEAR;
+          clear_last[2*c + k]  = NO_CLEAR;
+        end
+      end
+    endfunction
+
+    // The bit is cleared by an rb_req somewhere in the transfer. A write that
+    // was withdrawn unacknowledged may not have been performed at all.
+    function void note_clip_clear(transfer_t tr);
+      int channel;
+      if (!tr.we || !channel_status_address(tr.addr))
+        return;
+      channel = int'(tr.addr[15:12]) - 1;
+      for (int k = 0; k < 2; k++)
+        if (tr.wdata[CS_Y_CLIP + k]) begin
+          clear_first[2*channel + k] = tr.acked ? tr.req_cycle - 1 : NO_CLEAR;
+          clear_last[2*channel + k]  = tr.acked ? tr.ack_cycle + 1 : cycle;
+        end
+    endfunction
+
+    // Steps the channel model over the logged samples, with the coefficient
+    // events of check_datapath, up to the last fully logged cycle.
+    function void advance_flags(int channel);
+      coef_event_t loads    [$];
+      coef_event_t switches [$];
+      coef_event_t swap;
+      bit          in_reset;
+      bit          clip [2];
+      int          index;
+
+      // An event recorded behind a model restarts that channel
+      for (int i = flag_events_seen; i < coef_events.size(); i++)
+        if (coef_events[i].cycle < flag_next[coef_events[i].channel])
+          restart_flags(coef_events[i].channel);
+      flag_events_seen = coef_events.size();
+
+      foreach (coef_events[i])
+        if (coef_events[i].channel == channel) begin
+          if (coef_events[i].is_switch)
+            switches.push_back(coef_events[i]);
+          else
+            loads.push_back(coef_events[i]);
+        end
+      for (int i = 1; i < switches.size(); i++)
+        for (int j = i; j > 0 && switches[j-1].cycle > switches[j].cycle; j--) begin
+          swap          = switches[j];
+          switches[j]   = switches[j-1];
+          switches[j-1] = swap;
+        end
+
+      for (int t = flag_next[channel]; t < cycle; t++) begin
+        while (flag_loads[channel] < loads.size() && loads[flag_loads[channel]].cycle <= t) begin
+          flag_model[channel].set_pending(loads[flag_loads[channel]].row);
+          flag_loads[channel]++;
+        end
+
+        in_reset = channel_in_reset(t);
+        if (in_reset) begin
+          flag_model[channel].reset();
+          clip = '{1'b0, 1'b0};
+        end
+        else begin
+          void'(flag_model[channel].step(smp_valid_log[t][channel], smp_data_log[t][64*channel +: 64]));
+          clip[0] = flag_model[channel].get_y_clip();
+          clip[1] = flag_model[channel].get_d_clip();
+        end
+        reset_last[t] = in_reset ? t : reset_last[t-1];
+        for (int k = 0; k < 2; k++) begin
+          index = 2*channel + k;
+          clip_count[index][t+1] = clip_count[index][t] + (clip[k] ? 1 : 0);
+        end
+
+        while (flag_switches[channel] < switches.size() && switches[flag_switches[channel]].cycle <= t) begin
+          if (switches[flag_switches[channel]].cycle == t && !in_reset)
+            flag_model[channel].apply_switch();
+          flag_switches[channel]++;
+        end
+        flag_next[channel] = t + 1;
+      end
+    endfunction
+
+    // Value of one flag for a read with rb_req in cycles first to last: 0 or
+    // 1 where every rb_req cycle and every cycle of the last clear give the
+    // same value, else 2. A dsp reset clears the flag like a clear.
+    function int predict_clip(int channel, int flag, int first, int last);
+      int index;
+      int lag;
+      int low;
+      int high;
+      int clear_at;
+      int value;
+      int result;
+      index  = 2*channel + flag;
+      lag    = flag == 0 ? Y_CLIP_LAG : D_CLIP_LAG;
+      result = -1;
+      advance_flags(channel);
+      for (int r = first; r <= last; r++) begin
+        high = r - lag;
+        for (int end_point = 0; end_point < 2; end_point++) begin
+          clear_at = end_point == 0 ? clear_first[index] : clear_last[index];
+          low      = clear_at - (lag - 1);
+          if (low < reset_last[r+1] + 1)
+            low = reset_last[r+1] + 1;
+          value = (high >= low && clip_count[index][high+1] - clip_count[index][low] > 0) ? 1 : 0;
+          if (result < 0)
+            result = value;
+          else if (result != value)
+            result = 2;
+        end
+      end
+      return result;
+    endfunction
+
+    function void predict_clips(int channel, transfer_t tr, output logic [31:0] value, output logic [31:0] known);
+      int prediction;
+      value = '0;
+      known = '0;
+      for (int k = 0; k < 2; k++) begin
+        prediction = predict_clip(channel, k, tr.req_cycle - 1, tr.ack_cycle + 1);
+        if (prediction < 2) begin
+          known[CS_Y_CLIP + k] = 1'b1;
+          value[CS_Y_CLIP + k] = prediction == 1;
+          flag_reads_known++;
+        end
+        else
+          flag_reads_open++;
+      end
+    endfunction
+
+    // Y_CLIP and D_CLIP of a channel STATUS read follow the prediction, and
+    // are left out of the comparison where the transfer window allows both.
+    task clip_expectation(logic [15:0] addr, inout logic [31:0] expected, inout logic [31:0] mask);
+      logic [31:0] value;
+      logic [31:0] known;
+      if (channel_status_address(addr)) begin
+        predict_clips(int'(addr[15:12]) - 1, last_transfer, value, known);
+        expected = (expected & ~CLIP_BITS) | value;
+        mask     = mask & (~CLIP_BITS | known);
+      end
+    endtask
+
+    // Reads both flags against the values derived by hand, which the
+    // prediction must give exactly
+    task expect_clips(int channel, bit y_clip, bit d_clip, string what);
+      logic [31:0] value;
+      logic [31:0] predicted;
+      logic [31:0] known;
+      logic [31:0] expected;
+      expected = '0;
+      expected[CS_Y_CLIP] = y_clip;
+      expected[CS_D_CLIP] = d_clip;
+      reg_read(channel_addr(channel, CH_STATUS), value);
+      predict_clips(channel, last_transfer, predicted, known);
+      if (known != CLIP_BITS)
+        fail($sformatf("bench: %s: channel %0d flags not predictable in the read window", what, channel));
+      else if (predicted != expected)
+        fail($sformatf("bench: %s: model gives Y_CLIP %0b D_CLIP %0b, against %0b %0b expected", what,
+                       predicted[CS_Y_CLIP], predicted[CS_D_CLIP], y_clip, d_clip));
+      if ((value & CLIP_BITS) !== expected)
+        fail($sformatf("%s: channel %0d STATUS 0x%08h, expected Y_CLIP %0b D_CLIP %0b", what, channel, value,
+                       y_clip, d_clip));
+      if (value[31:7] !== '0)
+        fail($sformatf("%s: channel %0d STATUS 0x%08h has bits above D_CLIP set", what, channel, value));
+    endtask
+
+    // ========================================================================
+    // Saturation flag stimulus
+    // ========================================================================
+    // ac0 2, h0 64 and off -1 reach both limits of y and the lower one of d
+    function logic [255:0] boundary_row();
+      return uniform_row(8'sd0, 8'sd0, 8'sd2, 8'sd0, 8'sd64, 8'sd0, 8'sd0, -8'sd1);
+    endfunction
+
+    // Full-scale positive samples clip y, pairs of moderate ones clip d alone
+    function logic [255:0] gain_row();
+      return uniform_row(8'sd127, 8'sd0, 8'sd0, 8'sd0, 8'sd63, 8'sd8, 8'sd0, 8'sd0);
+    endfunction
+
+    // A sample of -32,768 on lane 3 clips y and d of the next clock alone
+    function logic [255:0] echo_row();
+      return uniform_row(8'sd0, 8'sd127, 8'sd0, -8'sd128, 8'sd32, 8'sd127, 8'sd0, 8'sd0);
+    endfunction
+
+    // ac0 1 and h0 63 take y one past either limit, with d inside its range
+    function logic [255:0] y_alone_row();
+      return uniform_row(8'sd0, 8'sd0, 8'sd1, 8'sd0, 8'sd63, 8'sd0, 8'sd0, 8'sd0);
+    endfunction
+
+    // h0 127 takes d one past either limit, with y well inside its range
+    function logic [255:0] d_alone_row();
+      return uniform_row(8'sd0, 8'sd0, 8'sd0, 8'sd0, 8'sd127, 8'sd0, 8'sd0, 8'sd0);
+    endfunction
+
+    // {valid, data} of one clock, one lane or all four at the value
+    function logic [64:0] lane_clock(bit valid, int phase, logic [15:0] value);
+      logic [63:0] data;
+      data = '0;
+      data[16*phase +: 16] = value;
+      return {valid, data};
+    endfunction
+
+    function logic [64:0] uniform_clock(bit valid, logic [15:0] value);
+      return {valid, {4{value}}};
+    endfunction
+
+    function logic [64:0] lanes_clock(logic [15:0] lane0, logic [15:0] lane1, logic [15:0] lane2,
+                                      logic [15:0] lane3);
+      return {1'b1, lane3, lane2, lane1, lane0};
+    endfunction
+
+    // Two scripted clocks on a quiet channel between a clear and a read
+    task clip_case(int channel, logic [64:0] first, logic [64:0] second, bit y_clip, bit d_clip, string what);
+      int first_cycle;
+      reg_write(channel_addr(channel, CH_STATUS), CLIP_BITS);
+      expect_clips(channel, 1'b0, 1'b0, {what, ", after the clear"});
+      first_cycle = cycle + 3;
+      smp_script[first_cycle * 4 + channel]       = first;
+      smp_script[(first_cycle + 1) * 4 + channel] = second;
+      wait_dsp(LATENCY + 8);
+      expect_clips(channel, y_clip, d_clip, what);
+    endtask
+
+    task load_everywhere(int row, logic [255:0] content);
+      for (int c = 0; c < CHANNELS; c++)
+        program_row(c, row, content);
+      for (int c = 0; c < CHANNELS; c++)
+        load_row(c, row);
+      switch_sets();
+    endtask
+
+    task load_one(int channel, int row, logic [255:0] content);
+      program_row(channel, row, content);
+      load_row(channel, row);
+      switch_sets();
+    endtask
+
+    // ========================================================================
+    // Saturation flag tests
+    // ========================================================================
+    // Single clocks on one channel, each between a clear and a read. The
+    // expected flags follow from the arithmetic of each set by hand.
+    task clip_datapath_cases();
+      logic [15:0] neighbours [7];
+      int          channel;
+      int          phase;
+
+      neighbours = '{16'h038, 16'h068, 16'h0A8, 16'h128, 16'h228, 16'h428, 16'h828};
+      channel    = rand_range(0, CHANNELS - 1);
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_OFF;
+      wait_dsp(LATENCY + 4);
+      note($sformatf("saturation flag cases on channel %0d", channel));
+
+      // Identity set: (x + 2) >>> 2 clamps from 32,766 on
+      load_one(channel, 20, identity_row());
+      clip_case(channel, lanes_clock(16'sd32765, 16'sh8000, 16'sd32765, 16'sh8000), lane_clock(1'b0, 0, 16'h0),
+                1'b0, 1'b0, "identity set, 32,765 and -32,768 on alternate lanes");
+      for (int p = 0; p < 4; p++)
+        clip_case(channel, lane_clock(1'b1, p, 16'sd32766), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b1,
+                  $sformatf("identity set, 32,766 on lane %0d", p));
+      phase = rand_range(0, 3);
+      clip_case(channel, lane_clock(1'b1, phase, 16'sd32767), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b1,
+                $sformatf("identity set, 32,767 on lane %0d", phase));
+
+      // Writes that leave the flags, then the clear of each alone
+      reg_write(channel_addr(channel, CH_STATUS), 32'h0);
+      expect_clips(channel, 1'b0, 1'b1, "write of 0 to STATUS");
+      reg_write(channel_addr(channel, CH_STATUS), ~CLIP_BITS);
+      expect_clips(channel, 1'b0, 1'b1, "write of ones to every STATUS bit but the flags");
+      reg_write(channel_addr(channel, CH_STATUS), 32'h1 << CS_Y_CLIP);
+      expect_clips(channel, 1'b0, 1'b1, "write of 1 to Y_CLIP alone");
+      reg_write(channel_addr(channel, CH_STATUS), 32'h1 << CS_D_CLIP);
+      expect_clips(channel, 1'b0, 1'b0, "write of 1 to D_CLIP alone");
+
+      // Boundary set: a result on a range limit does not clip
+      load_one(channel, 21, boundary_row());
+      clip_case(channel, lane_clock(1'b1, 0, 16'sd32279), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b0,
+                "y rounds to 32,767 and d to 8,191");
+      clip_case(channel, lane_clock(1'b1, 1, 16'sd32280), lane_clock(1'b0, 0, 16'h0), 1'b1, 1'b0,
+                "y rounds to 32,768 and d to 8,191");
+      clip_case(channel, lane_clock(1'b1, 2, -16'sd32266), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b0,
+                "y rounds to -32,766 and d to -8,192");
+      clip_case(channel, lane_clock(1'b1, 3, -16'sd32267), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b1,
+                "y rounds to -32,767 and d to -8,193");
+      clip_case(channel, lane_clock(1'b1, 0, -16'sd32268), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b1,
+                "y rounds to -32,768 and d to -8,193");
+      clip_case(channel, lane_clock(1'b1, 1, -16'sd32269), lane_clock(1'b0, 0, 16'h0), 1'b1, 1'b1,
+                "y rounds to -32,769 and d to -8,193");
+
+      // Unmapped words one address bit away, other registers of the channel
+      // and the other channels' STATUS
+      foreach (neighbours[i]) begin
+        expect_read(channel_addr(channel, neighbours[i]), 32'h0, "unmapped word next to STATUS with both flags set");
+        reg_write(channel_addr(channel, neighbours[i]), 32'hFFFF_FFFF);
+      end
+      write_staging_word(channel, 7, 32'hFFFF_FFFF);
+      reg_write(channel_addr(channel, CH_BIST), CLIP_BITS);
+      for (int c = 0; c < CHANNELS; c++)
+        if (c != channel)
+          reg_write(channel_addr(c, CH_STATUS), CLIP_BITS);
+      expect_clips(channel, 1'b1, 1'b1, "writes of ones to other words of the channel and to other channels");
+
+      reg_write(channel_addr(channel, CH_STATUS), 32'h1 << CS_D_CLIP);
+      expect_clips(channel, 1'b1, 1'b0, "write of 1 to D_CLIP with both flags set");
+      reg_write(channel_addr(channel, CH_STATUS), 32'h1 << CS_Y_CLIP);
+      expect_clips(channel, 1'b0, 1'b0, "write of 1 to Y_CLIP after D_CLIP");
+
+      // High-gain set on every channel: y alone on each lane, d alone
+      load_everywhere(22, gain_row());
+      for (int p = 0; p < 4; p++)
+        clip_case(channel, lane_clock(1'b1, p, 16'sd32767), lane_clock(1'b0, 0, 16'h0), 1'b1, 1'b0,
+                  $sformatf("high-gain set, 32,767 alone on lane %0d", p));
+      clip_case(channel, uniform_clock(1'b1, 16'sd19456), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b1,
+                "high-gain set, 19,456 on every lane");
+      clip_case(channel, uniform_clock(1'b0, 16'sd32767), uniform_clock(1'b0, 16'sh8000), 1'b0, 1'b0,
+                "high-gain set, full-scale clocks with smp_valid low");
+
+      // The clock after a lone -32,768 clips in y and d, and counts only
+      // when valid
+      load_one(channel, 23, echo_row());
+      clip_case(channel, lane_clock(1'b1, 3, 16'sh8000), lane_clock(1'b0, 0, 16'h0), 1'b0, 1'b0,
+                "echo set, next clock with smp_valid low");
+      clip_case(channel, lane_clock(1'b1, 3, 16'sh8000), lane_clock(1'b1, 0, 16'h0), 1'b1, 1'b1,
+                "echo set, next clock valid");
+      load_row(channel, 22);
+      switch_sets();
+
+      // Full-scale noise on one channel and small noise on the others
+      for (int c = 0; c < CHANNELS; c++) begin
+        for (int k = 0; k < CHANNELS; k++)
+          smp_mode[k] = k == c ? SMP_LARGE : SMP_SMALL;
+        wait_dsp(LATENCY + 4);
+        for (int k = 0; k < CHANNELS; k++)
+          reg_write(channel_addr(k, CH_STATUS), CLIP_BITS);
+        wait_dsp(100);
+        for (int k = 0; k < CHANNELS; k++)
+          expect_clips(k, k == c, k == c, $sformatf("full-scale noise on channel %0d, small noise elsewhere", c));
+      end
+
+      // Full-scale noise with smp_valid low everywhere
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_IDLE_NOISE;
+      wait_dsp(LATENCY + 4);
+      for (int c = 0; c < CHANNELS; c++)
+        reg_write(channel_addr(c, CH_STATUS), CLIP_BITS);
+      wait_dsp(300);
+      for (int c = 0; c < CHANNELS; c++)
+        expect_clips(c, 1'b0, 1'b0, "full-scale noise with smp_valid low");
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_OFF;
+      wait_dsp(LATENCY + 4);
+    endtask
+
+    // One valid clock on one lane of one channel, every other lane and
+    // channel quiet, so that each comparator of every lane must set its flag
+    // on its own. Every channel's flags are read after each clock.
+    task clip_lane_cases();
+      logic [15:0] samples [4];
+      string       names   [4];
+
+      samples = '{16'sd32518, -16'sd32513, 16'sd16513, -16'sd16515};
+      names   = '{"y rounds to 32,768", "y rounds to -32,769", "d rounds to 8,192", "d rounds to -8,193"};
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_OFF;
+      wait_dsp(LATENCY + 4);
+      for (int c = 0; c < CHANNELS; c++)
+        reg_write(channel_addr(c, CH_STATUS), CLIP_BITS);
+
+      for (int kind = 0; kind < 4; kind++) begin
+        if (kind == 0)
+          load_everywhere(24, y_alone_row());
+        else if (kind == 2)
+          load_everywhere(25, d_alone_row());
+        for (int c = 0; c < CHANNELS; c++)
+          for (int p = 0; p < 4; p++) begin
+            smp_script[(cycle + 3) * 4 + c] = lane_clock(1'b1, p, samples[kind]);
+            wait_dsp(LATENCY + 8);
+            for (int k = 0; k < CHANNELS; k++)
+              expect_clips(k, k == c && kind < 2, k == c && kind >= 2,
+                           $sformatf("%s on channel %0d lane %0d alone", names[kind], c, p));
+            reg_write(channel_addr(c, CH_STATUS), CLIP_BITS);
+          end
+      end
+    endtask
+
+    // Raises a register access at once and returns the dsp cycle at the cfg
+    // edge that samples reg_req, which fixes the cycle of the access in the
+    // dsp domain.
+    task timed_access(logic [15:0] addr, bit write, logic [31:0] wdata, output logic [31:0] value,
+                      output int edge_cycle);
+      master_immediate = 1'b1;
+      value = '0;
+      fork
+        if (write)
+          reg_write(addr, wdata);
+        else
+          reg_read(addr, value);
+        begin
+          @(posedge cfg_clk);
+          edge_cycle = cycle;
+        end
+      join
+    endtask
+
+    // A channel access sends rb_req in the cycle in which the top performs a
+    // read of its own registers, so TIME reads give the rb_req cycle as an
+    // offset from the sampling cfg edge. Returns -1 where they disagree.
+    task rb_req_delay(output int delay);
+      logic [31:0] value;
+      int          edge_cycle;
+      int          first;
+      first = -1;
+      for (int i = 0; i < 16; i++) begin
+        wait_cfg(1 + i % 2);
+        timed_access(REG_TIME, 1'b0, '0, value, edge_cycle);
+        delay = cycle_of_time(int'(value)) - edge_cycle;
+        if (first == -1)
+          first = delay;
+        else if (delay != first)
+          first = -2;
+      end
+      delay = first < 0 ? -1 : first;
+    endtask
+
+    // One clear or read of a channel on the high-gain set, with a clock of
+    // 19,456 that clips d alone four cycles ahead of a lone 32,767 that clips
+    // y alone. The offset is that of the y clock from rb_req. A read sees
+    // both clocks up to offset -9, and a clear keeps both from offset -8 on.
+    task clip_window_trial(int channel, bit clear, int delay, int rb_delay, output int offset, output bit flag);
+      int          y_cycle;
+      int          edge_cycle;
+      bit          expected;
+      logic [31:0] value;
+      logic [31:0] predicted;
+      logic [31:0] known;
+      string       what;
+
+      wait_cfg(1);
+      y_cycle = cycle + 7 + delay;
+      smp_script[(y_cycle - 4) * 4 + channel] = uniform_clock(1'b1, 16'sd19456);
+      smp_script[y_cycle * 4 + channel]       = lane_clock(1'b1, 0, 16'sd32767);
+      wait_cfg(1);
+      timed_access(channel_addr(channel, CH_STATUS), clear, CLIP_BITS, value, edge_cycle);
+      offset   = y_cycle - (edge_cycle + rb_delay);
+      expected = clear ? offset >= 1 - Y_CLIP_LAG : offset <= -Y_CLIP_LAG;
+      what     = $sformatf("%s with rb_req in cycle %0d, y clock at offset %0d",
+                           clear ? string'("clear") : string'("read"), edge_cycle + rb_delay, offset);
+      if (cycle < y_cycle + LATENCY + 4)
+        wait_dsp(y_cycle + LATENCY + 4 - cycle);
+      if (clear)
+        reg_read(channel_addr(channel, CH_STATUS), value);
+      predict_clips(channel, last_transfer, predicted, known);
+      if ((value & known) !== (predicted & known))
+        fail($sformatf("%s: STATUS 0x%08h, predicted 0x%08h under mask 0x%08h", what, value, predicted, known));
+      if (value[CS_Y_CLIP] !== value[CS_D_CLIP])
+        fail($sformatf("%s: Y_CLIP %b but D_CLIP %b of the clock four cycles earlier", what, value[CS_Y_CLIP],
+                       value[CS_D_CLIP]));
+      flag = value[CS_Y_CLIP] === 1'b1;
+      if (flag != expected)
+        fail($sformatf("%s: Y_CLIP %0b, expected %0b", what, flag, expected));
+      if (!clear)
+        reg_write(channel_addr(channel, CH_STATUS), CLIP_BITS);
+    endtask
+
+    // Sweeps the y clock over the edge of a clear or a read, and tries the two
+    // offsets next to the edge again until both have been seen
+    task clip_window_sweep(int channel, bit clear, int rb_delay);
+      int    offset;
+      int    delay;
+      int    target;
+      int    trial;
+      bit    flag;
+      bit    before_seen;
+      bit    after_seen;
+      int    retries;
+
+      before_seen = 1'b0;
+      after_seen  = 1'b0;
+      retries     = 0;
+      delay       = 0;
+      offset      = 0;
+      trial       = 0;
+      while (trial < CLEAR_SWEEP || (!(before_seen && after_seen) && retries < 8)) begin
+        if (trial >= CLEAR_SWEEP) begin
+          target = before_seen ? 1 - Y_CLIP_LAG : -Y_CLIP_LAG;
+          delay  = delay + target - offset;
+          if (delay < 0)
+            delay = 0;
+          retries++;
+        end
+        else
+          delay = trial;
+        clip_window_trial(channel, clear, delay, rb_delay, offset, flag);
+        if (offset == -Y_CLIP_LAG)
+          before_seen = 1'b1;
+        if (offset == 1 - Y_CLIP_LAG)
+          after_seen = 1'b1;
+        trial++;
+      end
+      check(before_seen && after_seen,
+            $sformatf("bench: %s sweep missed an offset next to the edge after %0d retries",
+                      clear ? string'("clear") : string'("read"), retries));
+      note($sformatf("%s sweep: %0d trials, %0d of them retries", clear ? string'("clear") : string'("read"), trial,
+                     retries));
+    endtask
+
+    // Clears that meet saturations
+    task clip_clear_cases();
+      int channel;
+      int rb_delay;
+
+      channel = rand_range(0, CHANNELS - 1);
+      smp_mode[channel] = SMP_OFF;
+      load_one(channel, 22, gain_row());
+
+      // Sustained saturation keeps the flags through every clear
+      smp_mode[channel] = SMP_LARGE;
+      wait_dsp(40);
+      reg_write(channel_addr(channel, CH_STATUS), CLIP_BITS);
+      expect_clips(channel, 1'b1, 1'b1, "clear of both flags during full-scale noise");
+      reg_write(channel_addr(channel, CH_STATUS), 32'h1 << CS_Y_CLIP);
+      expect_clips(channel, 1'b1, 1'b1, "clear of Y_CLIP during full-scale noise");
+      smp_mode[channel] = SMP_OFF;
+      wait_dsp(LATENCY + 4);
+      reg_write(channel_addr(channel, CH_STATUS), CLIP_BITS);
+      expect_clips(channel, 1'b0, 1'b0, "clear after the noise stopped");
+
+      // Reads and clears at every offset around their edges
+      rb_req_delay(rb_delay);
+      note($sformatf("rb_req %0d cycles after the cfg edge that samples reg_req", rb_delay));
+      if (rb_delay < 0)
+        fail("bench: TIME reads raised alike gave different delays");
+      else begin
+        clip_window_sweep(channel, 1'b0, rb_delay);
+        clip_window_sweep(channel, 1'b1, rb_delay);
+      end
+      wait_dsp(LATENCY + 4);
+      reg_write(channel_addr(channel, CH_STATUS), CLIP_BITS);
+      expect_clips(channel, 1'b0, 1'b0, "clear after the sweeps");
+    endtask
+
+    // A cfg reset keeps both flags and a dsp reset clears them, also with
+    // saturating samples in the pipeline when the reset arrives
+    task clip_reset_cases();
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_OFF;
+      load_everywhere(22, gain_row());
+      wait_dsp(LATENCY + 4);
+      for (int c = 0; c < CHANNELS; c++)
+        reg_write(channel_addr(c, CH_STATUS), CLIP_BITS);
+      for (int c = 0; c < CHANNELS; c++)
+        smp_script[(cycle + 3) * 4 + c] = uniform_clock(1'b1, 16'sd32767);
+      wait_dsp(LATENCY + 8);
+      for (int c = 0; c < CHANNELS; c++)
+        expect_clips(c, 1'b1, 1'b1, "full-scale clock on the high-gain set");
+
+      cfg_reset_pulse(CFG_RESET_MIN);
+      for (int c = 0; c < CHANNELS; c++)
+        expect_clips(c, 1'b1, 1'b1, "after a cfg reset");
+
+      dsp_reset_and_wait(DSP_RESET_MIN);
+      for (int c = 0; c < CHANNELS; c++)
+        expect_clips(c, 1'b0, 1'b0, "after a dsp reset");
+      expect_read(REG_STATUS, 32'h1, "STATUS after the dsp reset of the flag checks");
+      reg_write(REG_STATUS, 32'h1);
+
+      // The rows survive the reset, the working set does not
+      for (int c = 0; c < CHANNELS; c++)
+        load_row(c, 22);
+      switch_sets();
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_LARGE;
+      wait_dsp(100);
+      for (int c = 0; c < CHANNELS; c++)
+        expect_clips(c, 1'b1, 1'b1, "full-scale noise on the high-gain set");
+      for (int c = 0; c < CHANNELS; c++)
+        smp_mode[c] = SMP_OFF;
+      dsp_reset_and_wait(DSP_RESET_MIN);
+      for (int c = 0; c < CHANNELS; c++)
+        expect_clips(c, 1'b0, 1'b0, "after a dsp reset during full-scale noise");
+      reg_write(REG_STATUS, 32'h1);
+    endtask
+
+    // ========================================================================
     // Capture and correlation
     // ========================================================================
     task set_delay(int dc, int doff);
@@ -1593,6 +2237,9 @@
         smp_mode[c] = SMP_LARGE;
       wait_dsp(200);
 
+      clip_datapath_cases();
+      clip_lane_cases();
+
       check_datapath();
       note($sformatf("saturation counts: y high %0d low %0d, d high %0d low %0d", saturated_y_high,
                      saturated_y_low, saturated_d_high, saturated_d_low));
@@ -2448,6 +3095,8 @@
       check_reset_values($sformatf("%0d cycles after a dsp reset with no capture command", IDLE_AFTER_RESET));
       check_results_kept("idle correlator after a dsp reset");
 
+      clip_reset_cases();
+
       check_datapath();
     endtask
 
@@ -2849,6 +3498,8 @@
       switch_sets();
       complete_capture_reading(cap);
 
+      clip_clear_cases();
+
       // BIST runs normally once the correlator is idle
       reg_write(REG_BIST_CTRL, 32'h1);
       expect_bits(REG_STATUS, 32'h44, 32'h40, "STATUS after BIST_CTRL with the correlator idle");
@@ -2888,6 +3539,7 @@
         results_known[w] = 1'b0;
       end
       build_tones();
+      clear_flags_init();
 
       dsp_reset_hold = 64;
       cfg_rst_n      = 1'b0;
@@ -2902,7 +3554,7 @@
 
       case (test_name)
         "workload":     begin cycle_budget = 60000;  test_workload();     end
-        "datapath":     begin cycle_budget = 80000;  test_datapath();     end
+        "datapath":     begin cycle_budget = 120000; test_datapath();     end
         "coefficients": begin cycle_budget = 200000; test_coefficients(); end
         "corr_align":   begin cycle_budget = 120000; test_corr_align();   end
         "corr_access":  begin cycle_budget = 120000; test_corr_access();  end
@@ -2916,6 +3568,9 @@
         default:        fail($sformatf("unknown test '%s'", test_name));
       endcase
       wait_dsp(4);
+      if (flag_reads_known + flag_reads_open > 0)
+        note($sformatf("saturation flags: %0d predicted in channel STATUS reads, %0d open in the read window",
+                       flag_reads_known, flag_reads_open));
       finish_bench();
     endtask
 
