# ---------------------------------------------------------------------------
# feedback_hold.tcl   Flat hold of the feedback inputs, with clock arrivals
# ---------------------------------------------------------------------------

# One corner a session (FEEDBACK_CORNER). Inputs come from the environment
# (mk/breakdown.mk): the routed top and partition netlists and parasitics
# of a sign-off run, and the top's functional SDC.

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc need_file { name } {
  set path [setting $name]
  if { $path eq "" || ![file readable $path] } {
    puts "FEEDBACK HOLD FAIL: $name is missing ($path)"
    exit 1
  }
  return $path
}

set corner   [setting FEEDBACK_CORNER FF]
set work     [file normalize [setting FEEDBACK_WORK]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
file mkdir $work

# ---------------------------------------------------------------------------
# Liberty of the corner
# ---------------------------------------------------------------------------

# The gated registers' clock arcs carry a when condition that the timer
# reads as no edge; the run-time copy drops it, as flat timing does.
set library [file join $platform lib NLDM]
foreach vt { LVT RVT SLVT } {
  foreach group { AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                  SIMPLE_%_nldm_211120.lib.gz } {
    read_liberty [file join $library asap7sc7p5t_[string map [list % ${vt}_$corner] $group]]
  }
  set source [file join $library asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set copy [file join $work [file tail $source]]
  set handle [open $source]
  set text [read $handle]
  close $handle
  set handle [open $copy w]
  puts -nonewline $handle [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
  close $handle
  read_liberty $copy
}
foreach sram { fakeram7_64x256 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 } {
  read_liberty [file join $library $sram.lib]
}

# ---------------------------------------------------------------------------
# Flat design
# ---------------------------------------------------------------------------

read_verilog [need_file FEEDBACK_TOP_NETLIST]
read_verilog [need_file FEEDBACK_CHANNEL_NETLIST]
link_design dpd_top
read_spef [need_file FEEDBACK_TOP_SPEF]
set partitions [get_cells -filter "ref_name == dpd_channel" *]
foreach partition $partitions {
  read_spef -path [get_full_name $partition] [need_file FEEDBACK_CHANNEL_SPEF]
}
set ::clock_tree_built 1
source [need_file FEEDBACK_SDC]
set partition_srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $partition_srams
set_timing_derate -late  -cell_delay 1.10 $partition_srams
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

proc summary { label pins } {
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set late  [lmap pin $pins { get_property $pin arrival_max_rise }]
  if { ![llength $early] || "" in $early || "" in $late } {
    puts "FEEDBACK HOLD FAIL: no clock arrival for $label"
    exit 1
  }
  puts [format "%-3s %-40s %5d  early %6.1f to %6.1f  late mean %6.1f ps" $::corner $label [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]]
}

set top_clocks {}
set partition_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [regexp {^u_ch[0-9]+/} [get_full_name $pin]] } {
    lappend partition_clocks $pin
  } else {
    lappend top_clocks $pin
  }
}
summary "top registers" $top_clocks
summary "partition registers" $partition_clocks
foreach partition $partitions {
  set name [get_full_name $partition]
  summary "$name/dsp_clk, first loads inside" \
    [get_pins -of_objects [get_nets $name/dsp_clk] -filter "direction == input"]
}
summary "feedback capture registers" [get_pins u_fb_capture/fb_*_pin*/CLK]
report_clock_latency -include_internal_latency
foreach { label name } [array get ::clock_arrival::chosen] {
  puts "$corner reference pin of [lindex [split $label ,] 0]: [lindex [split $label ,] 1]"
}

# ---------------------------------------------------------------------------
# Feedback inputs
# ---------------------------------------------------------------------------

set lines {}
foreach port [get_ports {fb_valid fb_data[*]}] {
  set path [lindex [find_timing_paths -from $port -path_delay min] 0]
  if { $path eq "" } {
    puts "FEEDBACK HOLD FAIL: no hold path from [get_full_name $port]"
    exit 1
  }
  lappend lines [list [get_property $path slack] [get_full_name $port] [get_full_name [get_property $path endpoint]]]
}
foreach line [lsort -real -index 0 $lines] {
  lassign $line slack port endpoint
  if { [incr shown] > 5 && $port ne "fb_valid" } {
    continue
  }
  puts [format "%-3s hold %7.2f ps  %s -> %s" $corner $slack $port $endpoint]
}
set worst [lindex [lsort -real -index 0 $lines] 0 1]
report_checks -from [get_ports $worst] -path_delay min -format full_clock_expanded -fields { cap slew input_pins } -digits 2
