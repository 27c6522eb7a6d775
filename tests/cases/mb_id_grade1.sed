# ---------------------------------------------------------------------------
# mb_id_grade1.sed   Derivative reads grade 1's ID
# ---------------------------------------------------------------------------

# The derivative's part_id test must fail on this case: ID reads
# 0x4450_4401, so firmware takes the part for grade 1.
s/^\(    localparam logic \[31:0\] ID_VALUE *= \)32'h4450_4D01;/\132'h4450_4401;/
