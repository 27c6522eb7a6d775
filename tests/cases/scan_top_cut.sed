# ---------------------------------------------------------------------------
# scan_top_cut.sed   Top chain 17 cut from its scan input
# ---------------------------------------------------------------------------

# The scan shift of the top must fail on this case: scan_in[17] reaches no
# flop, and the chain trace stops there before any simulation.
s/(scan_in\[17\])/(1'b0)/
