# ---------------------------------------------------------------------------
# mb_row_bit6.sed   COMMIT and LOAD row without bit 6
# ---------------------------------------------------------------------------

# The derivative's part_id test must fail on this case: row 100 lands on
# row 36, as it does on grade 1, so one of the two sets is overwritten.
s/^\(    assign row *= \)wdata\[7:0\];/\1{wdata[7], 1'b0, wdata[5:0]};/
