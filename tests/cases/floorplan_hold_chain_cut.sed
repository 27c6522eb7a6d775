# ---------------------------------------------------------------------------
# floorplan_hold_chain_cut.sed   Scan chain cut behind a hold cell
# ---------------------------------------------------------------------------

# The floorplan check of the derivative's final partition DEF must fail on
# this case, on scan_chains alone, and name net _03964_. Hold repair put
# hold2593 (HB2xp67) between the QN of u_coef_bank/square_coefs[58] (net
# _03964_) and the SI of u_lane1/square[0], flop 873 of chain 1. The hold
# cell's input leaves that net, as a repair that moved the load but never
# connected the delay cell would leave it, so chain 1 ends at _03964_ after
# 872 flops.
/^ *- _03964_ (/s/ ( hold2593 A )//
