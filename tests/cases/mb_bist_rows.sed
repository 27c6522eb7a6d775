# ---------------------------------------------------------------------------
# mb_bist_rows.sed   Coefficient March over 64 rows
# ---------------------------------------------------------------------------

# The derivative's bank_bist test must fail on this case: the coefficient
# bank's engine runs over rows 0 to 63 alone, so rows 64 to 255 keep their
# sets and the March reaches every row in other cycles.
/^    dpd_mbist #($/,/^    ) u_mbist/s/^\(        \.WORDS *(\)256)/\164)/
