# ---------------------------------------------------------------------------
# mb_row_upper.sed   Row field mixed with bits [15:8]
# ---------------------------------------------------------------------------

# The derivative's row_upper test must fail on this case: the row takes
# wdata[15:8] as well, which no write with zero upper bits shows.
s/^\(    assign row *= \)wdata\[7:0\];/\1wdata[7:0] ^ wdata[15:8];/
