# ---------------------------------------------------------------------------
# mb_capture_march_short.sed   Capture March over 160 words
# ---------------------------------------------------------------------------

# The derivative's bank_bist test must fail on this case: the capture
# engine ends about 1,000 cycles before the coefficient engine, which still
# holds the channel's busy and done bits, so only a capture command late in
# the BIST shows it.
/^    dpd_mbist #($/,/^    ) u_mbist/s/^\(        \.WORDS *(\)256)/\1160)/
