# ---------------------------------------------------------------------------
# clock_arrivals.tcl   Clock arrivals at the partition's SRAMs and registers
# ---------------------------------------------------------------------------

# One corner a session (ARRIVAL_CORNER), so that no corner's delays leak
# into another's. Inputs come from the environment (mk/breakdown.mk).

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc need_file { name } {
  set path [setting $name]
  if { $path eq "" || ![file readable $path] } {
    puts "CLOCK ARRIVALS FAIL: $name is missing ($path)"
    exit 1
  }
  return $path
}

set corner   [setting ARRIVAL_CORNER SS]
set netlist  [need_file ARRIVAL_NETLIST]
set spef     [need_file ARRIVAL_SPEF]
set sdc      [need_file ARRIVAL_SDC]
set work     [file normalize [setting ARRIVAL_WORK]]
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
# Design
# ---------------------------------------------------------------------------

read_verilog $netlist
link_design dpd_channel
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" } {
    puts "CLOCK ARRIVALS FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

proc summary { label pins } {
  if { ![llength $pins] } {
    puts "CLOCK ARRIVALS FAIL: no pins for $label"
    exit 1
  }
  set values [lmap pin $pins { arrival $pin }]
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "%-5s %-44s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $::corner $label \
    [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

set registers [all_registers -edge_triggered -cells]
set register_names [lmap cell $registers { get_full_name $cell }]
set register_clocks {}
foreach cell $registers {
  if { ![string match fakeram* [get_property $cell ref_name]] } {
    lappend register_clocks {*}[get_pins -of_objects $cell -filter "name == CLK"]
  }
}
summary "all registers" $register_clocks

foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
  set name [get_full_name $sram]
  summary "$name/clk ([get_property $sram ref_name])" [get_pins $name/clk]

  # Registers whose data reach the SRAM's write data
  set sources {}
  set paths [find_timing_paths -to [get_pins $name/wd_in*] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    if { [get_property $start is_port] } {
      continue
    }
    set cell [get_cells -of_objects $start]
    if { [get_full_name $cell] in $::register_names } {
      lappend sources [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  summary "  registers into $name/wd_in" [lsort -unique $sources]

  # Slack into and out of the SRAM
  set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  puts [format "%-5s   slack into %s: setup %.1f ps, hold %.1f ps; from its outputs: setup %.1f ps" $::corner $name \
    [get_property [lindex [find_timing_paths -to $inputs -path_delay max] 0] slack] \
    [get_property [lindex [find_timing_paths -to $inputs -path_delay min] 0] slack] \
    [get_property [lindex [find_timing_paths -from $outputs -path_delay max] 0] slack]]

  # Clock path to the SRAM's pin
  set path [get_full_name [get_pins $name/clk]]
  set stages {}
  set net [get_nets -of_objects [get_pins $name/clk]]
  while { 1 } {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if { ![llength $drivers] } {
      break
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    lappend stages [format "%s (%s) %.1f" [get_full_name $cell] [get_property $cell ref_name] [arrival $driver]]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $input] != 1 } {
      break
    }
    set net [get_nets -of_objects $input]
  }
  puts "$corner   clock path to $path: [join [lreverse $stages] { -> }]"
}
