# ---------------------------------------------------------------------------
# clock_table.tcl   Partition register clock arrivals at one corner
# ---------------------------------------------------------------------------
# Run once a corner, each in its own session, as the timing views are.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)

set corner $::env(CORNERS)
set ::clock_tree_built 1
set ::skip_port_driver 1
read_sdc $::env(CLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(CLOCK_SPEF)

# The top's tree balances each partition so that its registers' mean
# arrival meets the top's. Each register counts midway between its early
# and late arrival, as the port budgets do, with the pin driven at a 20 ps
# transition.
set_clock_latency -source 0 [all_clocks]
set_input_transition 20 [get_ports dsp_clk]
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks dsp_clk] -edge_triggered -clock_pins] {
  if { [get_property [$pin instance] is_macro] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    utl::error FLW 942 "No clock arrival at [get_full_name $pin]."
  }
  lappend arrivals [expr { ($early + $late) / 2.0 }]
}
if { ![llength $arrivals] } {
  utl::error FLW 943 "No register of dsp_clk in [[ord::get_db_block] getName]."
}

set mean    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set minimum [tcl::mathfunc::min {*}$arrivals]
set maximum [tcl::mathfunc::max {*}$arrivals]
set file [open $::env(CLOCK_TABLE) w]
puts $file "# Register clock arrivals at the $corner corner (ps), written by clock_table.tcl"
puts $file "corner\tregisters\tmean\tmin\tmax"
puts $file [format "%s\t%d\t%.1f\t%.1f\t%.1f" $corner [llength $arrivals] $mean $minimum $maximum]
close $file
puts [format "Register clock arrivals at %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner \
  [llength $arrivals] $mean $minimum $maximum]
