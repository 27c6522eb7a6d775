# ---------------------------------------------------------------------------
# xcheck_reg_rdata_high.sed   reg_rdata bit 12 register loaded with 1
# ---------------------------------------------------------------------------

# The reset check of the top must fail on this case: the register behind
# reg_rdata[12] takes 1 on every edge, reset or not, so reg_rdata is known
# but not 0 while reg_ack is low.
/\\u_reg_port\/reg_rdata\[12\]\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(1'b1)/
