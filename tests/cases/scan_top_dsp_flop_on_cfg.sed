# ---------------------------------------------------------------------------
# scan_top_dsp_flop_on_cfg.sed   Top dsp_clk chain flop moved to cfg_clk
# ---------------------------------------------------------------------------

# The scan shift of the top must fail on this case: one flop of a top
# dsp_clk chain is clocked by cfg_clk, so its chain mixes the two clocks,
# which the clock trace reports as a clock mismatch.
/\\u_top_regs\/cmd_stamp\[20\]\$_SDFFE_PP0P_ /,/;/s/\.CLK([^)]*)/.CLK(cfg_clk)/
