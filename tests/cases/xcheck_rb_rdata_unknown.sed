# ---------------------------------------------------------------------------
# xcheck_rb_rdata_unknown.sed   Partition rb_rdata bit 9 loaded with X
# ---------------------------------------------------------------------------

# The reset check of the partition must fail on this case: the register
# behind rb_rdata[9] takes X on every edge, reset or not. It is a partition
# netlist edit (CHANNEL_NETLIST_EDIT).
/\\u_regs\/rb_rdata\[9\]\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(1'bx)/
