# ---------------------------------------------------------------------------
# partition_clock.tcl   Partition register arrivals against the top's mean
# ---------------------------------------------------------------------------

# Mean register clock arrival of the partition behind its clock pin, from
# the clock table written beside its timing view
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

# Arrival at a pin, midway between early and late, as the port budgets count
proc pin_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(dsp_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 962 "No dsp_clk arrival at [get_full_name $pin] at the $corner corner."
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc partition_clock_pins { } {
  return [get_pins -of_objects [get_cells -filter "ref_name == dpd_channel" *] -filter "name == dsp_clk"]
}
