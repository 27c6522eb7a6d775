// ---------------------------------------------------------------------------
// dpd_schedule_tb.sv   Correlation schedule and results after long delays
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module dpd_schedule_tb;
  import dpd_model_pkg::*;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam logic [15:0] REG_STATUS     = 16'h0004;
  localparam logic [15:0] REG_CAP_CMD    = 16'h0008;
  localparam logic [15:0] REG_FB_DELAY   = 16'h000C;
  localparam logic [15:0] REG_LOOP_GAIN  = 16'h0010;
  localparam logic [15:0] REG_CMD_STAMP  = 16'h0024;
  localparam logic [15:0] REG_DONE_STAMP = 16'h0028;
  localparam logic [15:0] REG_RESULTS    = 16'h8000;

  localparam int ST_CORR_BUSY            = 1;
  localparam int ST_CMD_REFUSED          = 2;
  localparam int ST_RESULT_HALF          = 3;
  localparam int ST_RESULT_VALID         = 4;
  localparam int ST_CAP_GAP              = 5;

  // =========================================================================
  // Bench constants
  // =========================================================================
  localparam int  CAPTURES               = 4;
  localparam int  MAX_CYCLES             = 1 << 17;
  localparam int  CYCLE_BUDGET           = 110000;
  localparam real CFG_PERIOD             = 8.0;
  localparam real CFG_SKEW               = 1.0;
  localparam int  DSP_RESET_CYCLES       = 120;
  localparam int  CFG_RESET_CYCLES       = 10;
  localparam int  TRANSFER_TIMEOUT       = 300;
  localparam int  SCHEDULE_MIN           = 3844;
  localparam int  GRAM_CLOCKS            = 2560;
  localparam int  CORR_LIMIT             = 4200;
  localparam int  DC_LARGEST             = 2800;
  localparam int  BUSY_MARGIN            = 2000;
  localparam int  WORD_REPORTS           = 8;
  localparam int  ERROR_REPORTS          = 60;

  // Capture plan
  localparam int          PLAN_CHANNEL [CAPTURES] = '{0, 1, 2, 3};
  localparam int          PLAN_DC      [CAPTURES] = '{100, 2800, 4095, 2700};
  localparam int          PLAN_DO      [CAPTURES] = '{0, 1, 2, 3};
  localparam logic [15:0] PLAN_GAIN    [CAPTURES] = '{16'h4000, 16'h3800, 16'h4800, 16'h3000};

  // =========================================================================
  // Clocks and pins
  // =========================================================================
  real          dsp_period    = 0.8138;
  real          cfg_phase     = 3.3;
  logic         dsp_clk       = 1'b0;
  logic         cfg_clk       = 1'b0;

  logic         dsp_rst_n     = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic [3:0]   smp_valid     = '0;
  logic [255:0] smp_data      = '0;
  logic         fb_valid      = 1'b0;
  logic [63:0]  fb_data       = '0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [19:0]  scan_in       = '0;

  wire  [3:0]   dac_valid;
  wire  [223:0] dac_code;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [19:0]  scan_out;

  dpd_top dut (
    .dsp_clk   (dsp_clk),
    .cfg_clk   (cfg_clk),
    .dsp_rst_n (dsp_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .dac_valid (dac_valid),
    .dac_code  (dac_code),
    .fb_valid  (fb_valid),
    .fb_data   (fb_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out));

  // =========================================================================
  // Bench state
  // =========================================================================
  // Port cycle u starts at rising edge u of dsp_clk
  logic [255:0]    smp_log [MAX_CYCLES];
  logic [63:0]     fb_log  [MAX_CYCLES];
  int              cycle         = -1;
  int              release_cycle = -1;

  int              error_count   = 0;
  int              seed          = 1;
  longint unsigned prng_state    = 64'h9E37_79B9_7F4A_7C15;

  typedef struct {
    int          req_cycle;
    int          ack_cycle;
  } transfer_t;

  typedef struct {
    int          index;
    int          channel;
    int          dc;
    int          doff;
    logic [15:0] gain;
    int          half;
    int          cmd_stamp;
    int          u0;
    transfer_t   command;
  } capture_t;

  transfer_t       last_transfer;
  logic [63:0]     expected [RESULT_WORDS];
  int              corr_log [CAPTURES];

  // =========================================================================
  // Reporting
  // =========================================================================
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == ERROR_REPORTS)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_bench();
    $display("INFO  cycles %0d errors %0d", cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================
  function automatic logic [31:0] rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[47:16];
  endfunction

  // Reset, samples and feedback, one step per port cycle
  task automatic dsp_driver();
    logic [255:0] samples;
    logic [63:0]  feedback;
    forever begin
      @(posedge dsp_clk);
      cycle++;
      #(dsp_period * 0.2);
      if (cycle >= CYCLE_BUDGET) begin
        fail($sformatf("watchdog: no end after %0d dsp_clk cycles", CYCLE_BUDGET));
        finish_bench();
      end

      if (cycle == DSP_RESET_CYCLES)
        release_cycle = cycle;
      dsp_rst_n = (cycle >= DSP_RESET_CYCLES);

      for (int i = 0; i < 8; i++)
        samples[32*i +: 32] = rand32();
      for (int i = 0; i < 2; i++)
        feedback[32*i +: 32] = rand32();
      smp_valid      = 4'hF;
      smp_data       = samples;
      fb_valid       = 1'b1;
      fb_data        = feedback;
      smp_log[cycle] = samples;
      fb_log[cycle]  = feedback;
    end
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) begin
      @(posedge cfg_clk);
      #(CFG_SKEW);
    end
  endtask

  // TIME(u) = u - r - 3, r being the cycle that first drives dsp_rst_n high
  function automatic int cycle_of_time(int value);
    return value + release_cycle + 3;
  endfunction

  function automatic bit in_transfer(int u, transfer_t tr);
    return u >= tr.req_cycle - 1 && u <= tr.ack_cycle + 1;
  endfunction

  // =========================================================================
  // Register master
  // =========================================================================
  task automatic wait_ack(logic level, string what);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      wait_cfg(1);
      waited++;
      if (waited > TRANSFER_TIMEOUT) begin
        fail($sformatf("reg_ack not %0b within %0d cfg_clk cycles (%s)", level, TRANSFER_TIMEOUT, what));
        finish_bench();
      end
    end
  endtask

  task automatic transfer(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    string what;
    what = $sformatf("%s of 0x%04h", we ? "write" : "read", addr);
    wait_cfg(1);
    wait_ack(1'b0, {what, ", before the request"});

    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = we ? wdata : rand32();
    reg_req   = 1'b1;
    last_transfer.req_cycle = cycle;
    wait_cfg(1);
    wait_ack(1'b1, what);

    last_transfer.ack_cycle = cycle;
    rdata                   = reg_rdata;
    reg_req   = 1'b0;
    reg_addr  = 16'(rand32());
    reg_wdata = rand32();
    wait_cfg(1);
    wait_ack(1'b0, {what, ", after the request fell"});
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, '0, data);
  endtask

  // =========================================================================
  // Expected results
  // =========================================================================
  function automatic void compute_expected(capture_t cap);
    dpd_channel_model channel_model;
    dpd_corr_model    correlator;
    logic [127:0]     words   [CAPTURE_WORDS];
    logic [63:0]      aligned [CAPTURE_WORDS];
    int               t;
    bit               cross_live;

    channel_model = new();
    correlator    = new();
    for (int k = 0; k < CAPTURE_WORDS; k++) begin
      t          = cap.u0 + k;
      words[k]   = channel_model.capture_word(1'b1, smp_log[t][64*cap.channel +: 64]);
      t          = cap.u0 + cap.dc + k;
      aligned[k] = fb_align(fb_log[t], fb_log[t + 1], 2'(cap.doff));
    end
    correlator.run(words, aligned, cap.gain);

    cross_live = 1'b0;
    for (int w = 0; w < RESULT_WORDS; w++) begin
      expected[w] = correlator.result[w];
      if (w >= PHASES * GRAM_PASSES && expected[w] != '0)
        cross_live = 1'b1;
    end
    check(cross_live, $sformatf("bench: capture %0d has no non-zero cross term", cap.index));
  endfunction

  // =========================================================================
  // Capture and correlation
  // =========================================================================
  task automatic start_capture(int index, output capture_t cap);
    logic [31:0] value;

    cap.index   = index;
    cap.channel = PLAN_CHANNEL[index];
    cap.dc      = PLAN_DC[index];
    cap.doff    = PLAN_DO[index];
    cap.gain    = PLAN_GAIN[index];
    cap.half    = index % 2;

    // Delay and gain
    reg_write(REG_FB_DELAY, 32'((cap.doff << 12) | cap.dc));
    reg_write(REG_LOOP_GAIN, {16'h0, cap.gain});
    reg_read(REG_FB_DELAY, value);
    check(value[13:0] === 14'((cap.doff << 12) | cap.dc),
          $sformatf("capture %0d: FB_DELAY reads 0x%08h for Dc %0d Do %0d", index, value, cap.dc, cap.doff));
    reg_read(REG_LOOP_GAIN, value);
    check(value[15:0] === cap.gain,
          $sformatf("capture %0d: LOOP_GAIN reads 0x%08h, written 0x%04h", index, value, cap.gain));

    // Command, then its stamp
    reg_write(REG_CAP_CMD, 32'(cap.channel));
    cap.command = last_transfer;
    reg_read(REG_CMD_STAMP, value);
    cap.cmd_stamp = int'(value);
    cap.u0        = cycle_of_time(cap.cmd_stamp + 4);
    check(in_transfer(cycle_of_time(cap.cmd_stamp), cap.command),
          $sformatf("capture %0d: CMD_STAMP %0d maps to cycle %0d, outside the CAP_CMD write (%0d to %0d)",
                    index, cap.cmd_stamp, cycle_of_time(cap.cmd_stamp), cap.command.req_cycle,
                    cap.command.ack_cycle));

    reg_read(REG_STATUS, value);
    if (value[ST_CMD_REFUSED] !== 1'b0 || value[ST_CORR_BUSY] !== 1'b1) begin
      fail($sformatf("capture %0d: STATUS 0x%08h after the command, %s", index, value,
                     "expected CORR_BUSY set and CMD_REFUSED clear"));
      finish_bench();
    end
  endtask

  // Polls STATUS until CORR_BUSY falls. A correlation still busy BUSY_MARGIN
  // cycles past its limit ends the run.
  task automatic wait_idle(capture_t cap, int limit, output transfer_t last_busy,
                           output transfer_t first_idle);
    logic [31:0] value;
    last_busy = cap.command;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[ST_CORR_BUSY] === 1'b0) begin
        first_idle = last_transfer;
        return;
      end
      last_busy = last_transfer;
      if (cycle - cap.command.req_cycle > limit + BUSY_MARGIN) begin
        fail($sformatf("capture %0d: CORR_BUSY still high %0d cycles after the command",
                       cap.index, cycle - cap.command.req_cycle));
        finish_bench();
      end
    end
  endtask

  task automatic check_schedule(capture_t cap);
    transfer_t   last_busy;
    transfer_t   first_idle;
    logic [31:0] value;
    int          done_stamp;
    int          done_cycle;
    int          corr_cycles;
    int          lowest;
    int          highest;

    lowest  = SCHEDULE_MIN + ((cap.dc + 1 > GRAM_CLOCKS) ? cap.dc + 1 - GRAM_CLOCKS : 0);
    highest = CORR_LIMIT + ((cap.dc > DC_LARGEST) ? cap.dc - DC_LARGEST : 0);
    wait_idle(cap, highest, last_busy, first_idle);

    // Stamps
    reg_read(REG_CMD_STAMP, value);
    check(int'(value) == cap.cmd_stamp,
          $sformatf("capture %0d: CMD_STAMP moved from %0d to %0d", cap.index, cap.cmd_stamp, value));
    reg_read(REG_DONE_STAMP, value);
    done_stamp  = int'(value);
    done_cycle  = cycle_of_time(done_stamp);
    corr_cycles = done_stamp - cap.cmd_stamp;
    corr_log[cap.index] = corr_cycles;
    $display("INFO  capture %0d channel %0d Dc %0d Do %0d gain 0x%04h: corr_cycles %0d, allowed %0d to %0d",
             cap.index, cap.channel, cap.dc, cap.doff, cap.gain, corr_cycles, lowest, highest);

    check(done_cycle >= last_busy.req_cycle - 2 && done_cycle <= first_idle.ack_cycle + 1,
          $sformatf("capture %0d: DONE_STAMP %0d maps to cycle %0d, but CORR_BUSY was high at %0d and low by %0d",
                    cap.index, done_stamp, done_cycle, last_busy.req_cycle, first_idle.ack_cycle));
    check(corr_cycles >= lowest,
          $sformatf("capture %0d: corr_cycles %0d below the schedule's %0d for Dc %0d Do %0d",
                    cap.index, corr_cycles, lowest, cap.dc, cap.doff));
    check(corr_cycles <= highest,
          $sformatf("capture %0d: corr_cycles %0d above the limit of %0d for Dc %0d Do %0d",
                    cap.index, corr_cycles, highest, cap.dc, cap.doff));

    // Status of the finished correlation
    reg_read(REG_STATUS, value);
    check(value[ST_CORR_BUSY] === 1'b0 && value[ST_RESULT_VALID] === 1'b1 &&
          value[ST_RESULT_HALF] === 1'(cap.half) && value[ST_CAP_GAP] === 1'b0 &&
          value[ST_CMD_REFUSED] === 1'b0,
          $sformatf("capture %0d: STATUS 0x%08h, expected %s %0d, CAP_GAP 0, CMD_REFUSED 0", cap.index, value,
                    "CORR_BUSY 0, RESULT_VALID 1, RESULT_HALF", cap.half));
    reg_read(REG_CAP_CMD, value);
    check(value[1:0] === 2'(cap.channel),
          $sformatf("capture %0d: CAP_CMD reads channel %0d, expected %0d", cap.index, value[1:0], cap.channel));
  endtask

  task automatic check_results(capture_t cap);
    logic [15:0] addr;
    logic [31:0] low;
    logic [31:0] high;
    int          wrong;

    // A correlation that ends too early can finish before the feedback
    // window has been driven, so wait for its last word first.
    wait (cycle > cap.u0 + cap.dc + CAPTURE_WORDS + 1);
    compute_expected(cap);

    wrong = 0;
    for (int w = 0; w < RESULT_WORDS; w++) begin
      addr = REG_RESULTS + 16'(cap.half * 32'h200) + 16'(w * 8);
      reg_read(addr, low);
      reg_read(addr + 16'd4, high);
      if ({high, low} !== expected[w]) begin
        wrong++;
        if (wrong <= WORD_REPORTS)
          fail($sformatf("capture %0d (Dc %0d Do %0d): half %0d word %0d (pass %0d phase %0d) reads 0x%016h, %s",
                         cap.index, cap.dc, cap.doff, cap.half, w, w / PHASES, w % PHASES, {high, low},
                         $sformatf("expected 0x%016h", expected[w])));
      end
    end
    if (wrong > 0)
      fail($sformatf("capture %0d: %0d of %0d result words wrong", cap.index, wrong, RESULT_WORDS));
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    capture_t    cap;
    logic [31:0] value;
    real         offset;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", dsp_period))
      dsp_period = 0.8138;
    prng_state = prng_state ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(rand32());

    // Move cfg_clk by half a dsp_clk period when its first rising edge
    // would fall within 100 ps of a dsp_clk rising edge.
    cfg_phase = 2.5 + real'(rand32() % 3000) / 1000.0;
    offset    = cfg_phase - dsp_period / 2.0;
    offset    = offset - dsp_period * $floor(offset / dsp_period);
    if (offset < 0.1 || offset > dsp_period - 0.1)
      cfg_phase = cfg_phase + dsp_period / 2.0;
    $display("INFO  seed %0d dsp_clk period %0.4f ns cfg_clk phase %0.3f ns", seed, dsp_period, cfg_phase);

    // Clocks and reset
    fork
      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
      begin
        #(cfg_phase);
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
      dsp_driver();
    join_none

    wait_cfg(CFG_RESET_CYCLES);
    cfg_rst_n = 1'b1;
    wait (release_cycle >= 0);
    wait_cfg(6);

    reg_read(REG_STATUS, value);
    check(value === 32'h0000_0001, $sformatf("STATUS 0x%08h after reset, expected 0x00000001", value));

    // Captures
    for (int i = 0; i < CAPTURES; i++) begin
      start_capture(i, cap);
      check_schedule(cap);
      check_results(cap);
    end

    $display("INFO  corr_cycles %0d %0d %0d %0d", corr_log[0], corr_log[1], corr_log[2], corr_log[3]);
    wait_cfg(2);
    finish_bench();
  end

endmodule
