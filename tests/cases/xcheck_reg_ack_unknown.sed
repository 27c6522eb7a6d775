# ---------------------------------------------------------------------------
# xcheck_reg_ack_unknown.sed   reg_ack register loaded with unknown data
# ---------------------------------------------------------------------------

# The reset check of the top must fail on this case: the register behind
# reg_ack takes X on every edge, reset or not.
/\\u_reg_port\/reg_ack\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(1'bx)/
