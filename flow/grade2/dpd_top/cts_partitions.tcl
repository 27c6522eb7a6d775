# ---------------------------------------------------------------------------
# cts_partitions.tcl   Partition clock pins set by their mean insertion
# ---------------------------------------------------------------------------

source $::env(GRADE1_PRE_CTS_TCL)

# The tree builder starts each partition's branch early by the longest
# clock path of its timing view, while the partition's registers sit at a
# mean some 15 ps shorter at SS. They then lead the top's registers, and
# the flat timing counts the feedback inputs' budget from that earlier mean.
# A first tree shows where each partition pin lands. Each pin then gets the
# latency that puts its registers' mean at the top's mean arrival, and the
# stage's own tree builds that latency as skew.
source $::env(PARTITION_CLOCK_TCL)

# The layout SDC brings the mean-arrival procedures that its port budgets use.
read_sdc $::env(TOP_SDC)
set insertion [partition_mean_insertion slow]
set trial_args [lsearch -all -inline -not -exact $::env(CTS_ARGS) -latency_as_skew]
clock_tree_synthesis {*}$trial_args
estimate_parasitics -placement

set ::clock_tree_built 1
set top_mean [mean_clock_arrival dsp_clk slow]
set ::partition_clock_pins {}
foreach pin [partition_clock_pins] {
  set arrival [pin_arrival $pin slow]
  set latency [expr { $top_mean - $arrival - $insertion }]
  set_clock_latency $latency $pin
  lappend ::partition_clock_pins [get_full_name $pin]
  puts [format "Partition clock %s: pin %.1f ps + registers %.1f ps against the top's mean %.1f ps (SS): %+.1f ps" \
    [get_full_name $pin] $arrival $insertion $top_mean $latency]
}
set ::clock_tree_built 0
if { ![llength $::partition_clock_pins] } {
  utl::error FLW 963 "No partition clock pin on the tree."
}
