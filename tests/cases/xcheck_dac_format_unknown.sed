# ---------------------------------------------------------------------------
# xcheck_dac_format_unknown.sed   ECO 2 DAC_FORMAT flop fed by an open net
# ---------------------------------------------------------------------------

# The reset check of the partition must fail on this case, given as
# CHANNEL_NETLIST_EDIT on the ECO 2 netlist: the D pin of the spare flop
# that holds DAC_FORMAT goes to a net with no driver, so the reset never
# clears it and the read of word 0x0c returns X in bit 0.
/^ wire eco2_format_next;$/a\
 wire eco2_format_open;
/ spare_g07_flop (/,/;/s/\.D(eco2_format_next)/.D(eco2_format_open)/
