# ---------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the top with its partitions
# ---------------------------------------------------------------------------

# Settings come from the environment (mk/flat.mk). With FLAT_STEP=estimate
# the script only turns the placed top into a netlist and estimated
# parasitics, and the timing session follows in a fresh process.

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc finish { } {
  set label "mode [setting FLAT_MODE] corner [setting FLAT_CORNER]"
  if { [setting FLAT_STAGE final] ne "final" } {
    append label ", ESTIMATE"
  }
  if { [setting FLAT_STEP] eq "estimate" } {
    if { [llength $::failures] } {
      puts "FLAT TIMING FAIL (placed top): [llength $::failures] failure(s)"
      exit 1
    }
    exit 0
  }
  if { [llength $::failures] } {
    puts "FLAT TIMING FAIL ($label): [llength $::failures] failure(s)"
    exit 1
  }
  puts "FLAT TIMING PASS ($label)"
  exit 0
}

proc need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    fail "$what is missing ($path)"
    finish
  }
  return $path
}

proc names { objects } {
  return [lmap object $objects { get_full_name $object }]
}

set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
# The standalone timer takes its threads from the command line.
if { [info commands set_thread_count] ne "" } {
  set_thread_count [setting FLAT_THREADS 4]
}

# ---------------------------------------------------------------------------
# Liberty of one corner
# ---------------------------------------------------------------------------

