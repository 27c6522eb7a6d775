# ---------------------------------------------------------------------------
# scan_top_se_low.sed   First flop of top chain 17 out of shift
# ---------------------------------------------------------------------------

# The scan shift of the top must fail on this case: the first flop of chain
# 17 takes its functional input during shift, so the chain loses the pattern.
# The chain still traces, so only the simulation sees it.
/\\u_top_regs\/done_stamp\[14\]\$_SDFFE_PP0P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
