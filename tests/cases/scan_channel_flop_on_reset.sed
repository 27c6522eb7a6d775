# ---------------------------------------------------------------------------
# scan_channel_flop_on_reset.sed   Partition chain flop clocked by rst_n
# ---------------------------------------------------------------------------

# The scan trace of the partition, and of the top with the edited partition
# in all four places, must fail on this case, given as CHANNEL_NETLIST_EDIT:
# the clock pin of u_regs/wdata[6] comes from the input rst_n, which is no
# clock input.
/\\u_regs\/wdata\[6\]\$_DFF_P_ /,/;/s/\.CLK([^)]*)/.CLK(rst_n)/
