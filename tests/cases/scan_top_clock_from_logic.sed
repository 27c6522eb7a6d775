# ---------------------------------------------------------------------------
# scan_top_clock_from_logic.sed   Top chain 19 flop clocked by an AND gate
# ---------------------------------------------------------------------------

# The scan trace of the top must fail on this case: the clock pin of
# u_reg_port/wdata_pin[7] is driven by the AND2 cell _17047_, which may not
# stand on a clock path.
/\\u_reg_port\/wdata_pin\[7\]\$_DFF_P_ /,/;/s/\.CLK([^)]*)/.CLK(_04188_)/
