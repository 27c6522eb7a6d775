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
proc partition_mean_insertion { corner } {
  set file [open $::env(CHANNEL_VIEWS)/dpd_channel_$corner.clock]
  set lines [split [string trim [read $file]] \n]
  close $file
  lassign [lindex $lines end] name registers mean
  if { $name ne $corner || ![string is double -strict $mean] } {
    utl::error FLW 961 "No mean insertion for the $corner corner in the partition's clock table."
  }
  return $mean
}

proc pin_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(dsp_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 962 "No dsp_clk arrival at [get_full_name $pin] at the $corner corner."
  }
  return [expr { ($early + $late) / 2.0 }]
}

# The layout SDC brings the mean-arrival procedures that its port budgets use.
read_sdc $::env(TOP_SDC)
set insertion [partition_mean_insertion slow]
set trial_args [lsearch -all -inline -not -exact $::env(CTS_ARGS) -latency_as_skew]
clock_tree_synthesis {*}$trial_args
estimate_parasitics -placement

set ::clock_tree_built 1
set top_mean [mean_clock_arrival dsp_clk slow]
set ::partition_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dpd_channel" *] -filter "name == dsp_clk"] {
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
