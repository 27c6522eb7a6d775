# ---------------------------------------------------------------------------
# scan_top_cfg_flop_on_dsp.sed   Top cfg_clk chain flop moved to dsp_clk
# ---------------------------------------------------------------------------

# The scan shift of the top must fail on this case: one flop of chain 19,
# the cfg_clk chain, is clocked by dsp_clk. The clock trace of the chain
# reports it as a clock mismatch.
/\\u_reg_port\/wdata_pin\[3\]\$_DFF_P_ /,/;/s/\.CLK([^)]*)/.CLK(dsp_clk)/
