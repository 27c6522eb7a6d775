# ---------------------------------------------------------------------------
# xcheck_rb_rdata_high.sed   Partition rb_rdata bit 3 register loaded with 1
# ---------------------------------------------------------------------------

# The reset checks of the partition and of the top must fail on this case,
# given as CHANNEL_NETLIST_EDIT: the register behind rb_rdata[3] takes 1 on
# every edge, reset or not, so rb_rdata is known but not 0 while rb_ack is
# low.
/\\u_regs\/rb_rdata\[3\]\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(1'b1)/