# An ICG whose enable or test enable is held at 1 passes no rising edge in
# the timer, because its clock arcs carry a when condition. A run-time copy
# of each register library drops that condition, so that the gated
# registers stay timed in shift mode.
proc read_corner_liberty { corner work } {
  set library [file join $::platform lib NLDM]
  file mkdir [file join $work liberty]
  foreach vt { LVT RVT SLVT } {
    foreach group { AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                    SIMPLE_%_nldm_211120.lib.gz } {
      read_liberty [file join $library asap7sc7p5t_[string map [list % ${vt}_$corner] $group]]
    }
    set source [file join $library asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set copy [file join $work liberty [file tail $source]]
    set handle [open $source]
    set text [read $handle]
    close $handle
    set handle [open $copy w]
    puts -nonewline $handle [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    close $handle
    read_liberty $copy
  }
  # Typical views only; they stand in at every corner.
  foreach sram { fakeram7_64x256 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 } {
    read_liberty [file join $library $sram.lib]
  }
}

# ---------------------------------------------------------------------------
# Placed top: netlist and estimated parasitics
# ---------------------------------------------------------------------------

if { [setting FLAT_STEP] eq "estimate" } {
  set work [file normalize [setting FLAT_WORK]]
  file mkdir $work
  read_lef [need_file [file join $platform lef asap7_tech_1x_201209.lef] "technology LEF"]
  foreach lef { asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                fakeram_256x64 fakeram7_128x64 } {
    read_lef [file join $platform lef $lef.lef]
  }
  read_lef [need_file [setting FLAT_CHANNEL_LEF] "partition LEF"]
  read_corner_liberty SS $work
  read_liberty [need_file [setting FLAT_CHANNEL_LIB] "partition Liberty"]
  read_def [need_file [setting FLAT_TOP_DEF] "placed top DEF"]

  # The flow's own wire model of the top, clock wires on M5 included
  set ::env(PLATFORM_DIR) $platform
  source [need_file [setting FLAT_TOP_PARASITICS] "top parasitics settings"]
  set ::clock_tree_built 0
  source [need_file [setting FLAT_TOP_SDC] "top SDC"]
  estimate_parasitics -placement -spef_file [setting FLAT_TOP_SPEF]
  write_verilog [setting FLAT_TOP_NETLIST]
  puts "Placed top [setting FLAT_TOP_DEF]: [llength [get_cells *]] instances"
  puts "  netlist     [setting FLAT_TOP_NETLIST]"
  puts "  parasitics  [setting FLAT_TOP_SPEF] (estimated from placement)"
  finish
}

# ---------------------------------------------------------------------------
# Flat netlist and parasitics
# ---------------------------------------------------------------------------

set corner  [setting FLAT_CORNER SS]
set mode    [setting FLAT_MODE func]
set stage   [setting FLAT_STAGE final]
set work    [file normalize [setting FLAT_WORK]]
set report  [file join $work timing_${mode}_$corner.rpt]
file mkdir $work

set top_netlist     [need_file [setting FLAT_TOP_NETLIST] "top netlist"]
set top_spef        [need_file [setting FLAT_TOP_SPEF] "top parasitics"]
set channel_netlist [need_file [setting FLAT_CHANNEL_NETLIST] "partition netlist"]
set channel_spef    [need_file [setting FLAT_CHANNEL_SPEF] "partition parasitics"]
set sdc             [need_file [setting FLAT_SDC] "SDC of mode $mode"]

if { $stage eq "final" } {
  set inputs "routed top and partitions, extracted parasitics"
} else {
  set inputs "ESTIMATE: placed top with parasitics estimated from placement, routed partitions"
}
puts "Flat timing, mode $mode, corner $corner: $inputs"
puts "  top        $top_netlist"
puts "             $top_spef"
puts "  partition  $channel_netlist"
puts "             $channel_spef"

read_corner_liberty $corner $work
read_verilog $top_netlist
read_verilog $channel_netlist
link_design dpd_top

set partitions [get_cells -filter "ref_name == dpd_channel" *]
if { [llength $partitions] != 4 } {
  fail "expected 4 partition instances of dpd_channel, found [llength $partitions]"
}
puts [format "Linked %d instances, partitions %s" [llength [get_cells -hierarchical *]] [names $partitions]]

read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $channel_spef
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------

# The top's SDC holds every clock, port budget and crossing. The partitions'
# own SDC adds only its SRAM derate inside, which is repeated here for the
# partitions' memories.
set ::clock_tree_built [expr { $stage eq "final" }]
source $sdc

set partition_srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $partition_srams
set_timing_derate -late  -cell_delay 1.10 $partition_srams

# Before the top's clock tree is built, every clock stays ideal, which
# takes the top's tree as balanced to the partitions' trees.
if { $stage eq "final" } {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Report sections
# ---------------------------------------------------------------------------

set report_handle [open $report w]
puts $report_handle "Flat timing, mode $mode, corner $corner: $inputs"

proc section { title body } {
  puts $::report_handle "\n[string repeat = 75]\n$title\n[string repeat = 75]"
  if { [catch { uplevel 1 $body } result] } {
    puts $::report_handle $::errorInfo
    fail "$title: $result"
    return ""
  }
  if { $result eq "" } {
    fail "$title: nothing was reported"
  }
  return $result
}

proc to_report { command } {
  uplevel 1 [list with_output_to_variable ::report_text $command]
  puts $::report_handle $::report_text
}

proc path_line { path } {
  return [format "%9.2f ps  %s -> %s (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
}

proc worst_path { delay args } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

set path_fields { -fields { slew cap input_pins } -format full_clock_expanded -digits 2 }

# Parasitics
section "Parasitics" {
  with_output_to_variable annotation { report_parasitic_annotation }
  puts $report_handle $annotation
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  puts [format "  parasitics: %s unannotated drivers of the flat netlist" $unannotated]
  set annotation
}

# Worst slack
set worst_slack {}
foreach { delay check } { max setup min hold } {
  section "Worst $check" {
    set path [worst_path $delay]
    if { $path eq "" } {
      error "no constrained path"
    }
    dict set worst_slack $check [get_property $path slack]
    puts "  worst $check [path_line $path]"
    to_report [list report_checks -path_delay $delay -group_path_count 1 {*}$path_fields]
    set path
  }
}

# Paths across the partition boundary
section "Partition boundary" {
  set lines {}
  foreach partition $partitions {
    set name [get_full_name $partition]
    set input_pins  [get_pins -of_objects $partition -filter "direction == input && name != dsp_clk"]
    set output_pins [get_pins -of_objects $partition -filter "direction == output"]
    foreach { side pins } [list in $input_pins out $output_pins] {
      foreach { delay check } { max setup min hold } {
        set path [worst_path $delay -through $pins]
        if { $path eq "" } {
          error "no path $side of $name for $check"
        }
        lappend lines [format "  %-5s %-3s %-5s %s" $name $side $check [path_line $path]]
      }
    }
  }
  puts "  worst paths across the partition boundary:"
  puts [join $lines \n]
  puts $report_handle [join $lines \n]

  foreach { delay check } { max setup min hold } {
    set pins [get_pins -of_objects $partitions -filter "name != dsp_clk"]
    to_report [list report_checks -path_delay $delay -through $pins -group_path_count 1 {*}$path_fields]
  }
  set lines
}

# Paths ending inside each partition, to hold against its own sign-off
section "Partition endpoints" {
  set lines {}
  set data_pins [all_registers -data_pins]
  foreach partition $partitions {
    set name [get_full_name $partition]
    set endpoints {}
    foreach pin $data_pins {
      if { [string match $name/* [get_full_name $pin]] } {
        lappend endpoints $pin
      }
    }
    foreach { delay check } { max setup min hold } {
      set path [worst_path $delay -to $endpoints]
      if { $path eq "" } {
        error "no $check path ends in $name"
      }
      lappend lines [format "  %-5s %-5s %s" $name $check [path_line $path]]
    }
  }
  puts "  worst paths ending inside each partition:"
  puts [join $lines \n]
  puts $report_handle [join $lines \n]
  set lines
}

# Clock arrival by level
proc arrival_group { pins } {
  set early {}
  set late {}
  foreach pin $pins {
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if { $minimum eq "" || $maximum eq "" || abs($maximum) > 1e6 } continue
    lappend early $minimum
    lappend late $maximum
  }
  if { ![llength $early] } {
    return {}
  }
  set mean [expr { ([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early]) }]
  return [list [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
}

proc in_partition { pin } {
  return [regexp {^u_ch[0-9]+/} [get_full_name $pin]]
}

# Without a tree at the top, each partition's tree is measured from its
# clock pin, by a clock of its own on the first buffers there. They get
# 20 ps of slew, about what the partition's own sign-off sees behind its
# port driver, in place of the unbuffered top net's.
set design_clocks [all_clocks]
set partition_clock ""
if { $stage ne "final" } {
  set roots {}
  foreach partition $partitions {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $partition]/dsp_clk]] {
      if { [get_property $pin direction] eq "input" } {
        lappend roots $pin
      }
    }
  }
  set_assigned_transition -rise -fall 20 $roots
  set period [get_property [get_clocks dsp_clk] period]
  set partition_clock [create_clock -name partition_tree -period $period $roots]
  set_propagated_clock [get_clocks partition_tree]
}

section "Clock insertion and skew" {
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
  set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
  set lines {}
  foreach clock $design_clocks {
    set clock_name [get_name $clock]
    set registers [all_registers -clock $clock -clock_pins]
    if { $clock_name eq "dsp_clk" && $partition_clock ne "" } {
      lappend registers {*}[all_registers -clock [get_clocks partition_tree] -clock_pins]
    }
    set groups {}
    foreach pin $registers {
      dict lappend groups [expr { [in_partition $pin] ? "partition registers" : "top registers" }] $pin
    }
    if { $clock_name eq "dsp_clk" } {
      foreach pin $sram_pins {
        dict lappend groups [expr { [in_partition $pin] ? "partition SRAM clocks" : "top SRAM clocks" }] $pin
      }
    }
    set all_early {}
    set all_late {}
    dict for { label pins } $groups {
      if { $stage ne "final" && ![string match partition* $label] } {
        lappend lines [format "  %-8s %-22s %6d pins  ideal, no tree yet" $clock_name $label [llength $pins]]
        continue
      }
      set figures [arrival_group $pins]
      if { ![llength $figures] } {
        error "$clock_name: no arrival at the $label"
      }
      lassign $figures count early late mean
      lappend all_early $early
      lappend all_late $late
      lappend lines [format "  %-8s %-22s %6d pins  insertion %7.2f to %7.2f ps, mean %7.2f, spread %6.2f ps" \
        $clock_name $label $count $early $late $mean [expr { $late - $early }]]
    }
    if { [llength $all_early] } {
      lappend lines [format "  %-8s %-22s spread across levels %6.2f ps" $clock_name "all" \
        [expr { [tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early] }]]
    }
    if { $stage eq "final" } {
      to_report [list report_clock_skew -clock $clock -digits 2]
    }
  }
  if { $stage ne "final" } {
    lappend lines "  timing used ideal clocks; partition insertion counts from each partition's clock pin"
  }
  puts "  clock arrival (insertion delay) by level:"
  puts [join $lines \n]
  puts $report_handle [join $lines \n]
  set lines
}

close $report_handle

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# Each part has its own limit on the worst slack (FLAT_SETUP_LIMIT and
# FLAT_HOLD_LIMIT, ps): 0 for grade 1's 1.0 and ECO 1 and for grade 2, and
# the targets of +10 ps and +3 ps for revision B, ECO 2 and the derivative.
dict for { check slack } $worst_slack {
  set name FLAT_[string toupper $check]_LIMIT
  set limit [setting $name]
  if { ![string is double -strict $limit] } {
    fail "$name is not set to a slack in ps ('$limit')"
    continue
  }
  if { $slack < $limit } {
    fail [format "worst %s slack %.2f ps is under the part's limit of %+.2f ps" $check $slack $limit]
  } else {
    puts [format "  worst %s slack %.2f ps meets the part's limit of %+.2f ps" $check $slack $limit]
  }
}
puts "Report: $report"
if { $stage ne "final" } {
  puts "Inputs: $inputs"
}
finish
