// ---------------------------------------------------------------------------
// dpd_tb.sv   Self-checking testbench of the predistorter subsystem
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module dpd_tb;
  import dpd_model_pkg::*;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0004;
  localparam logic [15:0] REG_CAP_CMD      = 16'h0008;
  localparam logic [15:0] REG_FB_DELAY     = 16'h000C;
  localparam logic [15:0] REG_LOOP_GAIN    = 16'h0010;
  localparam logic [15:0] REG_CF_SWITCH    = 16'h0014;
  localparam logic [15:0] REG_BIST_CTRL    = 16'h0018;
  localparam logic [15:0] REG_BIST_STATUS  = 16'h001C;
  localparam logic [15:0] REG_TIME         = 16'h0020;
  localparam logic [15:0] REG_CMD_STAMP    = 16'h0024;
  localparam logic [15:0] REG_DONE_STAMP   = 16'h0028;
  localparam logic [15:0] REG_SWITCH_STAMP = 16'h002C;

  localparam logic [15:0] CH_STAGING       = 16'h0000;
  localparam logic [15:0] CH_COMMIT        = 16'h0020;
  localparam logic [15:0] CH_LOAD          = 16'h0024;
  localparam logic [15:0] CH_STATUS        = 16'h0028;
  localparam logic [15:0] CH_BIST          = 16'h002C;

  localparam logic [31:0] ID_VALUE         = 32'h4450_4401;
  localparam logic [15:0] GAIN_RESET       = 16'h4000;

  // Top STATUS bits
  localparam int ST_RESET_SEEN             = 0;
  localparam int ST_CORR_BUSY              = 1;
  localparam int ST_CMD_REFUSED            = 2;
  localparam int ST_RESULT_HALF            = 3;
  localparam int ST_RESULT_VALID           = 4;
  localparam int ST_CAP_GAP                = 5;
  localparam int ST_BIST_BUSY              = 6;

  // Channel STATUS bits
  localparam int CS_STAGING_FULL           = 0;
  localparam int CS_COMMIT_REFUSED         = 1;
  localparam int CS_CMD_REFUSED            = 2;
  localparam int CS_CAP_BUSY               = 3;
  localparam int CS_BIST_BUSY              = 4;

  // =========================================================================
  // Bench constants
  // =========================================================================
  localparam int  CHANNELS                 = 4;
  localparam int  LATENCY                  = 12;
  localparam int  MAX_CYCLES               = 1 << 18;
  localparam int  TONE_LENGTH              = 4096;
  localparam int  TONE_COUNT               = 16;
  localparam real CFG_PERIOD               = 8.0;
  localparam real CFG_SKEW                 = 1.0;
  localparam int  DSP_RESET_MIN            = 40;
  localparam int  CFG_RESET_MIN            = 4;
  localparam int  BOTH_OVERLAP_CFG         = 6;
  localparam int  CORR_LIMIT               = 4200;
  localparam int  DC_LARGEST               = 2800;
  localparam int  TRANSFER_TIMEOUT         = 300;
  localparam int  REPORT_LIMIT             = 40;
  localparam int  ACK_HOLD_CFG             = 8;
  localparam int  DROP_AFTER_RELEASE       = 6;
  localparam int  IDLE_AFTER_RESET         = CORR_LIMIT;
  localparam int  BIST_RESTART_AFTER       = 2250;
  localparam int  BIST_ACCESSES_PER_WORD   = 10;
  localparam int  BIST_CAPTURE_WORDS       = 256;
  localparam int  BIST_FEEDBACK_WORDS      = 256;
  localparam int  BIST_RESULTS_WORDS       = 128;
  localparam int  BIST_TAIL                = 16;

  // =========================================================================
  // Clocks and pins
  // =========================================================================
  real          dsp_period                 = 0.8138;
  real          cfg_phase                  = 3.1;
  logic         clocks_start               = 1'b0;
  logic         dsp_clk                    = 1'b0;
  logic         cfg_clk                    = 1'b0;

  logic         dsp_rst_n                  = 1'b0;
  logic         cfg_rst_n                  = 1'b0;
  logic [3:0]   smp_valid                  = '0;
  logic [255:0] smp_data                   = '0;
  logic         fb_valid                   = 1'b0;
  logic [63:0]  fb_data                    = '0;
  logic         reg_req                    = 1'b0;
  logic         reg_we                     = 1'b0;
  logic [15:0]  reg_addr                   = '0;
  logic [31:0]  reg_wdata                  = '0;
  logic         scan_en                    = 1'b0;
  logic         scan_mode                  = 1'b0;
  logic [19:0]  scan_in                    = '0;

  wire  [3:0]   dac_valid;
  wire  [223:0] dac_code;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [19:0]  scan_out;

  // The class methods drive the variables above, and module processes copy
  // them onto the pins with nonblocking assignments. The simulator does not
  // re-evaluate netlist logic fed by a variable that a class method writes,
  // and it folds a blocking copy into a plain alias, so a netlist would take
  // every change one cycle late. The pins start at the values of the sources.
  logic         pin_dsp_rst_n              = 1'b0;
  logic         pin_cfg_rst_n              = 1'b0;
  logic [3:0]   pin_smp_valid              = '0;
  logic [255:0] pin_smp_data               = '0;
  logic         pin_fb_valid               = 1'b0;
  logic [63:0]  pin_fb_data                = '0;
  logic         pin_reg_req                = 1'b0;
  logic         pin_reg_we                 = 1'b0;
  logic [15:0]  pin_reg_addr               = '0;
  logic [31:0]  pin_reg_wdata              = '0;

  always @(dsp_rst_n) pin_dsp_rst_n <= dsp_rst_n;
  always @(cfg_rst_n) pin_cfg_rst_n <= cfg_rst_n;
  always @(smp_valid) pin_smp_valid <= smp_valid;
  always @(smp_data)  pin_smp_data  <= smp_data;
  always @(fb_valid)  pin_fb_valid  <= fb_valid;
  always @(fb_data)   pin_fb_data   <= fb_data;
  always @(reg_req)   pin_reg_req   <= reg_req;
  always @(reg_we)    pin_reg_we    <= reg_we;
  always @(reg_addr)  pin_reg_addr  <= reg_addr;
  always @(reg_wdata) pin_reg_wdata <= reg_wdata;

  dpd_top dut (
    .dsp_clk   (dsp_clk),
    .cfg_clk   (cfg_clk),
    .dsp_rst_n (pin_dsp_rst_n),
    .cfg_rst_n (pin_cfg_rst_n),
    .smp_valid (pin_smp_valid),
    .smp_data  (pin_smp_data),
    .dac_valid (dac_valid),
    .dac_code  (dac_code),
    .fb_valid  (pin_fb_valid),
    .fb_data   (pin_fb_data),
    .reg_req   (pin_reg_req),
    .reg_we    (pin_reg_we),
    .reg_addr  (pin_reg_addr),
    .reg_wdata (pin_reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out));

  // =========================================================================
  // Per-cycle logs
  // =========================================================================
  // Index u is port cycle u, which begins at rising edge u of dsp_clk.
  bit           rst_log       [MAX_CYCLES];
  logic [3:0]   smp_valid_log [MAX_CYCLES];
  logic [255:0] smp_data_log  [MAX_CYCLES];
  logic         fb_valid_log  [MAX_CYCLES];
  logic [63:0]  fb_data_log   [MAX_CYCLES];
  logic [3:0]   dac_valid_log [MAX_CYCLES];
  logic [223:0] dac_code_log  [MAX_CYCLES];

  int           cycle                      = -1;
  int           epoch                      = 0;
  int           release_count              = 0;
  int           reset_assert_cycles  [$];
  int           reset_release_cycles [$];
  int           dsp_reset_hold             = 0;
  bit           top_in_reset               = 1'b1;
  realtime      top_reset_since            = 0;
  int           tick_count                 = 0;

  // =========================================================================
  // Bench state
  // =========================================================================
  // Reporting
  string              test_name                  = "";
  int                 error_count                = 0;
  int                 transfer_count             = 0;
  int                 cycle_budget               = MAX_CYCLES - 16;

  // Own generator, so that the stimulus follows +seed alone
  longint unsigned    prng_state                 = 64'h9E37_79B9_7F4A_7C15;

  // Sample and feedback sources
  typedef enum int {
    SMP_OFF,
    SMP_IDLE_NOISE,
    SMP_RANDOM,
    SMP_BURST,
    SMP_TONES,
    SMP_LARGE
  } sample_mode_t;

  typedef enum int {
    FB_OFF,
    FB_RANDOM,
    FB_LINEAR,
    FB_LOOP
  } feedback_mode_t;

  sample_mode_t       smp_mode   [CHANNELS];
  int                 burst_left [CHANNELS];
  bit                 burst_on   [CHANNELS];
  int                 tone_index [CHANNELS];
  logic [15:0]        tone_table [CHANNELS][TONE_LENGTH];
  logic [64:0]        smp_script [int];
  bit                 smp_drop   [int];

  feedback_mode_t     fb_mode                    = FB_OFF;
  int                 fb_channel                 = 0;
  longint             fb_delay_samples           = 0;
  logic signed [15:0] fb_gain                    = 16'sh4000;
  bit                 fb_drop    [int];

  // Drops for the next capture, smp_valid counted from u0 and fb_valid from u0 + Dc
  int                 planned_smp_drops [$];
  int                 planned_fb_drops  [$];

  // Register master
  typedef struct {
    bit          we;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int          req_cycle;
    int          ack_cycle;
    int          end_cycle;
    bit          acked;
  } transfer_t;

  transfer_t          last_transfer;
  int                 request_count              = 0;
  bit                 master_immediate           = 1'b0;
  bit                 master_abandon             = 1'b0;
  bit                 monitor_on                 = 1'b0;

  // Bench copies of register and memory contents
  logic [31:0]        staging      [CHANNELS][8];
  bit   [7:0]         staging_mask [CHANNELS];
  logic [255:0]       sram_rows    [CHANNELS][64];
  bit                 row_known    [CHANNELS][64];
  logic [63:0]        results_mem   [128];
  bit                 results_known [128];
  logic [15:0]        fb_delay_register          = '0;
  logic [15:0]        loop_gain_register         = GAIN_RESET;
  int                 captures_since_reset       = 0;
  bit                 cmd_refused_expected       = 1'b0;
  int                 last_switch_stamp          = 0;

  // Coefficient events for the datapath scoreboard
  typedef struct {
    int           cycle;
    int           channel;
    bit           is_switch;
    logic [255:0] row;
  } coef_event_t;

  coef_event_t        coef_events [$];
  int                 check_from                 = DSP_RESET_MIN;
  int                 saturated_y_high           = 0;
  int                 saturated_y_low            = 0;
  int                 saturated_d_high           = 0;
  int                 saturated_d_low            = 0;
  int                 valid_codes_checked        = 0;

  // Captures and expected correlation results
  typedef struct {
    int          channel;
    int          dc;
    int          doff;
    logic [15:0] gain;
    int          index;
    int          half;
    int          cmd_stamp;
    int          u0;
    transfer_t   command;
  } capture_t;

  typedef struct {
    int          word;
    int          part;
    logic [31:0] value;
  } result_read_t;

  logic [63:0]        expected_result [56];
  bit                 expected_gap;
  int                 saturated_errors           = 0;

  // =========================================================================
  // Bench procedures
  // =========================================================================
  class dpd_bench;

    // ========================================================================
    // Failure reporting
    // ========================================================================
    function int time_of(int u);
      int release_cycle;
      release_cycle = 0;
      foreach (reset_release_cycles[i])
        if (reset_release_cycles[i] + 3 <= u)
          release_cycle = reset_release_cycles[i];
      return u - release_cycle - 3;
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= REPORT_LIMIT)
        $display("ERROR [%s] cycle %0d (TIME %0d): %s", test_name, cycle, time_of(cycle), message);
      if (error_count == REPORT_LIMIT)
        $display("ERROR [%s] further errors are counted but not printed", test_name);
    endfunction

    function void check(bit condition, string message);
      if (!condition)
        fail(message);
    endfunction

    function void note(string message);
      $display("INFO  [%s] cycle %0d: %s", test_name, cycle, message);
    endfunction

    task finish_bench();
      $display("SUMMARY test=%s cycles=%0d transfers=%0d errors=%0d", test_name, cycle, transfer_count,
               error_count);
      if (error_count > 0)
        foreach (reset_release_cycles[i])
          $display("SUMMARY dsp reset %0d: dsp_rst_n low from cycle %0d, high from cycle %0d", i,
                   reset_assert_cycles[i], reset_release_cycles[i]);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================
    function int unsigned rand32();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 7);
      prng_state = prng_state ^ (prng_state << 17);
      return prng_state[47:16];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function logic [15:0] random_sample();
      int unsigned pick;
      pick = rand32();
      if (pick[2:0] != 3'd0)
        return pick[31:16];
      case (pick[5:3])
        3'd0:    return 16'h8000;
        3'd1:    return 16'h7FFF;
        3'd2:    return 16'h0000;
        3'd3:    return 16'hFFFF;
        3'd4:    return 16'h7F80;
        3'd5:    return 16'h80FF;
        3'd6:    return 16'h00FF;
        default: return 16'hFF00;
      endcase
    endfunction

    function logic [15:0] large_sample();
      int magnitude;
      magnitude = rand_range(24576, 32768);
      if (rand32() % 2 == 0)
        return 16'(-magnitude);
      return 16'(magnitude > 32767 ? 32767 : magnitude);
    endfunction

    function logic [255:0] random_row();
      logic [255:0] row;
      for (int i = 0; i < 8; i++)
        row[32*i +: 32] = rand32();
      return row;
    endfunction

    // Moderate set with gain near one
    function logic [255:0] mild_row();
      logic [255:0] row;
      row = '0;
      for (int p = 0; p < 4; p++)
        row = row_with_phase(row, p,
                             8'(rand_range(-12, 12)), 8'(rand_range(-6, 6)),
                             8'(rand_range(-20, 20)), 8'(rand_range(-8, 8)),
                             8'(rand_range(56, 72)),  8'(rand_range(-6, 6)),
                             8'(rand_range(-6, 6)),   8'(rand_range(-16, 16)));
      return row;
    endfunction

    // Every term non-zero, so that neighbour paths show
    function logic [255:0] neighbour_row();
      logic [255:0] row;
      row = '0;
      for (int p = 0; p < 4; p++)
        row = row_with_phase(row, p,
                             8'(rand_range(5, 40)),   8'(-rand_range(5, 40)),
                             8'(rand_range(5, 60)),   8'(-rand_range(5, 60)),
                             8'(rand_range(40, 90)),  8'(rand_range(10, 50)),
                             8'(-rand_range(10, 50)), 8'(rand_range(-60, 60)));
      return row;
    endfunction

    // ========================================================================
    // Stimulus sources
    // ========================================================================
    // Sum of tones at random bins and phases, scaled so that the peak is full scale
    task build_tones();
      real    sum  [TONE_LENGTH];
      real    peak;
      real    phase;
      int     bin;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int n = 0; n < TONE_LENGTH; n++)
          sum[n] = 0.0;
        for (int k = 0; k < TONE_COUNT; k++) begin
          bin   = rand_range(37, 1900);
          phase = 6.283185307179586 * real'(rand32()) / 4294967296.0;
          for (int n = 0; n < TONE_LENGTH; n++)
            sum[n] += $cos(6.283185307179586 * real'(bin) * real'(n) / real'(TONE_LENGTH) + phase);
        end
        peak = 0.0;
        for (int n = 0; n < TONE_LENGTH; n++)
          if ((sum[n] < 0.0 ? -sum[n] : sum[n]) > peak)
            peak = sum[n] < 0.0 ? -sum[n] : sum[n];
        for (int n = 0; n < TONE_LENGTH; n++)
          tone_table[c][n] = 16'($rtoi(sum[n] * 32767.0 / peak + (sum[n] < 0.0 ? -0.5 : 0.5)));
        tone_index[c] = rand_range(0, TONE_LENGTH / 4 - 1) * 4;
      end
    endtask

    function longint stream_sample(int channel, longint index);
      int                 t;
      int                 p;
      logic signed [15:0] sample;
      if (index < 0)
        return 0;
      t = int'(index >>> 2);
      p = int'(index & 3);
      if (t > cycle || !smp_valid_log[t][channel])
        return 0;
      sample = smp_data_log[t][64*channel + 16*p +: 16];
      return longint'(sample);
    endfunction

    // DAC stream index 4o + p is lane p of output cycle o
    function longint dac_sample(int channel, longint index);
      int                 o;
      int                 p;
      logic signed [13:0] code;
      if (index < 0)
        return 0;
      o = int'(index >>> 2);
      p = int'(index & 3);
      if (o > cycle)
        return 0;
      code = dac_code_log[o][56*channel + 14*p +: 14];
      return longint'(code);
    endfunction

    function longint clamp16(longint value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return value;
    endfunction

    // Mild cubic compression as the amplifier
    function longint amplifier(longint value);
      return clamp16(value - ((value * value * value) >>> 32));
    endfunction

    function void drive_samples();
      logic [3:0]   valid;
      logic [255:0] data;
      logic         lane_valid;
      logic [63:0]  lane_data;
      int           key;
      for (int c = 0; c < CHANNELS; c++) begin
        lane_valid = 1'b0;
        lane_data  = '0;
        case (smp_mode[c])
          SMP_IDLE_NOISE: begin
            for (int p = 0; p < 4; p++)
              lane_data[16*p +: 16] = random_sample();
          end
          SMP_RANDOM: begin
            lane_valid = 1'b1;
            for (int p = 0; p < 4; p++)
              lane_data[16*p +: 16] = random_sample();
          end
          SMP_BURST: begin
            if (burst_left[c] <= 0) begin
              burst_on[c]   = !burst_on[c];
              burst_left[c] = rand_range(1, 24);
            end
            burst_left[c]--;
            lane_valid = burst_on[c];
            for (int p = 0; p < 4; p++)
              lane_data[16*p +: 16] = random_sample();
          end
          SMP_TONES: begin
            lane_valid = 1'b1;
            for (int p = 0; p < 4; p++)
              lane_data[16*p +: 16] = tone_table[c][tone_index[c] + p];
            tone_index[c] = (tone_index[c] + 4) % TONE_LENGTH;
          end
          SMP_LARGE: begin
            lane_valid = 1'b1;
            for (int p = 0; p < 4; p++)
              lane_data[16*p +: 16] = large_sample();
          end
          default: ;
        endcase
        key = cycle * 4 + c;
        if (smp_script.exists(key)) begin
          {lane_valid, lane_data} = smp_script[key];
          smp_script.delete(key);
        end
        if (smp_drop.exists(key)) begin
          lane_valid = 1'b0;
          smp_drop.delete(key);
        end
        valid[c]           = lane_valid;
        data[64*c +: 64]   = lane_data;
      end
      smp_valid            = valid;
      smp_data             = data;
      smp_valid_log[cycle] = valid;
      smp_data_log[cycle]  = data;
    endfunction

    function void drive_feedback();
      logic [63:0] data;
      logic        valid;
      longint      index;
      longint      value;
      valid = 1'b1;
      for (int l = 0; l < 4; l++) begin
        index = longint'(cycle * 4 + l);
        case (fb_mode)
          FB_RANDOM: value = longint'($signed(random_sample()));
          FB_LINEAR: value = clamp16((longint'(fb_gain) * stream_sample(fb_channel, index - fb_delay_samples)
                                      + 8192) >>> 14);
          FB_LOOP:   value = amplifier(4 * dac_sample(fb_channel, index - fb_delay_samples));
          default:   value = 0;
        endcase
        data[16*l +: 16] = value[15:0];
      end
      // The data of a dropped clock are zero, so the result does not depend on
      // whether the capture gates them with fb_valid.
      if (fb_drop.exists(cycle)) begin
        valid = 1'b0;
        data  = '0;
        fb_drop.delete(cycle);
      end
      fb_valid            = valid;
      fb_data             = data;
      fb_valid_log[cycle] = valid;
      fb_data_log[cycle]  = data;
    endfunction

    // ========================================================================
    // dsp_clk side
    // ========================================================================
    task dsp_process();
      bit previous_pin;
      bit top_reset_now;
      previous_pin = 1'b0;
      reset_assert_cycles.push_back(0);
      forever begin
        @(posedge dsp_clk);
        cycle = cycle + 1;
        #(dsp_period * 0.2);
        if (cycle >= cycle_budget) begin
          fail($sformatf("watchdog: cycle budget of %0d exhausted", cycle_budget));
          finish_bench();
        end
        dac_valid_log[cycle] = dac_valid;
        dac_code_log[cycle]  = dac_code;

        if (dsp_reset_hold > 0) begin
          if (previous_pin)
            reset_assert_cycles.push_back(cycle);
          dsp_rst_n      = 1'b0;
          dsp_reset_hold = dsp_reset_hold - 1;
        end
        else begin
          if (!previous_pin) begin
            epoch = cycle;
            reset_release_cycles.push_back(cycle);
            release_count++;
          end
          dsp_rst_n = 1'b1;
        end
        previous_pin   = dsp_rst_n;
        rst_log[cycle] = dsp_rst_n;

        top_reset_now = (cycle < 3) || !rst_log[cycle-3];
        if (top_reset_now && !top_in_reset)
          top_reset_since = $realtime;
        top_in_reset = top_reset_now;

        drive_samples();
        drive_feedback();
        tick_count++;
      end
    endtask

    // Named events are avoided: the simulator lets a wait on an event that
    // fired earlier return at once, so waits follow counters instead.
    task wait_dsp(int cycles);
      int target;
      target = tick_count + cycles;
      wait (tick_count >= target);
    endtask

    task wait_request(int mark);
      wait (request_count != mark);
    endtask

    task wait_cfg(int cycles);
      repeat (cycles) begin
        @(posedge cfg_clk);
        #(CFG_SKEW);
      end
    endtask

    function int cfg_cycles(int dsp_cycles);
      return $rtoi(dsp_cycles * dsp_period / CFG_PERIOD);
    endfunction

    function bit channel_in_reset(int u);
      return (u < 4) || !rst_log[u-4];
    endfunction

    // ========================================================================
    // Register master (four-phase handshake on cfg_clk)
    // ========================================================================
    task reg_transfer(inout transfer_t tr);
      int waited;
      if (!master_immediate) begin
        @(posedge cfg_clk);
        #(CFG_SKEW);
      end
      master_immediate = 1'b0;

      waited = 0;
      while (reg_ack !== 1'b0) begin
        wait_cfg(1);
        waited++;
        if (waited > TRANSFER_TIMEOUT) begin
          fail("reg_ack stays high before a new request");
          finish_bench();
        end
      end

      reg_we       = tr.we;
      reg_addr     = tr.addr;
      reg_wdata    = tr.we ? tr.wdata : rand32();
      reg_req      = 1'b1;
      tr.req_cycle = cycle;
      tr.acked     = 1'b0;
      tr.rdata     = 'x;
      transfer_count++;
      request_count++;

      waited = 0;
      forever begin
        wait_cfg(1);
        if (reg_ack === 1'b1)
          break;
        if (master_abandon && cfg_rst_n === 1'b0) begin
          reg_req      = 1'b0;
          tr.ack_cycle = cycle;
          tr.end_cycle = cycle;
          last_transfer = tr;
          return;
        end
        waited++;
        if (waited > TRANSFER_TIMEOUT) begin
          fail($sformatf("no reg_ack for the %s of 0x%04h within %0d cfg cycles",
                         tr.we ? string'("write") : string'("read"), tr.addr, TRANSFER_TIMEOUT));
          finish_bench();
        end
      end

      tr.acked     = 1'b1;
      tr.ack_cycle = cycle;
      tr.rdata     = reg_rdata;
      if (tr.we && tr.rdata !== 32'h0)
        fail($sformatf("write of 0x%04h acknowledged with reg_rdata 0x%08h, not 0", tr.addr, tr.rdata));
      reg_req   = 1'b0;
      reg_we    = rand32() % 2 == 0;
      reg_addr  = 16'(rand32());
      reg_wdata = rand32();

      waited = 0;
      while (reg_ack !== 1'b0) begin
        wait_cfg(1);
        waited++;
        if (waited > TRANSFER_TIMEOUT) begin
          fail($sformatf("reg_ack of 0x%04h never falls after reg_req fell", tr.addr));
          finish_bench();
        end
      end
      tr.end_cycle  = cycle;
      last_transfer = tr;
    endtask

    task reg_write(logic [15:0] addr, logic [31:0] data);
      transfer_t tr;
      tr.we    = 1'b1;
      tr.addr  = addr;
      tr.wdata = data;
      reg_transfer(tr);
    endtask

    task reg_read(logic [15:0] addr, output logic [31:0] data);
      transfer_t tr;
      tr.we    = 1'b0;
      tr.addr  = addr;
      tr.wdata = '0;
      reg_transfer(tr);
      data = tr.rdata;
    endtask

    task expect_read(logic [15:0] addr, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(addr, value);
      if (value !== expected)
        fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", what, addr, value, expected));
    endtask

    task expect_bits(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value,
                       expected & mask, mask));
    endtask

    function logic [15:0] channel_addr(int channel, logic [15:0] offset);
      return 16'((channel + 1) * 32'h1000) + offset;
    endfunction

    function logic [15:0] result_addr(int half, int word);
      return 16'h8000 + 16'(half * 32'h200) + 16'(word * 8);
    endfunction

    // Performed cycle (bench numbering) of a TIME value, under the current epoch
    function int cycle_of_time(int value);
      return value + epoch + 3;
    endfunction

    function bit in_window(int u, transfer_t tr);
      return u >= tr.req_cycle - 1 && u <= tr.ack_cycle + 1;
    endfunction

    task check_time_read(string what);
      logic [31:0] value;
      reg_read(REG_TIME, value);
      if (!in_window(cycle_of_time(int'(value)), last_transfer))
        fail($sformatf("%s: TIME read 0x%08h maps to cycle %0d, outside the transfer (cycles %0d to %0d)", what,
                       value, cycle_of_time(int'(value)), last_transfer.req_cycle, last_transfer.ack_cycle));
    endtask

    // ========================================================================
    // Master steps outside reg_transfer
    // ========================================================================
    function void raise_request(bit we, logic [15:0] addr, logic [31:0] wdata);
      reg_we    = we;
      reg_addr  = addr;
      reg_wdata = wdata;
      reg_req   = 1'b1;
      transfer_count++;
      request_count++;
    endfunction

    function void drop_request();
      reg_req   = 1'b0;
      reg_we    = rand32() % 2 == 0;
      reg_addr  = 16'(rand32());
      reg_wdata = rand32();
    endfunction

    // The block samples reg_req at the first cfg_clk edge after it rises, so
    // an acknowledge seen at the first or second edge is not for that request.
    function void fail_early_ack(string what, int edge_index);
      fail($sformatf("%s: reg_ack high at cfg_clk edge %0d after reg_req rose, before the request can be sampled",
                     what, edge_index));
    endfunction

    task expect_no_early_ack(int mark, string what);
      wait_request(mark);
      for (int edge_index = 1; edge_index <= 2; edge_index++) begin
        wait_cfg(1);
        if (reg_ack === 1'b1) begin
          fail_early_ack(what, edge_index);
          break;
        end
      end
    endtask

    // Returns in the cfg cycle in which reg_ack is seen high, with reg_req
    // still high
    task request_held(bit we, logic [15:0] addr, logic [31:0] wdata, string what);
      int waited;
      waited = 0;
      do begin
        wait_cfg(1);
        waited++;
        if (waited > TRANSFER_TIMEOUT) begin
          fail({what, ": reg_ack stays high before the request"});
          finish_bench();
        end
      end while (reg_ack !== 1'b0);
      raise_request(we, addr, wdata);

      waited = 0;
      do begin
        wait_cfg(1);
        waited++;
        if (waited > TRANSFER_TIMEOUT) begin
          fail({what, ": no reg_ack"});
          finish_bench();
        end
      end while (reg_ack !== 1'b1);
      if (waited <= 2)
        fail_early_ack(what, waited);
      if (we && reg_rdata !== 32'h0)
        fail($sformatf("%s: write acknowledged with reg_rdata 0x%08h, not 0", what, reg_rdata));
    endtask

    // LOOP_GAIN read raised by reg_transfer as soon as reg_ack is seen low
    task read_gain_next(string what, output logic [31:0] value);
      transfer_t tr;
      int        mark;
      tr.we    = 1'b0;
      tr.addr  = REG_LOOP_GAIN;
      tr.wdata = '0;
      mark     = request_count;
      fork
        reg_transfer(tr);
        expect_no_early_ack(mark, what);
      join
      value = tr.rdata;
    endtask

    // ========================================================================
    // cfg_clk side monitor
    // ========================================================================
    task cfg_monitor();
      bit          ack_before;
      logic [31:0] rdata_before;
      bit [2:0]    pin_history;
      ack_before   = 1'b0;
      rdata_before = '0;
      pin_history  = '0;
      forever begin
        @(posedge cfg_clk);
        #(CFG_SKEW * 0.5);
        pin_history = {pin_history[1:0], cfg_rst_n === 1'b1};
        if (monitor_on) begin
          // A master reset together with the cfg domain drops reg_req at once,
          // so an acknowledge may still rise while the reset crosses the synchronizer.
          if (reg_ack === 1'b1 && !ack_before && reg_req !== 1'b1 && pin_history[1:0] == 2'b11)
            fail("reg_ack rose with no request pending (acknowledge given twice or unrequested)");
          if (reg_ack === 1'b1 && !pin_history[2])
            fail("reg_ack high while cfg_rst_n has been low for two cfg_clk edges");
          if (reg_ack === 1'b1 && !ack_before && top_in_reset &&
              $realtime - top_reset_since > 3.0 * CFG_PERIOD + dsp_period)
            fail("reg_ack rose while the dsp domain is held in reset");
          if (reg_ack === 1'b1 && ack_before && top_in_reset &&
              $realtime - top_reset_since > 3.0 * CFG_PERIOD + dsp_period)
            fail("reg_ack still high while the dsp domain is held in reset");
          if (reg_ack === 1'b1 && ack_before && reg_rdata !== rdata_before)
            fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack is high", rdata_before,
                           reg_rdata));
          if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
            fail("reg_ack unknown");
        end
        ack_before   = reg_ack === 1'b1;
        rdata_before = reg_rdata;
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    // Bench copies of dsp-domain state that a dsp reset clears
    function void on_dsp_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 8; i++)
          staging[c][i] = '0;
        staging_mask[c] = '0;
      end
      captures_since_reset = 0;
      fb_delay_register    = '0;
      loop_gain_register   = GAIN_RESET;
    endfunction

    // Blocks until the release cycle has been driven
    task dsp_reset_and_wait(int length);
      int count;
      count          = release_count;
      dsp_reset_hold = length;
      wait (release_count != count);
      on_dsp_reset();
    endtask

    task cfg_reset_pulse(int length);
      @(posedge cfg_clk);
      #(CFG_SKEW);
      cfg_rst_n = 1'b0;
      wait_cfg(length);
      cfg_rst_n = 1'b1;
    endtask

    // Both resets at their minimum overlap of six cfg_clk cycles. Variant 0 holds
    // the dsp reset around a cfg reset of six cycles. Variant 1 holds the cfg
    // reset around a dsp reset of 48 ns. Returns after the later release.
    task both_reset(int variant);
      int count;
      int dsp_cycles;
      count = release_count;
      if (variant == 0) begin
        dsp_cycles     = $rtoi((BOTH_OVERLAP_CFG + 1) * CFG_PERIOD / dsp_period) + 2;
        dsp_reset_hold = dsp_cycles;
        wait_cfg(1);
        cfg_rst_n = 1'b0;
        wait_cfg(BOTH_OVERLAP_CFG);
        cfg_rst_n = 1'b1;
        wait (release_count != count);
      end
      else begin
        cfg_rst_n  = 1'b0;
        dsp_cycles = $rtoi(BOTH_OVERLAP_CFG * CFG_PERIOD / dsp_period);
        if (dsp_cycles * dsp_period < BOTH_OVERLAP_CFG * CFG_PERIOD)
          dsp_cycles++;
        #(CFG_PERIOD * 0.3);
        dsp_reset_hold = dsp_cycles;
        wait (release_count != count);
        wait_cfg(1);
        cfg_rst_n = 1'b1;
      end
      on_dsp_reset();
    endtask

    // A LOOP_GAIN write is acknowledged and reg_req stays high while one domain
    // alone is reset at its minimum length. reg_req is dropped drop cfg cycles
    // from the release (-1 is the last cycle of the reset, 0 the first with the
    // reset pin high), and a LOOP_GAIN read follows at once.
    task ack_held_over_reset(bit cfg_side, int drop);
      string       what;
      logic [15:0] gain;
      logic [31:0] value;
      logic [31:0] expected;
      realtime     tick_time;
      realtime     release_time;
      int          count;
      int          index;
      int          release_index;
      bit          ack_before;

      what = $sformatf("%s reset alone, acknowledged write held, reg_req dropped in cycle %0d from the release",
                       cfg_side ? "cfg" : "dsp", drop);
      gain = 16'(rand32()) | 16'h0001;
      request_held(1'b1, REG_LOOP_GAIN, {16'hA5A5, gain}, what);
      loop_gain_register = gain;

      // Reset with reg_req still high
      count = release_count;
      if (cfg_side) begin
        fork
          begin
            cfg_rst_n = 1'b0;
            wait_cfg(CFG_RESET_MIN);
            cfg_rst_n = 1'b1;
          end
        join_none
        index         = 0;
        release_index = CFG_RESET_MIN;
      end
      else begin
        // Started on a dsp_clk tick, so that the cfg cycle of the release is
        // known before it comes
        wait_dsp(1);
        tick_time = $realtime;
        wait_dsp(1);
        release_time   = $realtime + (DSP_RESET_MIN + 1) * ($realtime - tick_time);
        dsp_reset_hold = DSP_RESET_MIN;
        wait_cfg(1);
        index         = 1;
        release_index = 1 + int'($ceil((release_time - $realtime) / CFG_PERIOD));
      end

      // Held through the reset
      ack_before = 1'b1;
      forever begin
        if (!cfg_side)
          check((release_count != count) == (index >= release_index),
                $sformatf("bench: dsp reset release not in cfg cycle %0d after its start", release_index));
        if (reg_ack === 1'b1 && !ack_before)
          fail($sformatf("%s: reg_ack rose again with no new request, in cycle %0d from the release", what,
                         index - release_index));
        ack_before = reg_ack === 1'b1;
        if (index == release_index + drop)
          break;
        wait_cfg(1);
        index++;
      end
      drop_request();
      if (!cfg_side)
        on_dsp_reset();
      expected = {16'h0, loop_gain_register};

      read_gain_next(what, value);
      if (value !== expected)
        fail($sformatf("%s: LOOP_GAIN read gave 0x%08h, expected 0x%08h", what, value, expected));
    endtask

    // ========================================================================
    // Coefficient sets
    // ========================================================================
    function logic [255:0] staging_image(int channel);
      logic [255:0] row;
      for (int i = 0; i < 8; i++)
        row[32*i +: 32] = staging[channel][i];
      return row;
    endfunction

    task write_staging_word(int channel, int index, logic [31:0] value);
      reg_write(channel_addr(channel, CH_STAGING + 16'(4 * index)), value);
      staging[channel][index] = value;
      staging_mask[channel][index] = 1'b1;
    endtask

    task write_staging(int channel, logic [255:0] row);
      for (int i = 0; i < 8; i++)
        write_staging_word(channel, i, row[32*i +: 32]);
    endtask

    // COMMIT without a status read
    task commit_row(int channel, int row);
      reg_write(channel_addr(channel, CH_COMMIT), 32'(row));
      if (staging_mask[channel] == 8'hFF) begin
        sram_rows[channel][row] = staging_image(channel);
        row_known[channel][row] = 1'b1;
      end
    endtask

    task load_row(int channel, int row);
      coef_event_t entry;
      if (!row_known[channel][row])
        fail($sformatf("bench: LOAD of channel %0d row %0d whose content is unknown", channel, row));
      reg_write(channel_addr(channel, CH_LOAD), 32'(row));
      entry.cycle     = last_transfer.ack_cycle;
      entry.channel   = channel;
      entry.is_switch = 1'b0;
      entry.row       = sram_rows[channel][row];
      coef_events.push_back(entry);
    endtask

    // Records the switch at the cycle before SWITCH_STAMP for every channel
    task record_switch(int stamp);
      coef_event_t entry;
      for (int c = 0; c < CHANNELS; c++) begin
        entry.cycle     = cycle_of_time(stamp) - 1;
        entry.channel   = c;
        entry.is_switch = 1'b1;
        entry.row       = '0;
        coef_events.push_back(entry);
      end
    endtask

    task check_switch_stamp(transfer_t command, string what, output int stamp);
      logic [31:0] value;
      reg_read(REG_SWITCH_STAMP, value);
      stamp = int'(value);
      if (!in_window(cycle_of_time(stamp - 2), command))
        fail($sformatf("%s: SWITCH_STAMP %0d - 2 maps to cycle %0d, outside the CF_SWITCH transfer (%0d to %0d)",
                       what, stamp, cycle_of_time(stamp - 2), command.req_cycle, command.ack_cycle));
    endtask

    task switch_sets();
      transfer_t command;
      int        stamp;
      reg_write(REG_CF_SWITCH, rand32());
      command = last_transfer;
      check_switch_stamp(command, "CF_SWITCH", stamp);
      record_switch(stamp);
      last_switch_stamp = stamp;
    endtask

    task program_row(int channel, int row, logic [255:0] content);
      write_staging(channel, content);
      commit_row(channel, row);
    endtask

    // ========================================================================
    // Datapath scoreboard
    // ========================================================================
    function string codes_text(logic [55:0] codes);
      logic signed [13:0] lane [4];
      for (int p = 0; p < 4; p++)
        lane[p] = codes[14*p +: 14];
      return $sformatf("(%0d %0d %0d %0d)", lane[0], lane[1], lane[2], lane[3]);
    endfunction

    function void check_datapath();
      int               last_output;
      int               reset_count [];
      dpd_channel_model model;
      coef_event_t      loads    [$];
      coef_event_t      switches [$];
      coef_event_t      swap;
      int               next_load;
      int               next_switch;
      int               mismatches;
      int               output_cycle;
      bit               in_reset;
      bit               survives;
      bit               expect_valid;
      logic [55:0]      codes;
      logic [55:0]      expect_code;
      logic             got_valid;
      logic [55:0]      got_code;
      longint           y_raw;
      longint           d_raw;

      last_output = cycle - 1;
      reset_count = new[last_output + 2];
      reset_count[0] = 0;
      for (int u = 0; u <= last_output; u++)
        reset_count[u+1] = reset_count[u] + (channel_in_reset(u) ? 1 : 0);

      for (int c = 0; c < CHANNELS; c++) begin
        model = new();
        loads.delete();
        switches.delete();
        foreach (coef_events[i])
          if (coef_events[i].channel == c) begin
            if (coef_events[i].is_switch)
              switches.push_back(coef_events[i]);
            else
              loads.push_back(coef_events[i]);
          end
        for (int i = 1; i < switches.size(); i++)
          for (int j = i; j > 0 && switches[j-1].cycle > switches[j].cycle; j--) begin
            swap          = switches[j];
            switches[j]   = switches[j-1];
            switches[j-1] = swap;
          end
        next_load   = 0;
        next_switch = 0;
        mismatches  = 0;

        for (int t = 0; t + LATENCY <= last_output; t++) begin
          while (next_load < loads.size() && loads[next_load].cycle <= t) begin
            model.set_pending(loads[next_load].row);
            next_load++;
          end

          in_reset = channel_in_reset(t);
          if (in_reset) begin
            model.reset();
            codes = '0;
          end
          else
            codes = model.step(smp_valid_log[t][c], smp_data_log[t][64*c +: 64]);

          survives     = (reset_count[t + LATENCY] - reset_count[t]) == 0;
          expect_valid = survives && smp_valid_log[t][c] === 1'b1;
          expect_code  = expect_valid ? codes : '0;
          output_cycle = t + LATENCY;

          if (output_cycle >= check_from) begin
            got_valid = dac_valid_log[output_cycle][c];
            got_code  = dac_code_log[output_cycle][56*c +: 56];
            if (got_valid !== expect_valid || got_code !== expect_code) begin
              mismatches++;
              if (mismatches <= 6)
                fail({$sformatf("dac channel %0d at cycle %0d (TIME %0d, sample cycle %0d, smp_valid %0b): ",
                                c, output_cycle, time_of(output_cycle), t, smp_valid_log[t][c]),
                      $sformatf("expected valid %0b codes %s, got valid %0b codes %s", expect_valid,
                                codes_text(expect_code), got_valid, codes_text(got_code))});
            end
            if (expect_valid) begin
              valid_codes_checked += 4;
              for (int p = 0; p < 4; p++) begin
                y_raw = (model.last_v[p] + 4096) >>> 13;
                d_raw = (model.last_w[p] + 128) >>> 8;
                if (y_raw > 32767)  saturated_y_high++;
                if (y_raw < -32768) saturated_y_low++;
                if (d_raw > 8191)   saturated_d_high++;
                if (d_raw < -8192)  saturated_d_low++;
              end
            end
          end

          while (next_switch < switches.size() && switches[next_switch].cycle <= t) begin
            if (switches[next_switch].cycle == t && !in_reset)
              model.apply_switch();
            next_switch++;
          end
        end
        if (mismatches > 0)
          fail($sformatf("dac channel %0d: %0d mismatching output cycles in total", c, mismatches));
      end
      note($sformatf("datapath: %0d valid codes compared over %0d output cycles on %0d channels",
                     valid_codes_checked, last_output - check_from + 1, CHANNELS));
    endfunction

    // ========================================================================
    // Capture and correlation
    // ========================================================================
    task set_delay(int dc, int doff);
      logic [15:0] value;
      value = 16'((doff << 12) | dc);
      if (value != fb_delay_register) begin
        reg_write(REG_FB_DELAY, 32'(value));
        fb_delay_register = value;
      end
    endtask

    task set_gain(logic [15:0] gain);
      if (gain != loop_gain_register) begin
        reg_write(REG_LOOP_GAIN, {16'hA5A5, gain});
        loop_gain_register = gain;
      end
    endtask

    task capture_command(int channel, output capture_t cap);
      reg_write(REG_CAP_CMD, 32'(channel) | (rand32() & 32'h0000_FF00));
      cap.command = last_transfer;
    endtask

    // u0 from CMD_STAMP, then the acceptance check. CMD_STAMP is read first and
    // the planned drops are scheduled before STATUS is read, because the
    // command's tail and two reads outlast the 256-clock window below a
    // dsp_clk period of about 0.77 ns.
    task capture_accepted(inout capture_t cap);
      logic [31:0] value;
      reg_read(REG_CMD_STAMP, value);
      cap.cmd_stamp = int'(value);
      if (!in_window(cycle_of_time(cap.cmd_stamp), cap.command))
        fail($sformatf("CMD_STAMP %0d maps to cycle %0d, outside the CAP_CMD transfer (%0d to %0d)",
                       cap.cmd_stamp, cycle_of_time(cap.cmd_stamp), cap.command.req_cycle,
                       cap.command.ack_cycle));
      cap.u0    = cycle_of_time(cap.cmd_stamp + 4);
      cap.dc    = int'(fb_delay_register[11:0]);
      cap.doff  = int'(fb_delay_register[13:12]);
      cap.gain  = loop_gain_register;
      cap.index = captures_since_reset;
      cap.half  = captures_since_reset % 2;
      captures_since_reset++;
      schedule_planned_drops(cap);

      reg_read(REG_STATUS, value);
      check(value[ST_CMD_REFUSED] === cmd_refused_expected,
            $sformatf("capture command on channel %0d: CMD_REFUSED is %0b", cap.channel, value[ST_CMD_REFUSED]));
      check(value[ST_CORR_BUSY] === 1'b1,
            $sformatf("capture command on channel %0d: CORR_BUSY low after the command", cap.channel));
    endtask

    function void schedule_fb_drop(int u);
      if (u <= cycle)
        fail($sformatf("bench: feedback drop for cycle %0d scheduled too late", u));
      fb_drop[u] = 1'b1;
    endfunction

    function void schedule_smp_drop(int u, int channel);
      if (u <= cycle)
        fail($sformatf("bench: smp_valid drop for cycle %0d scheduled too late", u));
      smp_drop[u * 4 + channel] = 1'b1;
    endfunction

    function void schedule_planned_drops(capture_t cap);
      int offset;
      foreach (planned_smp_drops[i]) begin
        offset = planned_smp_drops[i];
        schedule_smp_drop(cap.u0 + offset, cap.channel);
        note($sformatf("smp_valid drop channel %0d at cycle %0d = u0 + %0d (u0 %0d, dc %0d)", cap.channel,
                       cap.u0 + offset, offset, cap.u0, cap.dc));
      end
      foreach (planned_fb_drops[i]) begin
        offset = planned_fb_drops[i];
        schedule_fb_drop(cap.u0 + cap.dc + offset);
        note($sformatf("feedback drop at cycle %0d = u0 + dc %s %0d (u0 %0d, dc %0d)", cap.u0 + cap.dc + offset,
                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, cap.u0, cap.dc));
      end
      planned_smp_drops.delete();
      planned_fb_drops.delete();
    endfunction

    task start_capture(int channel, int dc, int doff, logic [15:0] gain, output capture_t cap);
      set_delay(dc, doff);
      set_gain(gain);
      capture_command(channel, cap);
      cap.channel = channel;
      capture_accepted(cap);
    endtask

    function void compute_expected(capture_t cap);
      dpd_channel_model   capture_model;
      dpd_corr_model      correlator;
      logic [127:0]       words   [256];
      logic [63:0]        aligned [256];
      longint             index;
      int                 t;
      int                 lane;
      int                 last_fb_cycle;
      capture_model = new();
      correlator    = new();
      expected_gap  = 1'b0;
      for (int k = 0; k < 256; k++) begin
        t = cap.u0 + k;
        words[k] = capture_model.capture_word(smp_valid_log[t][cap.channel], smp_data_log[t][64*cap.channel +: 64]);
        if (smp_valid_log[t][cap.channel] !== 1'b1)
          expected_gap = 1'b1;
      end
      for (int j = 0; j < 1024; j++) begin
        index = longint'(4 * (cap.u0 + cap.dc) + cap.doff + j);
        t     = int'(index >>> 2);
        lane  = int'(index & 3);
        aligned[j/4][16*(j%4) +: 16] = fb_data_log[t][16*lane +: 16];
      end
      last_fb_cycle = cap.u0 + cap.dc + 255 + (cap.doff != 0 ? 1 : 0);
      for (int u = cap.u0 + cap.dc; u <= last_fb_cycle; u++)
        if (fb_valid_log[u] !== 1'b1)
          expected_gap = 1'b1;
      correlator.run(words, aligned, cap.gain);
      for (int w = 0; w < 56; w++)
        expected_result[w] = correlator.result[w];
      for (int n = 0; n < 1024; n++)
        if (correlator.error[n] == 65535 || correlator.error[n] == -65535)
          saturated_errors++;
    endfunction

    task read_result(int half, int word, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(result_addr(half, word), low);
      reg_read(result_addr(half, word) + 16'd4, high);
      value = {high, low};
    endtask

    task read_all_results(capture_t cap);
      logic [63:0] value;
      int          wrong;
      wrong = 0;
      for (int w = 0; w < 56; w++) begin
        read_result(cap.half, w, value);
        if (value !== expected_result[w]) begin
          wrong++;
          if (wrong <= 8)
            fail({$sformatf("capture %0d (channel %0d, Dc %0d, Do %0d): ", cap.index, cap.channel, cap.dc,
                            cap.doff),
                  $sformatf("result half %0d word %0d (pass %0d phase %0d) is 0x%016h, expected 0x%016h",
                            cap.half, w, w / 4, w % 4, value, expected_result[w])});
        end
      end
      if (wrong > 0)
        fail($sformatf("capture %0d: %0d of 56 result words wrong", cap.index, wrong));
      for (int w = 0; w < 56; w++) begin
        results_mem[64*cap.half + w]   = expected_result[w];
        results_known[64*cap.half + w] = 1'b1;
      end
    endtask

    // Polls STATUS until CORR_BUSY falls
    task wait_correlation(capture_t cap, output transfer_t last_busy, output transfer_t first_idle);
      logic [31:0] value;
      int          polls;
      last_busy = cap.command;
      polls     = 0;
      forever begin
        reg_read(REG_STATUS, value);
        if (value[ST_CORR_BUSY] !== 1'b1) begin
          first_idle = last_transfer;
          break;
        end
        last_busy = last_transfer;
        polls++;
        if (polls > 400) begin
          fail("CORR_BUSY never falls");
          finish_bench();
        end
      end
    endtask

    // Stamps, STATUS and all results of a finished correlation
    task finish_correlation(capture_t cap, transfer_t last_busy, transfer_t first_idle,
                                      bit print_figure);
      logic [31:0] value;
      int          done_stamp;
      int          done_cycle;
      int          corr_cycles;

      reg_read(REG_CMD_STAMP, value);
      check(int'(value) == cap.cmd_stamp,
            $sformatf("CMD_STAMP changed from %0d to %0d during the correlation", cap.cmd_stamp, value));
      reg_read(REG_DONE_STAMP, value);
      done_stamp  = int'(value);
      done_cycle  = cycle_of_time(done_stamp);
      corr_cycles = done_stamp - cap.cmd_stamp;
      if (done_cycle < last_busy.req_cycle - 2 || done_cycle > first_idle.ack_cycle + 1)
        fail({$sformatf("DONE_STAMP %0d maps to cycle %0d, ", done_stamp, done_cycle),
              $sformatf("but CORR_BUSY was seen high up to the read started at cycle %0d and low by cycle %0d",
                        last_busy.req_cycle, first_idle.ack_cycle)});
      if (corr_cycles <= 0 || corr_cycles > CORR_LIMIT)
        fail($sformatf("corr_cycles %0d (DONE_STAMP %0d - CMD_STAMP %0d) outside 1 to %0d", corr_cycles,
                       done_stamp, cap.cmd_stamp, CORR_LIMIT));
      if (first_idle.ack_cycle - cap.command.req_cycle < corr_cycles)
        fail($sformatf("corr_cycles %0d longer than the bench's window of %0d cycles from command to idle",
                       corr_cycles, first_idle.ack_cycle - cap.command.req_cycle));
      note($sformatf("capture %0d channel %0d Dc %0d Do %0d: corr_cycles %0d, bench window %0d cycles",
                     cap.index, cap.channel, cap.dc, cap.doff, corr_cycles,
                     first_idle.ack_cycle - cap.command.req_cycle));
      if (print_figure)
        $display("FIGURE corr_cycles %0d", corr_cycles);

      compute_expected(cap);
      reg_read(REG_STATUS, value);
      check(value[ST_CORR_BUSY] === 1'b0, "CORR_BUSY high again after the correlation");
      check(value[ST_RESULT_VALID] === 1'b1, "RESULT_VALID low after a completed correlation");
      check(value[ST_RESULT_HALF] === cap.half[0],
            $sformatf("RESULT_HALF is %0b, expected %0d for capture %0d", value[ST_RESULT_HALF], cap.half,
                      cap.index));
      check(value[ST_CAP_GAP] === expected_gap,
            $sformatf("CAP_GAP is %0b, expected %0b for capture %0d", value[ST_CAP_GAP], expected_gap, cap.index));
      check(value[ST_CMD_REFUSED] === cmd_refused_expected,
            $sformatf("CMD_REFUSED is %0b, expected %0b", value[ST_CMD_REFUSED], cmd_refused_expected));
      reg_read(REG_CAP_CMD, value);
      check(value[1:0] === 2'(cap.channel),
            $sformatf("CAP_CMD reads channel %0d, expected %0d", value[1:0], cap.channel));
    endtask

    task complete_capture(capture_t cap, bit print_figure);
      transfer_t last_busy;
      transfer_t first_idle;
      wait_correlation(cap, last_busy, first_idle);
      finish_correlation(cap, last_busy, first_idle, print_figure);
      read_all_results(cap);
    endtask

    // Reads results of both halves until CORR_BUSY falls. Reads of the other
    // half must give its stored words. Reads of the half being written give the
    // old or the new word, and never the old one after the new one.
    task complete_capture_reading(capture_t cap);
      result_read_t records [$];
      result_read_t entry;
      transfer_t    last_busy;
      transfer_t    first_idle;
      logic [31:0]  value;
      logic [63:0]  old_words [64];
      bit           old_known [64];
      bit           new_seen  [64][2];
      logic [31:0]  old_part;
      logic [31:0]  new_part;
      int           half;
      int           word;
      int           part;
      int           polls;
      int           other_reads;

      for (int w = 0; w < 64; w++) begin
        old_words[w]   = results_mem[64*cap.half + w];
        old_known[w]   = results_known[64*cap.half + w];
        new_seen[w][0] = 1'b0;
        new_seen[w][1] = 1'b0;
      end
      last_busy   = cap.command;
      polls       = 0;
      other_reads = 0;
      forever begin
        reg_read(REG_STATUS, value);
        if (value[ST_CORR_BUSY] !== 1'b1) begin
          first_idle = last_transfer;
          break;
        end
        last_busy = last_transfer;
        for (int r = 0; r < 6; r++) begin
          half = (r == 0) ? 1 - cap.half : cap.half;
          word = rand_range(0, 63);
          part = rand_range(0, 1);
          reg_read(result_addr(half, word) + 16'(4 * part), value);
          if (half != cap.half) begin
            other_reads++;
            if (results_known[64*half + word] && value !== results_mem[64*half + word][32*part +: 32])
              fail({$sformatf("result half %0d word %0d part %0d read 0x%08h ", half, word, part, value),
                    $sformatf("during a correlation of the other half, stored 0x%08h",
                              results_mem[64*half + word][32*part +: 32])});
          end
          else begin
            entry.word  = word;
            entry.part  = part;
            entry.value = value;
            records.push_back(entry);
          end
        end
        polls++;
        if (polls > 400) begin
          fail("CORR_BUSY never falls");
          finish_bench();
        end
      end
      finish_correlation(cap, last_busy, first_idle, 1'b0);

      foreach (records[i]) begin
        word     = records[i].word;
        part     = records[i].part;
        old_part = old_words[word][32*part +: 32];
        new_part = expected_result[word < 56 ? word : 0][32*part +: 32];
        if (word >= 56) begin
          if (old_known[word] && records[i].value !== old_part)
            fail($sformatf("result half %0d word %0d (never written) read 0x%08h during a correlation, stored 0x%08h",
                           cap.half, word, records[i].value, old_part));
        end
        else if (records[i].value === new_part)
          new_seen[word][part] = 1'b1;
        else if (new_seen[word][part] || old_known[word] && records[i].value !== old_part)
          fail({$sformatf("result half %0d word %0d part %0d read 0x%08h during its correlation: ", cap.half,
                          word, part, records[i].value),
                $sformatf("old 0x%08h, new 0x%08h", old_part, new_part),
                new_seen[word][part] ? string'(", after the new word was read") : string'("")});
      end
      note($sformatf("%0d result reads during the correlation (%0d of the other half)",
                     records.size() + other_reads, other_reads));
      read_all_results(cap);
    endtask

    // ========================================================================
    // Bench start
    // ========================================================================
    task bench_start();
      logic [31:0] value;
      wait_cfg(BOTH_OVERLAP_CFG + 1);
      cfg_rst_n = 1'b1;
      wait (release_count > 0);
      wait_cfg(6);
      monitor_on = 1'b1;
      on_dsp_reset();
      expect_read(REG_STATUS, 32'h0000_0001, "STATUS after the power-up reset");
      check_time_read("first TIME read");
    endtask

    task check_statuses_clean(string what);
      logic [31:0] value;
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(channel_addr(c, CH_STATUS), value);
        check(value[CS_COMMIT_REFUSED] === 1'b0 && value[CS_CMD_REFUSED] === 1'b0,
              $sformatf("%s: channel %0d STATUS 0x%08h shows a refused command", what, c, value));
      end
    endtask

    // ========================================================================
    // Workload test
    // ========================================================================
    task test_workload();
      int           impulse_cycle;
      int           latency [CHANNELS];
      int           latency_figure;
      int           traffic_start;
      int           traffic_end;
      int           valid_outputs;
      int           samples_per_clock;
      capture_t     cap;
      transfer_t    last_busy;
      transfer_t    first_idle;
      realtime      peak_from;

      bench_start();

      // Latency from an impulse on every channel
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_OFF;
      wait_dsp(20);
      impulse_cycle = cycle + 3;
      for (int c = 0; c < CHANNELS; c++)
        smp_script[impulse_cycle * 4 + c] = {1'b1, 64'h0000_0000_0000_4000};
      wait_dsp(40);
      latency_figure = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        latency[c] = -1;
        for (int o = impulse_cycle + 1; o < impulse_cycle + 38; o++)
          if (dac_valid_log[o][c] === 1'b1 && latency[c] < 0)
            latency[c] = o - impulse_cycle;
        check(latency[c] == LATENCY, $sformatf("impulse latency of channel %0d is %0d cycles, expected %0d",
                                               c, latency[c], LATENCY));
        check(latency[c] == latency[0], $sformatf("impulse latency of channel %0d (%0d) differs from channel 0 (%0d)",
                                                  c, latency[c], latency[0]));
        if (latency[c] > latency_figure)
          latency_figure = latency[c];
        if (latency[c] < 0)
          latency_figure = 999;
      end
      $display("FIGURE latency_cycles %0d", latency_figure);

      // Multicarrier traffic at full scale on every channel
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_TONES;
      wait_dsp(2);
      traffic_start = cycle + 1;

      for (int c = 0; c < CHANNELS; c++)
        program_row(c, 1, mild_row());
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 1);

      // Feedback loop through the DAC codes of channel 2, aligned to the capture
      fb_channel       = 2;
      fb_delay_samples = 4 * DC_LARGEST + 3 - 4 * LATENCY;
      fb_mode          = FB_LOOP;
      start_capture(2, DC_LARGEST, 3, 16'h4000, cap);
      peak_from = $realtime;

      // Coefficient switch while the correlator runs
      wait_dsp(700);
      switch_sets();

      wait_correlation(cap, last_busy, first_idle);
      $display("FIGURE peak_from_ns %0d", $rtoi(peak_from));
      $display("FIGURE peak_to_ns %0d", $rtoi($realtime));
      finish_correlation(cap, last_busy, first_idle, 1'b1);
      read_all_results(cap);
      check_statuses_clean("workload");

      wait_dsp(LATENCY + 4);
      traffic_end = cycle - LATENCY - 2;
      samples_per_clock = 4;
      for (int c = 0; c < CHANNELS; c++) begin
        valid_outputs = 0;
        for (int u = traffic_start; u < traffic_end; u++)
          if (dac_valid_log[u + LATENCY][c] === 1'b1)
            valid_outputs++;
        if (4 * valid_outputs / (traffic_end - traffic_start) < samples_per_clock)
          samples_per_clock = 4 * valid_outputs / (traffic_end - traffic_start);
        check(valid_outputs == traffic_end - traffic_start,
              $sformatf("channel %0d gave %0d valid output cycles for %0d valid input cycles", c, valid_outputs,
                        traffic_end - traffic_start));
      end
      note($sformatf("throughput measured over %0d cycles of traffic", traffic_end - traffic_start));
      $display("FIGURE samples_per_clock %0d", samples_per_clock);

      check_datapath();
    endtask

    // ========================================================================
    // Datapath test
    // ========================================================================
    // One impulse per phase on every channel, with a distinct amplitude for
    // each channel and phase. The identity set gives (x + 2) >>> 2.
    task impulse_sweep(bit identity);
      int                 impulse_cycle;
      logic signed [15:0] amplitude [CHANNELS];
      logic [63:0]        data;
      logic signed [13:0] code;
      int                 expected;
      int                 first_valid;
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_OFF;
      for (int p = 0; p < 4; p++) begin
        wait_dsp(16);
        impulse_cycle = cycle + 3;
        for (int c = 0; c < CHANNELS; c++) begin
          amplitude[c] = 16'((c + 1) * 2048 + (p + 1) * 256 + 64 + rand_range(0, 63));
          if (rand32() % 2 == 0)
            amplitude[c] = -amplitude[c];
          data = '0;
          data[16*p +: 16] = amplitude[c];
          smp_script[impulse_cycle * 4 + c] = {1'b1, data};
        end
        wait_dsp(LATENCY + 8);
        for (int c = 0; c < CHANNELS; c++) begin
          first_valid = -1;
          for (int o = impulse_cycle + 1; o <= impulse_cycle + LATENCY + 4; o++)
            if (dac_valid_log[o][c] === 1'b1 && first_valid < 0)
              first_valid = o;
          check(first_valid == impulse_cycle + LATENCY,
                $sformatf("impulse on channel %0d phase %0d: dac_valid after %0d cycles, expected %0d", c, p,
                          first_valid - impulse_cycle, LATENCY));
          if (identity) begin
            expected = (int'(amplitude[c]) + 2) >>> 2;
            for (int q = 0; q < 4; q++) begin
              code = dac_code_log[impulse_cycle + LATENCY][56*c + 14*q +: 14];
              check(int'(code) == (q == p ? expected : 0),
                    $sformatf("impulse %0d on channel %0d phase %0d: lane %0d code %0d, expected %0d",
                              amplitude[c], c, p, q, code, q == p ? expected : 0));
            end
          end
        end
      end
    endtask

    task test_datapath();
      sample_mode_t modes [4];

      bench_start();
      impulse_sweep(1'b1);

      // Neighbour terms across lanes and clocks
      for (int c = 0; c < CHANNELS; c++)
        program_row(c, 2, neighbour_row());
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 2);
      switch_sets();
      impulse_sweep(1'b0);

      // Full-range random sets under mixed traffic
      for (int c = 0; c < CHANNELS; c++) begin
        program_row(c, 10, random_row());
        program_row(c, 11, random_row());
      end
      modes = '{SMP_RANDOM, SMP_BURST, SMP_LARGE, SMP_BURST};
      for (int round = 0; round < 4; round++) begin
        for (int c = 0; c < CHANNELS; c++)
          smp_mode[c] = modes[(c + round) % 4];
        for (int c = 0; c < CHANNELS; c++)
          load_row(c, round % 2 == 0 ? 10 : 11);
        switch_sets();
        wait_dsp(400);
      end

      // Invalid clocks carrying random data, one channel at a time
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 2);
      switch_sets();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < CHANNELS; k++)
          smp_mode[k] = (k == c) ? SMP_IDLE_NOISE : SMP_BURST;
        wait_dsp(200);
      end
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_LARGE;
      wait_dsp(200);

      check_datapath();
      note($sformatf("saturation counts: y high %0d low %0d, d high %0d low %0d", saturated_y_high,
                     saturated_y_low, saturated_d_high, saturated_d_low));
      check(saturated_y_high > 0 && saturated_y_low > 0, "bench: stimulus never saturated y in both directions");
      check(saturated_d_high > 0 && saturated_d_low > 0, "bench: stimulus never saturated d in both directions");
    endtask

    // ========================================================================
    // Coefficient and register map test
    // ========================================================================
    task register_map_checks();
      logic [15:0] unmapped [16];
      logic [31:0] value;

      for (int a = 0; a < 4; a++)
        expect_read(REG_ID + 16'(a), ID_VALUE, "ID");
      expect_read(REG_CAP_CMD, 32'h0, "CAP_CMD reset value");
      expect_read(REG_FB_DELAY, 32'h0, "FB_DELAY reset value");
      expect_read(REG_LOOP_GAIN, 32'h0000_4000, "LOOP_GAIN reset value");
      expect_read(REG_CF_SWITCH, 32'h0, "CF_SWITCH read");
      expect_read(REG_BIST_STATUS, 32'h0, "BIST_STATUS reset value");
      expect_read(REG_CMD_STAMP, 32'h0, "CMD_STAMP reset value");
      expect_read(REG_DONE_STAMP, 32'h0, "DONE_STAMP reset value");
      expect_read(REG_SWITCH_STAMP, 32'h0, "SWITCH_STAMP reset value");
      for (int c = 0; c < CHANNELS; c++) begin
        expect_read(channel_addr(c, CH_STAGING), 32'h0, "STAGING0 reset value");
        expect_read(channel_addr(c, CH_STAGING + 16'h1C), 32'h0, "STAGING7 reset value");
        expect_read(channel_addr(c, CH_STATUS), 32'h0, "channel STATUS reset value");
        expect_read(channel_addr(c, CH_BIST), 32'h0, "channel BIST reset value");
      end

      // Field widths
      reg_write(REG_FB_DELAY, 32'hFFFF_FFFF);
      expect_read(REG_FB_DELAY, 32'h0000_3FFF, "FB_DELAY field width");
      reg_write(REG_FB_DELAY + 16'd2, 32'h1234_5ABC);
      expect_read(REG_FB_DELAY, 32'h0000_1ABC, "FB_DELAY through a byte address");
      reg_write(REG_FB_DELAY, 32'h0);
      reg_write(REG_LOOP_GAIN, 32'hDEAD_BEEF);
      expect_read(REG_LOOP_GAIN, 32'h0000_BEEF, "LOOP_GAIN field width");
      reg_write(REG_LOOP_GAIN, 32'h0000_4000);

      // STATUS write-one-to-clear
      reg_write(REG_STATUS, 32'hFFFF_FFFA);
      expect_read(REG_STATUS, 32'h0000_0001, "STATUS after writing ones to all bits but the sticky ones");
      reg_write(REG_STATUS, 32'h0000_0001);
      expect_read(REG_STATUS, 32'h0000_0000, "STATUS after clearing DSP_RESET_SEEN");

      // Unmapped space reads zero and ignores writes
      unmapped = '{16'h0030, 16'h0034, 16'h0FFC, 16'h1030, 16'h10FC, 16'h1FFC, 16'h2030, 16'h3400,
                   16'h4FFC, 16'h5000, 16'h5028, 16'h6000, 16'h7FFC, 16'h8400, 16'h9000, 16'hFFFC};
      foreach (unmapped[i])
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i])
        expect_read(unmapped[i], 32'h0, "unmapped address");
      expect_read(REG_FB_DELAY, 32'h0, "FB_DELAY after writes to unmapped addresses");
      expect_read(REG_LOOP_GAIN, 32'h0000_4000, "LOOP_GAIN after writes to unmapped addresses");
      expect_read(REG_STATUS, 32'h0, "STATUS after writes to unmapped addresses");

      // Read-only registers ignore writes
      reg_write(REG_TIME, 32'h0);
      check_time_read("TIME after a write");
      reg_write(REG_SWITCH_STAMP, 32'hFFFF);
      expect_read(REG_SWITCH_STAMP, 32'h0, "SWITCH_STAMP after a write");
      reg_write(REG_CMD_STAMP, 32'hFFFF);
      expect_read(REG_CMD_STAMP, 32'h0, "CMD_STAMP after a write");
    endtask

    // Unmapped words of a channel window read 0 and ignore writes. The
    // partition decodes rb_addr, address bits [9:2], so the full sweep covers
    // every word it can see from offset 0x030 to 0x3FC. The short sweep takes
    // the unmapped words one address bit away from a mapped one, up to 0xFFC.
    // Each word is read before it is written, and STATUS is kept non-zero
    // so that a word aliasing it cannot read 0.
    task channel_unmapped_checks(int channel, bit full_sweep);
      logic [15:0] offsets [$];
      logic [15:0] offset;
      logic [31:0] status;
      logic [31:0] value;

      for (int i = 12; i < 1024; i++) begin
        if (full_sweep && i < 256) begin
          offsets.push_back(16'(4 * i));
          continue;
        end
        for (int bit_index = 0; bit_index < 10; bit_index++)
          if ((i ^ (1 << bit_index)) < 12) begin
            offsets.push_back(16'(4 * i));
            break;
          end
      end

      reg_read(channel_addr(channel, CH_STATUS), status);
      check(status != 32'h0, $sformatf("bench: channel %0d STATUS is 0 before the unmapped sweep", channel));
      foreach (offsets[i]) begin
        offset = offsets[i];
        reg_read(channel_addr(channel, offset), value);
        check(value === 32'h0, $sformatf("channel %0d unmapped offset 0x%03h read 0x%08h, not 0", channel,
                                         offset, value));
        reg_write(channel_addr(channel, offset), 32'hFFFF_FFFF);
      end

      expect_read(channel_addr(channel, CH_STATUS), status,
                  $sformatf("channel %0d STATUS after writes to %0d unmapped words", channel, offsets.size()));
      expect_read(channel_addr(channel, CH_BIST), 32'h0,
                  $sformatf("channel %0d BIST register after writes to unmapped words", channel));
      for (int i = 0; i < 8; i++)
        expect_read(channel_addr(channel, CH_STAGING + 16'(4 * i)), staging[channel][i],
                    $sformatf("channel %0d STAGING%0d after writes to unmapped words", channel, i));
    endtask

    task test_coefficients();
      logic [255:0] set_a [CHANNELS];
      logic [255:0] set_b [CHANNELS];
      logic [255:0] content;
      logic [31:0]  value;
      int           missing;
      int           full_channel;

      bench_start();
      register_map_checks();
      full_channel = rand_range(0, CHANNELS - 1);

      // Staging write and readback on every channel
      for (int c = 0; c < CHANNELS; c++) begin
        set_a[c] = random_row();
        set_b[c] = neighbour_row();
      end
      for (int c = 0; c < CHANNELS; c++)
        write_staging(c, set_a[c]);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 8; i++)
          expect_read(channel_addr(c, CH_STAGING + 16'(4 * i)), set_a[c][32*i +: 32], "STAGING readback");
        expect_read(channel_addr(c, CH_STATUS), 32'h1, "channel STATUS with full staging");
      end

      // Two unrelated sets in rows 3 and 4
      for (int c = 0; c < CHANNELS; c++)
        commit_row(c, 3);
      for (int c = 0; c < CHANNELS; c++)
        program_row(c, 4, set_b[c]);
      check_statuses_clean("commits with full staging");

      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_RANDOM;
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 3);
      switch_sets();
      wait_dsp(100);
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 4);
      switch_sets();
      wait_dsp(100);

      // Switch without LOAD, then LOAD without switch
      switch_sets();
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 3);
      wait_dsp(100);
      switch_sets();
      wait_dsp(60);

      // COMMIT before all eight staging words are written is refused
      for (int round = 0; round < 2; round++) begin
        dsp_reset_and_wait(DSP_RESET_MIN);
        wait_cfg(2);
        expect_read(REG_STATUS, 32'h1, "STATUS after a dsp reset");
        reg_write(REG_STATUS, 32'h1);
        for (int c = 0; c < CHANNELS; c++) begin
          expect_read(channel_addr(c, CH_STAGING + 16'(4 * round)), 32'h0, "STAGING after a dsp reset");
          missing = c + 4 * round;
          content = random_row();
          for (int i = 0; i < 8; i++)
            if (i != missing)
              write_staging_word(c, i, content[32*i +: 32]);
          expect_read(channel_addr(c, CH_STATUS), 32'h0, "channel STATUS with seven staging words");
          commit_row(c, 3);
          expect_read(channel_addr(c, CH_STATUS), 32'h2,
                      $sformatf("channel STATUS after COMMIT with staging word %0d missing", missing));
          if (round == 0)
            channel_unmapped_checks(c, c == full_channel);
        end
        for (int c = 0; c < CHANNELS; c++) begin
          reg_write(channel_addr(c, CH_STATUS), 32'h2);
          expect_read(channel_addr(c, CH_STATUS), 32'h0, "channel STATUS after clearing COMMIT_REFUSED");
        end
      end

      // Full staging again, refused rows unchanged
      for (int c = 0; c < CHANNELS; c++) begin
        write_staging_word(c, c + 4, rand32());
        expect_read(channel_addr(c, CH_STATUS), 32'h1, "channel STATUS after the last staging word");
        commit_row(c, 5);
      end
      check_statuses_clean("commit after completing staging");

      // No LOAD since the reset, so a switch brings in the identity set
      switch_sets();
      wait_dsp(100);
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 3);
      switch_sets();
      wait_dsp(100);
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 5);
      switch_sets();
      wait_dsp(100);

      // Rewriting one word and committing over a used row
      for (int c = 0; c < CHANNELS; c++) begin
        write_staging_word(c, 2 * c + 1, rand32());
        commit_row(c, 3);
        load_row(c, 3);
      end
      switch_sets();
      wait_dsp(100);

      // A COMMIT over the row just loaded leaves the shadow as loaded
      for (int c = 0; c < CHANNELS; c++) begin
        load_row(c, 5);
        write_staging_word(c, 2 * c, rand32());
        commit_row(c, 5);
      end
      switch_sets();
      wait_dsp(100);
      check_statuses_clean("coefficients");

      check_datapath();
    endtask

    // ========================================================================
    // Correlation alignment test
    // ========================================================================
    task test_corr_align();
      capture_t cap;

      bench_start();
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_RANDOM;

      // Do = 0 with a linear loop and drops just outside the window
      fb_channel       = 0;
      fb_gain          = 16'sh3000;
      fb_delay_samples = 4 * 300;
      fb_mode          = FB_LINEAR;
      planned_smp_drops.push_back(256);
      planned_fb_drops.push_back(-1);
      planned_fb_drops.push_back(256);
      start_capture(0, 300, 0, 16'h3000, cap);
      complete_capture(cap, 1'b0);
      for (int w = 40; w < 56; w++)
        check(expected_result[w] == 64'h0, $sformatf("bench: linear loop gave a non-zero cross term in word %0d", w));

      // Do = 1, every sample large, feedback drop on the extra word
      smp_mode[1] = SMP_LARGE;
      fb_mode     = FB_RANDOM;
      planned_fb_drops.push_back(256);
      start_capture(1, 257, 1, 16'h4000, cap);
      complete_capture(cap, 1'b0);
      check(expected_gap, "bench: the drop on the extra feedback word was not seen as a gap");
      smp_mode[1] = SMP_RANDOM;

      // Do = 2, one feedback clock dropped in mid-capture, gain -2 to clip the error
      planned_fb_drops.push_back(100);
      start_capture(2, 511, 2, 16'h8000, cap);
      complete_capture(cap, 1'b0);
      check(saturated_errors > 0, "bench: the error never reached its clipping level");

      // Do = 3, linear loop at another gain on a full-scale channel
      smp_mode[3]      = SMP_LARGE;
      fb_channel       = 3;
      fb_gain          = 16'sh3A00;
      fb_delay_samples = 4 * 201 + 3;
      fb_mode          = FB_LINEAR;
      start_capture(3, 201, 3, 16'h3A00, cap);
      complete_capture(cap, 1'b0);
      for (int w = 40; w < 56; w++)
        check(expected_result[w] == 64'h0, $sformatf("bench: linear loop gave a non-zero cross term in word %0d", w));
      smp_mode[3] = SMP_RANDOM;

      check_datapath();
    endtask

    // ========================================================================
    // Correlation access test
    // ========================================================================
    task test_corr_access();
      capture_t    cap;
      capture_t    refused;
      logic [31:0] value;

      bench_start();
      expect_bits(REG_STATUS, 32'h18, 32'h0, "RESULT_VALID and RESULT_HALF before any correlation");
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_RANDOM;
      fb_mode = FB_RANDOM;

      // Capture 0 (half 0) with a clock of smp_valid low inside the window
      set_delay(200, 3);
      set_gain(16'h3C00);
      capture_command(2, cap);
      cap.channel = 2;
      schedule_smp_drop(cap.command.ack_cycle + 100, 2);
      capture_accepted(cap);
      complete_capture(cap, 1'b0);
      check(expected_gap, "bench: the smp_valid drop fell outside the capture window");

      // Capture 1 (half 1) without a gap, half 0 read meanwhile
      start_capture(0, 90, 1, 16'h4000, cap);
      complete_capture_reading(cap);

      // Capture 2 (half 0) with a refused command in mid-correlation
      start_capture(1, 130, 2, 16'h4400, cap);
      wait_dsp(1200);
      capture_command(3, refused);
      reg_read(REG_STATUS, value);
      check(value[ST_CMD_REFUSED] === 1'b1, "capture command during a correlation not refused");
      check(value[ST_CORR_BUSY] === 1'b1, "CORR_BUSY low after a refused command in mid-correlation");
      expect_read(REG_CAP_CMD, 32'h1, "CAP_CMD after a refused command");
      expect_read(REG_CMD_STAMP, 32'(cap.cmd_stamp), "CMD_STAMP after a refused command");
      cmd_refused_expected = 1'b1;
      complete_capture_reading(cap);
      reg_write(REG_STATUS, 32'h4);
      cmd_refused_expected = 1'b0;
      expect_bits(REG_STATUS, 32'h4, 32'h0, "CMD_REFUSED after write-one-to-clear");

      // Capture 3 (half 1) after the refusal
      start_capture(3, 0, 0, 16'h4000, cap);
      complete_capture_reading(cap);
      check_datapath();
    endtask

    // ========================================================================
    // Memory BIST test
    // ========================================================================
    // The busy time of an engine group is bracketed from the transfers alone.
    // The start takes effect somewhere inside its write transfer, and the
    // busy flag is sampled somewhere inside each read, so the group ran for at
    // most first_idle.ack - start.req and at least last_busy.req - start.ack
    // cycles. The first bound must reach 10 accesses per word whatever the
    // polling interval. The second may exceed that figure by BIST_TAIL, which
    // covers the start register, the engine's busy register, its two-stage
    // read check and the read data register, a few cycles each.
    task check_bist_time(string what, int words, transfer_t start, transfer_t last_busy,
                         transfer_t first_idle, bit have_busy);
      int nominal;
      int longest;
      int shortest;
      nominal = BIST_ACCESSES_PER_WORD * words;
      longest = first_idle.ack_cycle - start.req_cycle;
      if (have_busy)
        note($sformatf("%s: busy for %0d to %0d cycles, nominal %0d", what, last_busy.req_cycle - start.ack_cycle,
                       longest, nominal));
      else
        note($sformatf("%s: busy for at most %0d cycles, nominal %0d", what, longest, nominal));
      check(longest >= nominal,
            $sformatf("%s: busy for at most %0d cycles (start 0x%04h requested in cycle %0d, idle read acknowledged in cycle %0d), below %0d accesses x %0d words",
                      what, longest, start.addr, start.req_cycle, first_idle.ack_cycle,
                      BIST_ACCESSES_PER_WORD, words));
      if (have_busy) begin
        shortest = last_busy.req_cycle - start.ack_cycle;
        check(shortest <= nominal + BIST_TAIL,
              $sformatf("%s: busy for at least %0d cycles, above %0d accesses x %0d words + %0d", what, shortest,
                        BIST_ACCESSES_PER_WORD, words, BIST_TAIL));
      end
    endtask

    // Channel BIST polled back to back through its BIST register
    task time_channel_bist(int channel);
      transfer_t   start;
      transfer_t   last_busy;
      logic [31:0] value;
      bit          have_busy;
      int          polls;
      reg_write(channel_addr(channel, CH_BIST), 32'h1);
      start     = last_transfer;
      have_busy = 1'b0;
      polls     = 0;
      forever begin
        reg_read(channel_addr(channel, CH_BIST), value);
        if (value[0] !== 1'b1)
          break;
        last_busy = last_transfer;
        have_busy = 1'b1;
        polls++;
        if (polls > 200) begin
          fail($sformatf("channel %0d BIST never finishes while timed", channel));
          finish_bench();
        end
      end
      check(value === 32'h2, $sformatf("channel %0d BIST register 0x%08h after a timed run, expected 0x2",
                                       channel, value));
      check_bist_time($sformatf("channel %0d BIST (capture SRAM)", channel), BIST_CAPTURE_WORDS, start,
                      last_busy, last_transfer, have_busy);
    endtask

    // Top BIST: a results read waits for the results engine alone, and
    // BIST_STATUS stays busy until the feedback engines end.
    task time_top_bist();
      transfer_t   start;
      transfer_t   last_busy;
      logic [31:0] value;
      bit          have_busy;
      int          polls;
      reg_write(REG_BIST_CTRL, 32'h1);
      start = last_transfer;
      reg_read(result_addr(1, 63), value);
      check(value === 32'h0, $sformatf("results read during the top BIST returned 0x%08h, not 0", value));
      check_bist_time("top BIST (results SRAM, by a waiting results read)", BIST_RESULTS_WORDS, start,
                      last_transfer, last_transfer, 1'b0);
      have_busy = 1'b0;
      polls     = 0;
      forever begin
        reg_read(REG_BIST_STATUS, value);
        if (value[0] !== 1'b1)
          break;
        last_busy = last_transfer;
        have_busy = 1'b1;
        polls++;
        if (polls > 200) begin
          fail("top BIST never finishes while timed");
          finish_bench();
        end
      end
      check(value === 32'h2, $sformatf("BIST_STATUS 0x%08h after a timed top BIST, expected 0x2", value));
      check_bist_time("top BIST (feedback SRAMs)", BIST_FEEDBACK_WORDS, start, last_busy, last_transfer,
                      have_busy);
    endtask

    task test_bist();
      logic [31:0] value;
      logic [31:0] status;
      capture_t    cap;
      capture_t    refused;
      int          polls;
      bit          busy;

      bench_start();
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_RANDOM;
      for (int c = 0; c < CHANNELS; c++)
        program_row(c, 7, neighbour_row());
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 7);
      switch_sets();

      // All eleven engines together
      for (int c = 0; c < CHANNELS; c++)
        reg_write(channel_addr(c, CH_BIST), 32'h1);
      reg_write(REG_BIST_CTRL, 32'h1);
      expect_bits(channel_addr(0, CH_STATUS), 32'h18, 32'h18, "channel STATUS during BIST");
      expect_bits(channel_addr(3, CH_BIST), 32'h3, 32'h1, "channel BIST register during BIST");
      expect_bits(REG_STATUS, 32'h40, 32'h40, "BIST_BUSY during top BIST");
      expect_bits(REG_BIST_STATUS, 32'h3, 32'h1, "BIST_STATUS during top BIST");

      // Requests that meet a running BIST
      reg_write(channel_addr(1, CH_COMMIT), 32'd9);
      expect_read(channel_addr(1, CH_STATUS), 32'h1D, "channel STATUS after COMMIT during BIST");
      reg_write(channel_addr(2, CH_LOAD), 32'd7);
      expect_read(channel_addr(2, CH_STATUS), 32'h1D, "channel STATUS after LOAD during BIST");
      capture_command(0, refused);
      expect_bits(REG_STATUS, 32'h46, 32'h44, "STATUS after a capture command during top BIST");
      expect_read(REG_CAP_CMD, 32'h0, "CAP_CMD after a refused command");
      reg_write(REG_STATUS, 32'h4);
      reg_write(REG_BIST_CTRL, 32'h1);
      expect_bits(REG_STATUS, 32'h44, 32'h44, "STATUS after BIST_CTRL during top BIST");
      reg_write(REG_STATUS, 32'h4);

      polls = 0;
      do begin
        busy = 1'b0;
        reg_read(REG_BIST_STATUS, value);
        busy |= value[0];
        for (int c = 0; c < CHANNELS; c++) begin
          reg_read(channel_addr(c, CH_BIST), value);
          busy |= value[0];
        end
        polls++;
        if (polls > 100) begin
          fail("BIST never finishes");
          finish_bench();
        end
      end while (busy);
      note($sformatf("BIST finished after %0d polls", polls));
      expect_read(REG_BIST_STATUS, 32'h2, "BIST_STATUS after top BIST (done, no fail)");
      for (int c = 0; c < CHANNELS; c++) begin
        expect_read(channel_addr(c, CH_BIST), 32'h2, $sformatf("channel %0d BIST register after BIST", c));
        expect_read(channel_addr(c, CH_STATUS), c == 1 || c == 2 ? 32'h5 : 32'h1,
                    $sformatf("channel %0d STATUS after BIST", c));
      end
      expect_bits(REG_STATUS, 32'h46, 32'h0, "STATUS after BIST");
      for (int c = 1; c < 3; c++)
        reg_write(channel_addr(c, CH_STATUS), 32'h4);

      // BIST leaves every SRAM all zeros
      for (int c = 0; c < CHANNELS; c++)
        for (int r = 0; r < 64; r++) begin
          sram_rows[c][r] = '0;
          row_known[c][r] = 1'b1;
        end
      for (int w = 0; w < 128; w++) begin
        results_mem[w]   = '0;
        results_known[w] = 1'b1;
      end
      foreach (results_mem[w])
        if (w % 9 == 0 || (w % 64) >= 56) begin
          reg_read(result_addr(w / 64, w % 64) + 16'(4 * (w % 2)), value);
          check(value == 32'h0, $sformatf("result word %0d reads 0x%08h after BIST", w, value));
        end

      // The refused LOAD left set 7 in channel 2's shadow
      switch_sets();
      wait_dsp(60);
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, 7);
      switch_sets();
      wait_dsp(60);

      // Capture refused on a channel in BIST, accepted on another
      reg_write(channel_addr(3, CH_BIST), 32'h1);
      expect_bits(channel_addr(3, CH_BIST), 32'h3, 32'h1, "channel 3 BIST register in its second run");
      capture_command(3, refused);
      expect_bits(REG_STATUS, 32'h06, 32'h04, "STATUS after a capture command on a channel in BIST");
      reg_write(REG_STATUS, 32'h4);
      fb_mode = FB_RANDOM;
      start_capture(1, 40, 2, 16'h4000, cap);
      reg_write(channel_addr(0, CH_BIST), 32'h1);
      expect_bits(REG_STATUS, 32'h04, 32'h04, "STATUS after a channel BIST start during a correlation");
      expect_bits(channel_addr(0, CH_BIST), 32'h3, 32'h2, "channel 0 BIST register after a refused start");
      reg_write(REG_STATUS, 32'h4);
      complete_capture(cap, 1'b0);
      expect_read(channel_addr(3, CH_BIST), 32'h2, "channel 3 BIST register after its second run");

      // A second top BIST clears done until it finishes
      reg_write(REG_BIST_CTRL, 32'h1);
      expect_read(REG_BIST_STATUS, 32'h1, "BIST_STATUS in the second top BIST");
      polls = 0;
      do begin
        wait_dsp(400);
        reg_read(REG_BIST_STATUS, value);
        polls++;
        if (polls > 40) begin
          fail("second top BIST never finishes");
          finish_bench();
        end
      end while (value[0] !== 1'b0);
      expect_read(REG_BIST_STATUS, 32'h2, "BIST_STATUS after the second top BIST");

      // Channel BIST started again after its coefficient engine has finished,
      // while the capture engine still runs. After a start every read shows
      // busy or done, and BIST_BUSY stays high until done is set.
      reg_write(channel_addr(2, CH_BIST), 32'h1);
      wait_dsp(BIST_RESTART_AFTER);
      reg_write(channel_addr(2, CH_BIST), 32'h1);
      polls = 0;
      do begin
        reg_read(channel_addr(2, CH_STATUS), status);
        reg_read(channel_addr(2, CH_BIST), value);
        check(value[1:0] !== 2'b00,
              $sformatf("channel 2 BIST register reads 0x%08h, neither busy nor done, after a start", value));
        check(status[CS_BIST_BUSY] === 1'b1 || value[1] === 1'b1,
              $sformatf("channel 2 STATUS 0x%08h shows BIST_BUSY low before the BIST register (0x%08h) shows done",
                        status, value));
        check(status[CS_CMD_REFUSED] === 1'b0, "channel BIST start during its own BIST was refused");
        polls++;
        if (polls > 60) begin
          fail("restarted channel BIST never finishes");
          finish_bench();
        end
      end while (value[0] !== 1'b0);
      note($sformatf("restarted channel BIST finished after %0d polls", polls));
      expect_read(channel_addr(2, CH_BIST), 32'h2, "channel 2 BIST register after a restart in its run");
      expect_read(channel_addr(2, CH_STATUS), 32'h1, "channel 2 STATUS after a restart in its run");

      // Engine run times against 10 accesses a word
      time_channel_bist(rand_range(0, CHANNELS - 1));
      time_top_bist();

      check_datapath();
    endtask

    // ========================================================================
    // Memory BIST with faulty SRAMs
    // ========================================================================
    // The SRAM models take a read fault from +<macro>_fault=WORD:BIT:VALUE.
    // The run names the same plusargs, and every engine on a faulty macro
    // must report a fail while the others pass. The runs use VALUE 0 because
    // only the r1 reads see it, and each is followed by a write of the same
    // word, so an engine that compares the write cycle's data misses it.
    function bit sram_faulty(string macro);
      string setting;
      return $value$plusargs({macro, "_fault=%s"}, setting) != 0;
    endfunction

    task test_bist_fault();
      logic [31:0] value;
      logic [31:0] channel_expected;
      logic [31:0] top_expected;
      bit          coef_fault;
      bit          capture_fault;
      bit          feedback_fault;
      bit          results_fault;
      int          polls;
      bit          busy;

      coef_fault     = sram_faulty("fakeram7_64x256");
      capture_fault  = sram_faulty("fakeram_256x128");
      feedback_fault = sram_faulty("fakeram_256x64");
      results_fault  = sram_faulty("fakeram7_128x64");
      channel_expected = {28'h0, capture_fault, coef_fault, 2'b10};
      top_expected     = {27'h0, results_fault, feedback_fault, feedback_fault, 2'b10};

      bench_start();
      check(coef_fault || capture_fault || feedback_fault || results_fault,
            "bench: no SRAM fault given to a bist_fault run");
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_RANDOM;

      // All eleven engines together
      for (int c = 0; c < CHANNELS; c++)
        reg_write(channel_addr(c, CH_BIST), 32'h1);
      reg_write(REG_BIST_CTRL, 32'h1);
      polls = 0;
      do begin
        wait_dsp(400);
        busy = 1'b0;
        reg_read(REG_BIST_STATUS, value);
        busy |= value[0];
        for (int c = 0; c < CHANNELS; c++) begin
          reg_read(channel_addr(c, CH_BIST), value);
          busy |= value[0];
        end
        polls++;
        if (polls > 20) begin
          fail("BIST on faulty SRAMs never finishes");
          finish_bench();
        end
      end while (busy);

      // Fail flags of exactly the faulty macros
      expect_read(REG_BIST_STATUS, top_expected, "BIST_STATUS after BIST on faulty SRAMs");
      for (int c = 0; c < CHANNELS; c++)
        expect_read(channel_addr(c, CH_BIST), channel_expected,
                    $sformatf("channel %0d BIST register after BIST on faulty SRAMs", c));
      expect_bits(REG_STATUS, 32'h46, 32'h0, "STATUS after BIST on faulty SRAMs");
      check_statuses_clean("BIST on faulty SRAMs");

      check_datapath();
    endtask

    // ========================================================================
    // dsp reset test
    // ========================================================================
    task check_reset_values(string what);
      expect_read(REG_STATUS, 32'h1, {what, ": STATUS"});
      expect_read(REG_FB_DELAY, 32'h0, {what, ": FB_DELAY"});
      expect_read(REG_LOOP_GAIN, 32'h4000, {what, ": LOOP_GAIN"});
      expect_read(REG_CAP_CMD, 32'h0, {what, ": CAP_CMD"});
      expect_read(REG_CMD_STAMP, 32'h0, {what, ": CMD_STAMP"});
      expect_read(REG_DONE_STAMP, 32'h0, {what, ": DONE_STAMP"});
      expect_read(REG_SWITCH_STAMP, 32'h0, {what, ": SWITCH_STAMP"});
      expect_read(REG_BIST_STATUS, 32'h0, {what, ": BIST_STATUS"});
      for (int c = 0; c < CHANNELS; c++)
        expect_read(channel_addr(c, CH_STATUS), 32'h0, $sformatf("%s: channel %0d STATUS", what, c));
      expect_read(channel_addr(1, CH_STAGING + 16'h4), 32'h0, {what, ": STAGING1 of channel 1"});
    endtask

    task reset_during_read(int offset, bit read_time, int word, output bit performed_before);
      int          request_mark;
      transfer_t   tr;
      int          old_epoch;
      int          reset_start;
      int          count;
      int          value;
      bit          before_ok;
      bit          after_ok;
      logic [31:0] stored;

      old_epoch = epoch;
      count     = release_count;
      tr.we     = 1'b0;
      tr.addr   = read_time ? REG_TIME : result_addr(0, word) + 16'(4 * (offset % 2));
      tr.wdata  = '0;
      request_mark = request_count;
      fork
        reg_transfer(tr);
        begin
          wait_request(request_mark);
          wait_dsp(offset);
          dsp_reset_hold = DSP_RESET_MIN;
          wait_dsp(1);
          reset_start = cycle;
        end
      join
      wait (release_count != count);
      on_dsp_reset();
      performed_before = 1'b0;
      if (read_time) begin
        value     = int'(tr.rdata);
        before_ok = value + old_epoch + 3 >= tr.req_cycle - 1 && value + old_epoch + 3 <= reset_start + 3;
        after_ok  = value + epoch + 3 >= epoch + 3 && value + epoch + 3 <= tr.ack_cycle + 1;
        performed_before = before_ok;
        if (!before_ok && !after_ok)
          fail({$sformatf("TIME read with a dsp reset %0d cycles after reg_req: value %0d fits neither ", offset,
                          value),
                $sformatf("the old epoch (cycles %0d to %0d) nor the new one (cycles %0d to %0d)", tr.req_cycle,
                          reset_start + 3, epoch + 3, tr.ack_cycle)});
      end
      else begin
        stored = results_mem[word][32*(offset % 2) +: 32];
        if (tr.rdata !== stored)
          fail($sformatf("result read with a dsp reset %0d cycles after reg_req: 0x%08h, stored 0x%08h", offset,
                         tr.rdata, stored));
      end
    endtask

    // reg_req stays high after its acknowledge while a dsp reset of the given
    // length runs. reg_ack must fall once the reset has crossed to cfg_clk,
    // stay low after the release while reg_req is still high, and stay low
    // once reg_req is dropped.
    task ack_held_through_reset(int length);
      int count;
      int since;
      int after_release;
      bit reported;

      request_held(1'b0, REG_ID, rand32(), "ID read held into a dsp reset");
      check(reg_rdata === ID_VALUE, $sformatf("ID read held into a dsp reset gave 0x%08h", reg_rdata));

      // Reset while reg_ack is high
      count          = release_count;
      dsp_reset_hold = length;
      wait (top_in_reset);
      wait_cfg(4);
      since         = 4;
      after_release = 0;
      reported      = 1'b0;
      while (after_release < ACK_HOLD_CFG) begin
        if (!reported && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
          fail($sformatf("reg_ack %b reg_rdata 0x%08h %0d cfg_clk cycles after a dsp reset began, with reg_req high",
                         reg_ack, reg_rdata, since));
          reported = 1'b1;
        end
        if (release_count != count)
          after_release++;
        wait_cfg(1);
        since++;
      end
      drop_request();
      on_dsp_reset();

      // Idle handshake after the drop
      for (int k = 1; k <= ACK_HOLD_CFG && !reported; k++) begin
        wait_cfg(1);
        if (reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack high %0d cfg_clk cycles after a request held through a dsp reset was dropped", k));
          reported = 1'b1;
        end
      end
    endtask

    // Every known results word against the bench copy
    task check_results_kept(string what);
      logic [63:0] value;
      int          wrong;
      wrong = 0;
      for (int w = 0; w < 128; w++)
        if (results_known[w]) begin
          read_result(w / 64, w % 64, value);
          if (value !== results_mem[w]) begin
            wrong++;
            if (wrong <= 8)
              fail($sformatf("%s: result half %0d word %0d is 0x%016h, stored 0x%016h", what, w / 64, w % 64,
                             value, results_mem[w]));
          end
        end
      if (wrong > 0)
        fail($sformatf("%s: %0d result words changed", what, wrong));
    endtask

    task test_reset_dsp();
      capture_t    cap;
      logic [31:0] value;
      int          length;
      int          before_count;
      int          after_count;
      bit          cut_early;

      bench_start();
      for (int c = 0; c < CHANNELS; c++) begin
        smp_mode[c] = c % 2 == 0 ? SMP_RANDOM : SMP_BURST;
        program_row(c, 2, neighbour_row());
        load_row(c, 2);
      end
      switch_sets();
      write_staging_word(1, 1, 32'h1234_5678);
      reg_write(REG_STATUS, 32'h1);
      fb_mode = FB_RANDOM;

      // dsp reset in mid-traffic and mid-correlation, at its minimum length
      start_capture(0, 35, 2, 16'h3456, cap);
      wait_dsp(1500);
      dsp_reset_and_wait(DSP_RESET_MIN);

      // A write in the first cfg cycle after the reset ends must stick
      reg_write(REG_FB_DELAY, 32'h0000_2ABC);
      fb_delay_register = 16'h2ABC;
      check_time_read("TIME right after a dsp reset");
      expect_read(REG_FB_DELAY, 32'h0000_2ABC, "FB_DELAY written in the first cycle after a dsp reset");
      reg_write(REG_FB_DELAY, 32'h0);
      fb_delay_register = 16'h0;
      check_reset_values("after a dsp reset in mid-correlation");

      // Capture 0 again uses half 0
      start_capture(3, 40, 1, 16'h4000, cap);
      complete_capture(cap, 1'b0);

      // Read transfers cut by a dsp reset at every dsp cycle
      reg_read(REG_TIME, value);
      length       = last_transfer.end_cycle - last_transfer.req_cycle + 4;
      before_count = 0;
      after_count  = 0;
      note($sformatf("read sweep over %0d dsp cycles", length));
      for (int offset = 0; offset <= length; offset++) begin
        reset_during_read(offset, offset % 3 != 2, rand_range(0, 55), cut_early);
        if (offset % 3 != 2) begin
          if (cut_early)
            before_count++;
          else
            after_count++;
        end
      end
      note($sformatf("TIME reads performed before the reset %0d, after it %0d", before_count, after_count));
      check(before_count > 0 && after_count > 0, "bench: read sweep did not reach both outcomes");

      // A read in the first cfg cycle after a reset
      dsp_reset_and_wait(DSP_RESET_MIN);
      check_time_read("TIME in the first cycle after a dsp reset");
      expect_read(REG_STATUS, 32'h1, "STATUS after the sweep");

      // Acknowledged write held into a dsp reset, reg_req dropped around the release
      note($sformatf("held acknowledge over a dsp reset, reg_req dropped in cycles -1 to %0d from the release",
                     DROP_AFTER_RELEASE));
      for (int drop = -1; drop <= DROP_AFTER_RELEASE; drop++)
        ack_held_over_reset(1'b0, drop);

      // Acknowledge held through a reset, then an idle correlator
      ack_held_through_reset(DSP_RESET_MIN);
      expect_read(REG_ID, ID_VALUE, "ID after the held acknowledge");
      wait_dsp(IDLE_AFTER_RESET);
      check_reset_values($sformatf("%0d cycles after a dsp reset with no capture command", IDLE_AFTER_RESET));
      check_results_kept("idle correlator after a dsp reset");

      check_datapath();
    endtask

    // ========================================================================
    // COMMIT reset sweep
    // ========================================================================
    task test_reset_commit();
      int           request_mark;
      transfer_t    tr;
      logic [31:0]  value;
      logic [255:0] content;
      int           length;
      int           channel;
      int           row;
      int           count;
      int           reset_start;
      int           accepted;
      int           refused;
      int           polls;
      int           from;
      bit           zero_codes;
      int           lead    [];
      int           raised  [];
      int           acked   [];
      bit           refusal [];

      bench_start();
      for (int c = 0; c < CHANNELS; c++)
        smp_mode[c] = SMP_RANDOM;

      // Clear every coefficient SRAM through BIST
      for (int c = 0; c < CHANNELS; c++)
        reg_write(channel_addr(c, CH_BIST), 32'h1);
      polls = 0;
      do begin
        wait_dsp(500);
        reg_read(channel_addr(3, CH_BIST), value);
        polls++;
        if (polls > 40) begin
          fail("channel BIST never finishes");
          finish_bench();
        end
      end while (value[0] !== 1'b0);
      for (int c = 0; c < CHANNELS; c++) begin
        expect_read(channel_addr(c, CH_BIST), 32'h2, "channel BIST register after BIST");
        for (int r = 0; r < 64; r++) begin
          sram_rows[c][r] = '0;
          row_known[c][r] = 1'b1;
        end
      end

      // Reference COMMIT for the sweep length
      program_row(3, 63, mild_row());
      length = last_transfer.end_cycle - last_transfer.req_cycle + 3;
      note($sformatf("COMMIT sweep over %0d dsp cycles", length));

      lead     = new[length + 1];
      raised   = new[length + 1];
      acked    = new[length + 1];
      refusal  = new[length + 1];
      accepted = 0;
      refused  = 0;
      for (int offset = 0; offset <= length; offset++) begin
        channel = offset % CHANNELS;
        row     = 1 + offset / CHANNELS;
        content = mild_row();
        write_staging(channel, content);
        count    = release_count;
        tr.we    = 1'b1;
        tr.addr  = channel_addr(channel, CH_COMMIT);
        tr.wdata = 32'(row);
        request_mark = request_count;
        fork
          reg_transfer(tr);
          begin
            wait_request(request_mark);
            wait_dsp(offset);
            dsp_reset_hold = DSP_RESET_MIN;
            wait_dsp(1);
            reset_start = cycle;
          end
        join
        wait (release_count != count);
        on_dsp_reset();
        wait_cfg(1);
        reg_read(channel_addr(channel, CH_STATUS), value);
        check(value[CS_STAGING_FULL] === 1'b0, "STAGING_FULL set after a dsp reset");
        lead[offset]    = reset_start - tr.req_cycle;
        raised[offset]  = tr.req_cycle;
        acked[offset]   = tr.ack_cycle;
        refusal[offset] = value[CS_COMMIT_REFUSED] === 1'b1;
        if (value[CS_COMMIT_REFUSED] === 1'b1) begin
          refused++;
          if (reset_start > tr.ack_cycle)
            fail($sformatf("COMMIT acknowledged at cycle %0d before a dsp reset at cycle %0d was refused after it",
                           tr.ack_cycle, reset_start));
        end
        else begin
          accepted++;
          sram_rows[channel][row] = content;
        end
      end
      note($sformatf("cut COMMITs: %0d performed before the reset, %0d refused after it", accepted, refused));
      check(accepted > 0 && refused > 0, "bench: COMMIT sweep did not reach both outcomes");

      // Every swept row whose COMMIT was not refused holds its set. A zero
      // row gives zero codes, so each row shows in its channel's output.
      for (int first = 0; first <= length; first += CHANNELS) begin
        for (int c = 0; c < CHANNELS; c++)
          if (first + c <= length && !refusal[first + c])
            load_row(c, 1 + first / CHANNELS);
        switch_sets();
        wait_dsp(24);
        from = cycle_of_time(last_switch_stamp) + LATENCY + 2;
        for (int c = 0; c < CHANNELS && first + c <= length; c++) begin
          zero_codes = 1'b1;
          for (int o = from; o < cycle; o++)
            if (dac_code_log[o][56*c +: 56] != '0)
              zero_codes = 1'b0;
          // A COMMIT cut after its row write and before its acknowledge is
          // performed again after the release and refused; the interface
          // specification allows either contents of the row then, so a
          // refused row is not loaded.
          if (!refusal[first + c] && zero_codes)
            fail({$sformatf("COMMIT to channel %0d row %0d (reg_req at cycle %0d, ", c, 1 + first / CHANNELS,
                            raised[first + c]),
                  $sformatf("dsp_rst_n low from %0d, reg_ack at %0d): ", raised[first + c] + lead[first + c],
                            acked[first + c]),
                  "not refused, yet the row holds zeros (never performed)"});
        end
      end

      check_datapath();
    endtask

    // ========================================================================
    // cfg reset test
    // ========================================================================
    // cfg reset of four cycles starting offset cfg cycles after reg_req rises
    // (before it, for a negative offset), during a write.
    task cfg_reset_during(inout transfer_t tr, input int offset);
      int request_mark;
      if (offset >= 0) begin
        request_mark = request_count;
        fork
          reg_transfer(tr);
          begin
            wait_request(request_mark);
            if (offset > 0)
              wait_cfg(offset);
            cfg_rst_n = 1'b0;
            wait_cfg(CFG_RESET_MIN);
            cfg_rst_n = 1'b1;
          end
        join
      end
      else begin
        fork
          begin
            wait_cfg(1);
            cfg_rst_n = 1'b0;
            wait_cfg(CFG_RESET_MIN);
            cfg_rst_n = 1'b1;
          end
          begin
            wait_cfg(1 - offset);
            master_immediate = 1'b1;
            reg_transfer(tr);
          end
        join
      end
    endtask

    // A LOOP_GAIN write raised start cfg cycles after cfg_rst_n falls (-1 is
    // the cycle before the fall) and withdrawn in the cycle in which cfg_rst_n
    // rises. The dsp side may have performed it before the reset reached it,
    // so the read that follows gives either the new or the old gain.
    task withdrawn_at_cfg_release(int start, inout int performed);
      string       what;
      logic [15:0] gain;
      logic [31:0] value;

      what = $sformatf("LOOP_GAIN write raised in cycle %0d of a cfg reset and withdrawn at its release", start);
      gain = 16'(rand32()) | 16'h0001;
      if (gain == loop_gain_register)
        gain = gain ^ 16'h0100;
      for (int index = -1; index <= CFG_RESET_MIN; index++) begin
        wait_cfg(1);
        if (index == start) begin
          check(reg_ack === 1'b0, {what, ": reg_ack high before the request"});
          raise_request(1'b1, REG_LOOP_GAIN, {16'h5A5A, gain});
        end
        if (index == 0)
          cfg_rst_n = 1'b0;
        if (index == CFG_RESET_MIN) begin
          cfg_rst_n = 1'b1;
          drop_request();
        end
      end

      read_gain_next(what, value);
      if (value === {16'h0, gain}) begin
        performed++;
        loop_gain_register = gain;
      end
      else if (value !== {16'h0, loop_gain_register})
        fail($sformatf("%s: LOOP_GAIN read gave 0x%08h, expected 0x%08h if performed or 0x%08h if not", what, value,
                       {16'h0, gain}, {16'h0, loop_gain_register}));
    endtask

    task test_reset_cfg();
      transfer_t    tr;
      capture_t     cap;
      logic [31:0]  value;
      int           length;
      int           stamp;
      int           performed;

      bench_start();
      for (int c = 0; c < CHANNELS; c++) begin
        smp_mode[c] = SMP_RANDOM;
        program_row(c, 1, mild_row());
        program_row(c, 2, random_row());
        load_row(c, 1);
      end
      switch_sets();
      reg_write(REG_STATUS, 32'h1);
      fb_mode = FB_RANDOM;

      // cfg reset in mid-traffic, cutting a read during a correlation
      start_capture(1, 64, 1, 16'h3800, cap);
      wait_dsp(800);
      tr.we   = 1'b0;
      tr.addr = REG_LOOP_GAIN;
      cfg_reset_during(tr, 2);
      check(tr.rdata === 32'h3800, $sformatf("LOOP_GAIN read cut by a cfg reset gave 0x%08h", tr.rdata));
      expect_read(REG_FB_DELAY, 32'h1040, "FB_DELAY after a cfg reset");
      expect_bits(REG_STATUS, 32'h7, 32'h2, "STATUS after a cfg reset (no dsp reset seen, still busy)");
      complete_capture(cap, 1'b0);

      // An access in the first cycle after a cfg reset ends
      cfg_reset_pulse(CFG_RESET_MIN);
      master_immediate = 1'b1;
      reg_write(REG_FB_DELAY, 32'h0000_0123);
      fb_delay_register = 16'h0123;
      expect_read(REG_FB_DELAY, 32'h0000_0123, "FB_DELAY written in the first cycle after a cfg reset");
      cfg_reset_pulse(CFG_RESET_MIN);
      master_immediate = 1'b1;
      check_time_read("TIME in the first cycle after a cfg reset");

      // Acknowledged write held into a cfg reset, reg_req dropped around the release
      note($sformatf("held acknowledge over a cfg reset, reg_req dropped in cycles -1 to %0d from the release",
                     DROP_AFTER_RELEASE));
      for (int drop = -1; drop <= DROP_AFTER_RELEASE; drop++)
        ack_held_over_reset(1'b1, drop);

      // Write raised at the start of a cfg reset and withdrawn at its release
      performed = 0;
      for (int start = -1; start <= 1; start++)
        withdrawn_at_cfg_release(start, performed);
      note($sformatf("writes withdrawn at a cfg reset release: %0d of 3 performed", performed));

      // CF_SWITCH cut at every cfg cycle. A second performance would move
      // SWITCH_STAMP past the real switch, which shows in the codes.
      reg_write(REG_CF_SWITCH, 32'h1);
      length = cfg_cycles(last_transfer.end_cycle - last_transfer.req_cycle) + 2;
      check_switch_stamp(last_transfer, "reference CF_SWITCH", stamp);
      record_switch(stamp);
      note($sformatf("cfg reset sweeps over %0d cfg cycles", length + 3));
      for (int offset = -2; offset <= length; offset++) begin
        for (int c = 0; c < CHANNELS; c++)
          load_row(c, (offset % 2 == 0) ? 2 : 1);
        tr.we    = 1'b1;
        tr.addr  = REG_CF_SWITCH;
        tr.wdata = rand32();
        cfg_reset_during(tr, offset);
        check_switch_stamp(tr, $sformatf("CF_SWITCH cut by a cfg reset at offset %0d", offset), stamp);
        record_switch(stamp);
        wait_dsp(20);
      end
      expect_bits(REG_STATUS, 32'h5, 32'h0, "STATUS after the CF_SWITCH sweep");

      // CAP_CMD cut at every cfg cycle. A second performance would set CMD_REFUSED.
      for (int offset = -2; offset <= length; offset++) begin
        tr.we    = 1'b1;
        tr.addr  = REG_CAP_CMD;
        tr.wdata = 32'((offset + 2) % CHANNELS);
        cap.channel = (offset + 2) % CHANNELS;
        cfg_reset_during(tr, offset);
        cap.command = tr;
        capture_accepted(cap);
        wait_dsp(60);
        expect_bits(REG_STATUS, 32'h5, 32'h0,
                    $sformatf("STATUS after CAP_CMD cut by a cfg reset at offset %0d", offset));
        expect_read(REG_CAP_CMD, 32'(cap.channel), "CAP_CMD after a cut command");
        if (offset < length) begin
          dsp_reset_and_wait(DSP_RESET_MIN);
          wait_cfg(1);
          reg_write(REG_STATUS, 32'h1);
        end
      end
      complete_capture(cap, 1'b0);

      // Results read held by the top BIST, withdrawn during a cfg reset, and
      // a new request raised in the first cycle after that reset
      reg_write(REG_BIST_CTRL, 32'h1);
      expect_bits(REG_STATUS, 32'h40, 32'h40, "BIST_BUSY before the withdrawn results read");
      tr.we    = 1'b0;
      tr.addr  = result_addr(1, 9) + 16'h4;
      tr.wdata = '0;
      master_abandon = 1'b1;
      cfg_reset_during(tr, 6);
      master_abandon = 1'b0;
      check(!tr.acked, "results read withdrawn during a cfg reset was acknowledged");
      master_immediate = 1'b1;
      expect_read(REG_ID, ID_VALUE, "ID read raised after a cfg reset that withdrew a waiting results read");
      check_time_read("TIME after the withdrawn results read");

      // Results SRAM left at zero by the top BIST
      for (int w = 0; w < 128; w++) begin
        results_mem[w]   = '0;
        results_known[w] = 1'b1;
      end

      check_datapath();
    endtask

    // ========================================================================
    // Combined reset test
    // ========================================================================
    task test_reset_both();
      int           request_mark;
      transfer_t    tr;
      logic [31:0]  value;
      int           length;
      int           kind;
      int           old_epoch;
      string        where;

      bench_start();
      for (int c = 0; c < CHANNELS; c++) begin
        smp_mode[c] = SMP_BURST;
        program_row(c, 4, neighbour_row());
        load_row(c, 4);
      end
      switch_sets();
      check_time_read("reference TIME read");
      length = cfg_cycles(last_transfer.end_cycle - last_transfer.req_cycle) + 2;

      for (int offset = 0; offset <= length; offset++) begin
        for (int variant = 0; variant < 2; variant++) begin
          kind = (offset + variant) % 3;
          reg_write(REG_LOOP_GAIN, 32'h0000_1111);
          reg_write(REG_STATUS, 32'h1);
          tr.we    = kind != 0;
          tr.addr  = kind == 0 ? REG_TIME : (kind == 1 ? REG_FB_DELAY : REG_CAP_CMD);
          tr.wdata = kind == 1 ? 32'h0000_3333 : 32'h2;
          master_abandon = 1'b1;
          request_mark = request_count;
          fork
            reg_transfer(tr);
            begin
              wait_request(request_mark);
              if (offset > 0)
                wait_cfg(offset);
              both_reset(variant);
            end
          join
          master_abandon = 1'b0;
          old_epoch = reset_release_cycles[reset_release_cycles.size() - 2];
          if (tr.acked && kind == 0 && !in_window(int'(tr.rdata) + old_epoch + 3, tr))
            fail($sformatf("TIME read acknowledged before both resets gave %0d, outside its transfer", tr.rdata));

          // Access in the first cycle after the later release
          master_immediate = 1'b1;
          where = $sformatf("after both resets (offset %0d, variant %0d)", offset, variant);
          expect_read(REG_FB_DELAY, 32'h0, {"FB_DELAY ", where});
          expect_read(REG_STATUS, 32'h1, {"STATUS ", where});
          expect_read(REG_LOOP_GAIN, 32'h4000, "LOOP_GAIN after both resets");
          check_time_read("TIME after both resets");
        end
      end

      check_datapath();
    endtask

    // ========================================================================
    // Shared resource test
    // ========================================================================
    task test_contention();
      capture_t    cap;
      capture_t    refused;
      logic [31:0] value;
      int          load_cycle;

      bench_start();
      for (int c = 0; c < CHANNELS; c++) begin
        smp_mode[c] = SMP_TONES;
        program_row(c, 1, mild_row());
        program_row(c, 2, neighbour_row());
        load_row(c, 1);
      end
      switch_sets();
      for (int c = 0; c < CHANNELS; c++)
        if (c != 1)
          load_row(c, 2);
      fb_mode = FB_RANDOM;
      set_delay(300, 1);

      // LOAD and CF_SWITCH while channel 1 captures
      capture_command(1, cap);
      cap.channel = 1;
      load_row(1, 2);
      load_cycle = last_transfer.ack_cycle;
      switch_sets();
      capture_accepted(cap);
      note($sformatf("LOAD acknowledged at capture word %0d, switch at capture word %0d",
                     load_cycle - cap.u0, cycle_of_time(last_switch_stamp) - cap.u0));

      // BIST and capture requests during the correlation are refused
      reg_write(REG_BIST_CTRL, 32'h1);
      expect_bits(REG_STATUS, 32'h46, 32'h06, "STATUS after BIST_CTRL during a correlation");
      expect_read(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a refused start");
      reg_write(REG_STATUS, 32'h4);
      for (int c = 1; c < CHANNELS; c += 2) begin
        reg_write(channel_addr(c, CH_BIST), 32'h1);
        expect_bits(REG_STATUS, 32'h6, 32'h6, $sformatf("STATUS after channel %0d BIST start in a correlation", c));
        expect_read(channel_addr(c, CH_BIST), 32'h0, $sformatf("channel %0d BIST after a refused start", c));
        expect_bits(channel_addr(c, CH_STATUS), 32'h14, 32'h0,
                    $sformatf("channel %0d STATUS after a refused BIST start", c));
        reg_write(REG_STATUS, 32'h4);
      end
      capture_command(2, refused);
      expect_bits(REG_STATUS, 32'h6, 32'h6, "STATUS after CAP_CMD during a correlation");
      reg_write(REG_STATUS, 32'h4);

      // COMMIT and LOAD on the captured channel during the correlation
      program_row(1, 5, random_row());
      load_row(1, 5);

      // Results read against correlator writes
      complete_capture_reading(cap);

      // Second capture on channel 3 with a switch during its correlation
      start_capture(3, 20, 3, 16'h4000, cap);
      wait_dsp(300);
      for (int c = 0; c < CHANNELS; c++)
        load_row(c, c == 1 ? 5 : 1);
      switch_sets();
      complete_capture_reading(cap);

      // BIST runs normally once the correlator is idle
      reg_write(REG_BIST_CTRL, 32'h1);
      expect_bits(REG_STATUS, 32'h44, 32'h40, "STATUS after BIST_CTRL with the correlator idle");

      check_datapath();
    endtask

    // ========================================================================
    // Run one test
    // ========================================================================
    task run();
      int seed;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", dsp_period))
        dsp_period = 0.8138;
      prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
      void'(rand32());
      cfg_phase = 0.5 + real'(rand32() % 7000) / 1000.0;
      $display("INFO  test %s seed %0d dsp_clk period %0.4f ns", test_name, seed, dsp_period);

      for (int c = 0; c < CHANNELS; c++) begin
        smp_mode[c]     = SMP_OFF;
        burst_left[c]   = 0;
        burst_on[c]     = 1'b0;
        tone_index[c]   = 0;
        staging_mask[c] = '0;
        for (int r = 0; r < 64; r++) begin
          sram_rows[c][r] = '0;
          row_known[c][r] = 1'b0;
        end
      end
      for (int w = 0; w < 128; w++) begin
        results_mem[w]   = '0;
        results_known[w] = 1'b0;
      end
      build_tones();

      dsp_reset_hold = 64;
      cfg_rst_n      = 1'b0;
      dsp_rst_n      = 1'b0;

      clocks_start = 1'b1;

      fork
        dsp_process();
        cfg_monitor();
      join_none

      case (test_name)
        "workload":     begin cycle_budget = 60000;  test_workload();     end
        "datapath":     begin cycle_budget = 80000;  test_datapath();     end
        "coefficients": begin cycle_budget = 200000; test_coefficients(); end
        "corr_align":   begin cycle_budget = 120000; test_corr_align();   end
        "corr_access":  begin cycle_budget = 120000; test_corr_access();  end
        "bist":         begin cycle_budget = 80000;  test_bist();         end
        "bist_fault":   begin cycle_budget = 20000;  test_bist_fault();   end
        "reset_dsp":    begin cycle_budget = 120000; test_reset_dsp();    end
        "reset_commit": begin cycle_budget = 250000; test_reset_commit(); end
        "reset_cfg":    begin cycle_budget = 120000; test_reset_cfg();    end
        "reset_both":   begin cycle_budget = 120000; test_reset_both();   end
        "contention":   begin cycle_budget = 120000; test_contention();   end
        default:        fail($sformatf("unknown test '%s'", test_name));
      endcase
      wait_dsp(4);
      finish_bench();
    endtask

  endclass

  // =========================================================================
  // Main
  // =========================================================================
  dpd_bench bench;

  initial begin
    bench = new();
    bench.run();
  end

  // The clocks toggle in module processes: the simulator does not wake the
  // design's clock-gate latches on a signal that a class method writes.
  initial begin
    wait (clocks_start);
    fork
      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
      begin
        #(cfg_phase);
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

endmodule
