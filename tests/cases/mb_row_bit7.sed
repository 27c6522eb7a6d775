# ---------------------------------------------------------------------------
# mb_row_bit7.sed   COMMIT and LOAD row without bit 7
# ---------------------------------------------------------------------------

# The derivative's bank_rows test must fail on this case: the channel
# decodes the row from wdata[6:0], so rows 128 to 255 land on rows 0 to 127.
s/^\(    assign row *= \)wdata\[7:0\];/\1{1'b0, wdata[6:0]};/
