// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv   Four-state reset check of control and read data outputs
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// ===========================================================================
// Subsystem top
// ===========================================================================

module reset_xcheck_tb;

  localparam realtime DSP_PERIOD         = 0.8138;
  localparam realtime CFG_PERIOD         = 8.0;
  localparam int      DSP_RESET_CYCLES   = 40;
  localparam int      CFG_RESET_CYCLES   = 4;
  localparam int      OVERLAP_CFG_CYCLES = 6;
  localparam int      DSP_SETTLE_CYCLES  = 8;
  localparam int      CFG_SETTLE_CYCLES  = 4;
  localparam int      DSP_CHECK_CYCLES   = 2000;
  localparam int      READ_TIMEOUT       = 64;
  localparam int      ERROR_LIMIT        = 20;

  // -------------------------------------------------------------------------
  // Stimulus and the device
  // -------------------------------------------------------------------------

  logic         dsp_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         dsp_rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         reg_req = 1'b0;
  logic [15:0]  reg_addr = 16'h0000;
  logic [3:0]   dac_valid;
  logic [223:0] dac_code;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  dpd_top u_dut (
    .dsp_clk   (dsp_clk),
    .cfg_clk   (cfg_clk),
    .dsp_rst_n (dsp_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .smp_valid (4'b0),
    .smp_data  (256'b0),
    .dac_valid (dac_valid),
    .dac_code  (dac_code),
    .fb_valid  (1'b0),
    .fb_data   (64'b0),
    .reg_req   (reg_req),
    .reg_we    (1'b0),
    .reg_addr  (reg_addr),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (20'b0),
    .scan_out  (scan_out)
  );

  // Partition outputs that stay inside the top
  wire [3:0] rb_ack   = {u_dut.u_ch3.rb_ack, u_dut.u_ch2.rb_ack,
                         u_dut.u_ch1.rb_ack, u_dut.u_ch0.rb_ack};
  wire [3:0] cap_busy = {u_dut.u_ch3.cap_busy, u_dut.u_ch2.cap_busy,
                         u_dut.u_ch1.cap_busy, u_dut.u_ch0.cap_busy};
  wire [127:0] rb_rdata = {u_dut.u_ch3.rb_rdata, u_dut.u_ch2.rb_rdata,
                           u_dut.u_ch1.rb_rdata, u_dut.u_ch0.rb_rdata};

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  // The seed sets the phase of cfg_clk against dsp_clk, and which reset is
  // asserted and released first.

  realtime cfg_phase;
  bit      dsp_first_in;
  bit      dsp_first_out;

  always #(DSP_PERIOD / 2) dsp_clk = !dsp_clk;

  initial begin
    cfg_phase     = CFG_PERIOD * ($urandom_range(999) / 1000.0);
    dsp_first_in  = $urandom_range(1);
    dsp_first_out = $urandom_range(1);
    #(cfg_phase);
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // -------------------------------------------------------------------------
  // Reset sequence
  // -------------------------------------------------------------------------
  // Both resets overlap by the minimum of six cfg_clk cycles, which also
  // covers the minimum length of each. The reset pins are unknown until
  // then, so that no register is cleared before the sequence starts.

  realtime dsp_low_at;
  realtime cfg_low_at;
  realtime dsp_high_at;
  realtime cfg_high_at;
  bit      dsp_released;
  bit      cfg_released;

  task automatic assert_dsp();
    @(negedge dsp_clk);
    dsp_rst_n  = 1'b0;
    dsp_low_at = $realtime;
  endtask

  task automatic assert_cfg();
    @(negedge cfg_clk);
    cfg_rst_n  = 1'b0;
    cfg_low_at = $realtime;
  endtask

  task automatic release_dsp();
    @(negedge dsp_clk);
    while ($realtime - dsp_low_at < DSP_RESET_CYCLES * DSP_PERIOD) begin
      @(negedge dsp_clk);
    end
    dsp_rst_n    = 1'b1;
    dsp_high_at  = $realtime;
    dsp_released = 1'b1;
  endtask

  task automatic release_cfg();
    @(negedge cfg_clk);
    while ($realtime - cfg_low_at < CFG_RESET_CYCLES * CFG_PERIOD) begin
      @(negedge cfg_clk);
    end
    cfg_rst_n    = 1'b1;
    cfg_high_at  = $realtime;
    cfg_released = 1'b1;
  endtask

  initial begin
    repeat (4 + $urandom_range(12)) @(posedge cfg_clk);

    if (dsp_first_in) begin
      assert_dsp();
      repeat ($urandom_range(4)) @(posedge dsp_clk);
      assert_cfg();
    end else begin
      assert_cfg();
      repeat ($urandom_range(4)) @(posedge dsp_clk);
      assert_dsp();
    end

    #(OVERLAP_CFG_CYCLES * CFG_PERIOD);
    if (dsp_first_out) begin
      release_dsp();
      release_cfg();
    end else begin
      release_cfg();
      release_dsp();
    end

    $display("dsp_rst_n low for %0.1f dsp_clk cycles, cfg_rst_n low for %0.2f cfg_clk cycles, overlap %0.2f cfg_clk cycles",
             (dsp_high_at - dsp_low_at) / DSP_PERIOD, (cfg_high_at - cfg_low_at) / CFG_PERIOD,
             (min_time(dsp_high_at, cfg_high_at) - max_time(dsp_low_at, cfg_low_at)) / CFG_PERIOD);
    $display("%s asserted first, %s released first, cfg_clk phase %0.3f ns",
             dsp_first_in ? "dsp_rst_n" : "cfg_rst_n", dsp_first_out ? "dsp_rst_n" : "cfg_rst_n", cfg_phase);
  end

  function automatic realtime min_time(realtime a, realtime b);
    return a < b ? a : b;
  endfunction

  function automatic realtime max_time(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  // Outputs are sampled on the falling edge of their own clock, from a few
  // cycles after the release of their domain's reset until the reads below.
  // Until then the bench makes no access, so the acknowledges stay low and
  // the read data must be 0, not only known.

  int unsigned dsp_cycle;
  int unsigned cfg_cycle;
  int unsigned dsp_checks;
  int unsigned cfg_checks;
  int unsigned failures;
  string       first_failure [string];
  bit          reading;

  function automatic void report_wrong(string name, string value, string expected, string clock_name,
                                       int unsigned cycle);
    failures++;
    if (!first_failure.exists(name)) begin
      first_failure[name] = $sformatf("%s cycle %0d after release", clock_name, cycle);
    end
    if (failures <= ERROR_LIMIT) begin
      $error("%s = %s in %s cycle %0d after release, expected %s", name, value, clock_name, cycle, expected);
    end
  endfunction

  always @(posedge dsp_clk) begin
    if (dsp_released) begin
      dsp_cycle++;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_released) begin
      cfg_cycle++;
    end
  end

  always @(negedge dsp_clk) begin
    if (dsp_released && dsp_cycle >= DSP_SETTLE_CYCLES && !reading) begin
      dsp_checks++;
      if ($isunknown(dac_valid)) begin
        report_wrong("dac_valid", $sformatf("%b", dac_valid), "known", "dsp_clk", dsp_cycle);
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (dac_valid[channel] === 1'b0 && $isunknown(dac_code[56*channel +: 56])) begin
          report_wrong($sformatf("dac_code[%0d +: 56]", 56 * channel),
                       $sformatf("%h", dac_code[56*channel +: 56]), "known", "dsp_clk", dsp_cycle);
        end
      end
      if ($isunknown(rb_ack)) begin
        report_wrong("u_ch3..u_ch0 rb_ack", $sformatf("%b", rb_ack), "known", "dsp_clk", dsp_cycle);
      end
      if ($isunknown(cap_busy)) begin
        report_wrong("u_ch3..u_ch0 cap_busy", $sformatf("%b", cap_busy), "known", "dsp_clk", dsp_cycle);
      end
      if (rb_rdata !== '0) begin
        report_wrong("u_ch3..u_ch0 rb_rdata", $sformatf("%h", rb_rdata), "0", "dsp_clk", dsp_cycle);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_released && cfg_cycle >= CFG_SETTLE_CYCLES && !reading) begin
      cfg_checks++;
      if ($isunknown(reg_ack)) begin
        report_wrong("reg_ack", $sformatf("%b", reg_ack), "known", "cfg_clk", cfg_cycle);
      end
      if (reg_rdata !== '0) begin
        report_wrong("reg_rdata", $sformatf("%h", reg_rdata), "0", "cfg_clk", cfg_cycle);
      end
    end
  end

  // -------------------------------------------------------------------------
  // DAC_FORMAT reads
  // -------------------------------------------------------------------------
  // Offset 0x030 of every channel window reads 0 after reset in every
  // release, as DAC_FORMAT cleared by the reset or as an unmapped word.
  // Each read is one transfer of the register port, in every cycle of which
  // reg_rdata must be exactly 0, the acknowledge included.

  task automatic read_format(int channel);
    logic [15:0] address;
    logic [31:0] data;
    int          ack_cycle;
    bit          done;

    address = 16'h1030 + 16'h1000 * channel;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_req  = 1'b1;

    for (int read_cycle = 1; read_cycle <= READ_TIMEOUT && !done; read_cycle++) begin
      @(negedge cfg_clk);
      if ($isunknown(reg_ack)) begin
        report_wrong($sformatf("reg_ack in the %h read", address), $sformatf("%b", reg_ack), "known",
                     "cfg_clk", cfg_cycle);
      end
      if (reg_rdata !== '0) begin
        report_wrong($sformatf("reg_rdata in the %h read", address), $sformatf("%h", reg_rdata), "0",
                     "cfg_clk", cfg_cycle);
      end
      if (reg_req && reg_ack === 1'b1) begin
        ack_cycle = read_cycle;
        data      = reg_rdata;
        reg_req   = 1'b0;
      end else if (!reg_req && reg_ack === 1'b0) begin
        done = 1'b1;
      end
    end

    if (ack_cycle != 0) begin
      $display("read of %h: reg_ack in cfg_clk cycle %0d after reg_req, reg_rdata %h", address, ack_cycle, data);
    end
    if (!done) begin
      reg_req = 1'b0;
      report_wrong($sformatf("reg_ack in the %h read", address), $sformatf("%b", reg_ack),
                   ack_cycle == 0 ? "high" : "low after reg_req falls", "cfg_clk", cfg_cycle);
    end
  endtask

  // -------------------------------------------------------------------------
  // Result
  // -------------------------------------------------------------------------

  initial begin
    wait (dsp_released && cfg_released);
    wait (dsp_cycle >= DSP_CHECK_CYCLES);
    @(negedge cfg_clk);
    reading = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      read_format(channel);
    end
    @(negedge dsp_clk);

    $display("checked %0d dsp_clk and %0d cfg_clk cycles after release", dsp_checks, cfg_checks);
    foreach (first_failure[name]) begin
      $display("  %s first wrong in %s", name, first_failure[name]);
    end
    if (dsp_checks == 0 || cfg_checks == 0) begin
      $error("XCHECK FAIL: no cycle was checked");
    end else if (failures != 0) begin
      $error("XCHECK FAIL: %0d wrong samples", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(20us);
    $error("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule

// ===========================================================================
// Channel partition
// ===========================================================================
// rst_n comes from the top's distribution register, which is unknown until
// the top's reset synchronizer has filled, so it starts unknown here too.

module reset_xcheck_channel_tb;

  localparam realtime    DSP_PERIOD       = 0.8138;
  localparam int         DSP_RESET_CYCLES = 40;
  localparam int         SETTLE_CYCLES    = 4;
  localparam int         CHECK_CYCLES     = 2000;
  localparam int         READ_CYCLES      = 16;
  localparam logic [7:0] FORMAT_INDEX     = 8'h0c;
  localparam int         ERROR_LIMIT      = 20;

  // -------------------------------------------------------------------------
  // Stimulus and the device
  // -------------------------------------------------------------------------

  logic         dsp_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         rb_req = 1'b0;
  logic [7:0]   rb_addr = 8'h00;
  logic         dac_valid;
  logic [55:0]  dac_code;
  logic         rb_ack;
  logic [31:0]  rb_rdata;
  logic [127:0] cap_rdata;
  logic         cap_busy;
  logic [3:0]   scan_out;

  dpd_channel u_dut (
    .dsp_clk   (dsp_clk),
    .rst_n     (rst_n),
    .smp_valid (1'b0),
    .smp_data  (64'b0),
    .dac_valid (dac_valid),
    .dac_code  (dac_code),
    .rb_req    (rb_req),
    .rb_we     (1'b0),
    .rb_addr   (rb_addr),
    .rb_wdata  (32'b0),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata),
    .cf_switch (1'b0),
    .cap_start (1'b0),
    .cap_ren   (1'b0),
    .cap_raddr (8'b0),
    .cap_rdata (cap_rdata),
    .cap_busy  (cap_busy),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out)
  );

  always #(DSP_PERIOD / 2) dsp_clk = !dsp_clk;

  // -------------------------------------------------------------------------
  // Reset sequence
  // -------------------------------------------------------------------------

  bit released;

  initial begin
    repeat (4 + $urandom_range(12)) @(posedge dsp_clk);
    @(negedge dsp_clk);
    rst_n = 1'b0;
    repeat (DSP_RESET_CYCLES) @(negedge dsp_clk);
    rst_n    = 1'b1;
    released = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  // rb_req stays low until the read below, so rb_rdata must be 0, not only
  // known.

  int unsigned cycle;
  int unsigned checks;
  int unsigned failures;
  string       first_failure [string];
  bit          reading;

  function automatic void report_wrong(string name, string value, string expected);
    failures++;
    if (!first_failure.exists(name)) begin
      first_failure[name] = $sformatf("dsp_clk cycle %0d after release", cycle);
    end
    if (failures <= ERROR_LIMIT) begin
      $error("%s = %s in dsp_clk cycle %0d after release, expected %s", name, value, cycle, expected);
    end
  endfunction

  always @(posedge dsp_clk) begin
    if (released) begin
      cycle++;
    end
  end

  always @(negedge dsp_clk) begin
    if (released && cycle >= SETTLE_CYCLES && !reading) begin
      checks++;
      if ($isunknown(dac_valid)) begin
        report_wrong("dac_valid", $sformatf("%b", dac_valid), "known");
      end
      if (dac_valid === 1'b0 && $isunknown(dac_code)) begin
        report_wrong("dac_code", $sformatf("%h", dac_code), "known");
      end
      if ($isunknown(rb_ack)) begin
        report_wrong("rb_ack", $sformatf("%b", rb_ack), "known");
      end
      if (rb_rdata !== '0) begin
        report_wrong("rb_rdata", $sformatf("%h", rb_rdata), "0");
      end
      if ($isunknown(cap_busy)) begin
        report_wrong("cap_busy", $sformatf("%b", cap_busy), "known");
      end
    end
  end

  // -------------------------------------------------------------------------
  // DAC_FORMAT read
  // -------------------------------------------------------------------------
  // Word 0x0c reads 0 after reset in every release. Where DAC_FORMAT exists
  // the reset clears it, and elsewhere the word is unmapped. rb_ack must
  // pulse once within READ_CYCLES, and rb_rdata must be exactly 0 in every
  // cycle of the read, the acknowledge included.

  task automatic read_format();
    int unsigned acks;
    int unsigned ack_cycle;
    logic [31:0] data;

    @(negedge dsp_clk);
    reading = 1'b1;
    rb_req  = 1'b1;
    rb_addr = FORMAT_INDEX;

    for (int read_cycle = 1; read_cycle <= READ_CYCLES; read_cycle++) begin
      @(negedge dsp_clk);
      rb_req  = 1'b0;
      rb_addr = 8'h00;
      if ($isunknown(rb_ack)) begin
        report_wrong("rb_ack in the word 0x0c read", $sformatf("%b", rb_ack), "known");
      end
      if (rb_rdata !== '0) begin
        report_wrong("rb_rdata in the word 0x0c read", $sformatf("%h", rb_rdata), "0");
      end
      if (rb_ack === 1'b1) begin
        acks++;
        ack_cycle = read_cycle;
        data      = rb_rdata;
      end
    end

    if (acks == 1) begin
      $display("read of word 0x0c: rb_ack in dsp_clk cycle %0d after rb_req, rb_rdata %h", ack_cycle, data);
    end else begin
      report_wrong("rb_ack pulses in the word 0x0c read", $sformatf("%0d", acks), "1");
    end
  endtask

  // -------------------------------------------------------------------------
  // Result
  // -------------------------------------------------------------------------

  initial begin
    wait (released && cycle >= CHECK_CYCLES);
    read_format();
    @(negedge dsp_clk);

    $display("checked %0d dsp_clk cycles after release", checks);
    foreach (first_failure[name]) begin
      $display("  %s first wrong in %s", name, first_failure[name]);
    end
    if (checks == 0) begin
      $error("XCHECK FAIL: no cycle was checked");
    end else if (failures != 0) begin
      $error("XCHECK FAIL: %0d wrong samples", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(20us);
    $error("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule
