# ---------------------------------------------------------------------------
# equiv_eco2_bad.sed   ECO 2 write enable on the wrong decode polarity
# ---------------------------------------------------------------------------

# The equivalence check of the ECO 2 partition must fail on this case, given
# to the compared copy of its final netlist. The spare NAND that forms the
# DAC_FORMAT write enable takes the inverted word 12 decode, so every write
# to another word loads the register and a write to word 12 does not.
/ spare_g12_nand2 (/,/;/s/\.B(eco2_format_select)/.B(eco2_format_select_n)/
