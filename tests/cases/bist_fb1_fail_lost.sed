# ---------------------------------------------------------------------------
# bist_fb1_fail_lost.sed   Fail flag of feedback SRAM 1 held at 0
# ---------------------------------------------------------------------------

# The BIST fault run must fail on this case: the engine of feedback SRAM 1
# never sets its fail flag, so its stuck cell goes unreported.
/\\u_bist_seq\/u_fb1_bist\/fail\$_SDFFE_PP0P_ /,/;/s/\.D([^)]*)/.D(1'b0)/
