# ---------------------------------------------------------------------------
# cts_repair.tcl   Partition pins timed on the tree again, then repair
# ---------------------------------------------------------------------------

# The latency set for the tree builder would keep each partition pin ideal.
unset_clock_latency [get_pins $::partition_clock_pins]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1
set top_mean [mean_clock_arrival dsp_clk slow]
set insertion [partition_mean_insertion slow]
foreach name $::partition_clock_pins {
  set arrival [pin_arrival [get_pins $name] slow]
  puts [format "Partition clock %s: registers at %.1f ps against the top's mean %.1f ps (SS)" $name \
    [expr { $arrival + $insertion }] $top_mean]
}

source $::env(GRADE1_POST_CTS_TCL)
