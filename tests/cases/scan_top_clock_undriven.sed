# ---------------------------------------------------------------------------
# scan_top_clock_undriven.sed   Top chain 19 flop on an undriven clock net
# ---------------------------------------------------------------------------

# The scan trace of the top must fail on this case: the clock pin of
# u_reg_port/wdata_pin[7] is on a net that nothing drives, so its clock
# cannot be traced to an input.
/\\u_reg_port\/wdata_pin\[7\]\$_DFF_P_ /,/;/s/\.CLK([^)]*)/.CLK(clock_cut)/
