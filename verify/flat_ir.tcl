# ---------------------------------------------------------------------------
# flat_ir.tcl   Flat static drop from the supply bumps
# ---------------------------------------------------------------------------

# Settings come from the environment (mk/flat.mk). With FLAT_STEP=power the
# script only writes an estimate of each instance's power, for a run that
# has no workload power of its own.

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

proc finish { { label "" } } {
  set suffix [expr { $label eq "" ? "" : " ($label)" }]
  if { [llength $::failures] } {
    puts "FLAT IR FAIL$suffix: [llength $::failures] failure(s)"
    exit 1
  }
  puts "FLAT IR PASS$suffix"
  exit 0
}

proc need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    fail "$what is missing ($path)"
    finish
  }
  return $path
}

set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
if { [info commands set_thread_count] ne "" } {
  set_thread_count [setting FLAT_THREADS 4]
}
set work [file normalize [setting FLAT_WORK]]
file mkdir $work

# ---------------------------------------------------------------------------
# Power corner
# ---------------------------------------------------------------------------

# Power and drop are judged at the typical corner, as the sign-off power
# check does. Its supply comes from the Liberty's voltage map.
set power_corner TT
proc read_typical_liberty { } {
  set library [file join $::platform lib NLDM]
  foreach vt { LVT RVT SLVT } {
    foreach group { AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                    SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz } {
      read_liberty [file join $library asap7sc7p5t_[string map [list % ${vt}_$::power_corner] $group]]
    }
  }
  foreach sram { fakeram7_64x256 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 } {
    read_liberty [file join $library $sram.lib]
  }
  set handle [open [file join $library asap7sc7p5t_SEQ_RVT_${::power_corner}_nldm_220123.lib]]
  set text [read $handle]
  close $handle
  if { ![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> supply] } {
    error "no VDD in the voltage map of the $::power_corner Liberty"
  }
  return $supply
}

# ---------------------------------------------------------------------------
# Estimated power of each instance
# ---------------------------------------------------------------------------

# Without the workload's power, each instance gets the timer's vectorless
# power at the default activity, which is well above the workload's (64.8
# against 23.5 mW on an early partition layout).
if { [setting FLAT_STEP] eq "power" } {
  read_typical_liberty
  read_verilog [need_file [setting FLAT_TOP_NETLIST] "top netlist"]
  read_verilog [need_file [setting FLAT_CHANNEL_NETLIST] "partition netlist"]
  link_design dpd_top
  read_spef [need_file [setting FLAT_TOP_SPEF] "top parasitics"]
  set partitions [get_cells -filter "ref_name == dpd_channel" *]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [need_file [setting FLAT_CHANNEL_SPEF] "partition parasitics"]
  }
  set ::clock_tree_built [expr { [setting FLAT_STAGE final] eq "final" }]
  source [need_file [setting FLAT_SDC] "functional SDC"]

  report_power
  set leaf_cells {}
  foreach cell [get_cells -hierarchical *] {
    if { [get_property $cell ref_name] ne "dpd_channel" } {
      lappend leaf_cells $cell
    }
  }
  with_output_to_variable table [list report_power -instances $leaf_cells -digits 12]
  set output [setting FLAT_POWER]
  set handle [open $output w]
  puts $handle "instance\ttotal_w"
  set count 0
  foreach line [split $table \n] {
    if { [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
         && [string is double -strict $total] } {
      puts $handle "$name\t$total"
      incr count
    }
  }
  close $handle
  if { $count != [llength $leaf_cells] } {
    fail "power of $count of [llength $leaf_cells] instances was read back"
  }
  puts "Wrote the vectorless power of $count instances to $output"
  if { [llength $failures] } {
    finish "power estimate"
  }
  exit 0
}

# ---------------------------------------------------------------------------
# Flat layout: the top with each partition in place
# ---------------------------------------------------------------------------

# OpenROAD reads no DEF hierarchy, so the partition's cells, vias and supply
# wiring are copied into the top's DEF at each instance's origin, and its
# M6 supply pins become wires. Signal nets are left out, because the drop
# needs only the supply nets and each instance's power.
set top_def     [need_file [setting FLAT_TOP_DEF] "top DEF"]
set channel_def [need_file [setting FLAT_CHANNEL_DEF] "partition DEF"]
set bumps       [need_file [setting FLAT_BUMPS] "bump map"]
set power_source [setting FLAT_POWER_SOURCE workload]
if { $power_source eq "workload" } {
  need_file [setting FLAT_TOP_POWER] "top workload power"
  need_file [setting FLAT_CHANNEL_POWER] "partition workload power"
} else {
  need_file [setting FLAT_POWER] "estimated power"
}
set final_layout [expr { [setting FLAT_STAGE final] eq "final" }]

proc read_sections { path } {
  set handle [open $path]
  set sections {}
  set current ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|REGIONS|GROUPS|NONDEFAULTRULES)\s+\d+\s*;} $line -> name] } {
      set current $name
      continue
    }
    if { $current ne "" && [regexp "^END $current" $line] } {
      set current ""
      continue
    }
    if { $current eq "" } {
      dict lappend sections HEADER $line
    } else {
      dict lappend sections $current $line
    }
  }
  close $handle
  return $sections
}

# Splits a section into its statements, each from '-' to ';'.
proc statements { lines } {
  set found {}
  set statement ""
  foreach line $lines {
    append statement $line "\n"
    if { [regexp {;\s*$} $line] } {
      lappend found $statement
      set statement ""
    }
  }
  return $found
}

# Moves every point by the offset and renames the vias that are in map.
proc moved { text dx dy vias } {
  set tokens [regexp -all -inline {\S+} $text]
  set result {}
  for { set i 0 } { $i < [llength $tokens] } { incr i } {
    set token [lindex $tokens $i]
    if { $token eq "(" } {
      set x [lindex $tokens $i+1]
      set y [lindex $tokens $i+2]
      if { [string is integer -strict $x] } { set x [expr { $x + $dx }] }
      if { [string is integer -strict $y] } { set y [expr { $y + $dy }] }
      lappend result ( $x $y
      incr i 2
    } elseif { [dict exists $vias $token] } {
      lappend result [dict get $vias $token]
    } else {
      lappend result $token
    }
  }
  return [join $result " "]
}

set top     [read_sections $top_def]
set channel [read_sections $channel_def]

# Partition origins
set origins {}
foreach statement [statements [dict get $top COMPONENTS]] {
  if { [regexp {^\s*-\s+(\S+)\s+dpd_channel\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> name x y orient] } {
    if { $orient ne "N" } {
      fail "$name is placed $orient; only unmirrored partitions are copied"
      finish
    }
    dict set origins $name [list $x $y]
  }
}
if { [dict size $origins] != 4 } {
  fail "expected 4 instances of dpd_channel in the top DEF, found [dict size $origins]"
  finish
}

# Vias of the partition, renamed
set via_names {}
set vias {}
foreach statement [statements [dict get $top VIAS]] {
  lappend vias [string trimright $statement]
}
foreach statement [statements [dict get $channel VIAS]] {
  regexp {^\s*-\s+(\S+)} $statement -> name
  dict set via_names $name channel_$name
  lappend vias [string trimright [regsub {^(\s*-\s+)(\S+)} $statement "\\1channel_\\2"]]
}

# Components
set components {}
foreach statement [statements [dict get $top COMPONENTS]] {
  if { ![regexp {^\s*-\s+\S+\s+dpd_channel\s} $statement] } {
    lappend components [string trimright $statement]
  }
}
dict for { instance origin } $origins {
  lassign $origin dx dy
  foreach statement [statements [dict get $channel COMPONENTS]] {
    regsub {^\s*-\s+} $statement "- $instance\\/" statement
    lappend components "    [moved $statement $dx $dy {}]"
  }
}

# Supply pins of the top
set pins {}
foreach statement [statements [dict get $top PINS]] {
  if { [regexp {\+\s+SPECIAL} $statement] } {
    lappend pins [string trimright $statement]
  }
}

# Supply wiring: the top's routes, then each partition's routes and its
# supply pins as wires
proc routes { statement } {
  set found {}
  foreach line [split $statement \n] {
    set line [string trim $line]
    regsub {\s*;\s*$} $line "" line
    if { [regexp {^\+\s*ROUTED\s+(.*)$} $line -> route] || [regexp {^NEW\s+(.*)$} $line -> route] } {
      lappend found $route
    }
  }
  return $found
}

set wiring {VDD {} VSS {}}
foreach statement [statements [dict get $top SPECIALNETS]] {
  regexp {^\s*-\s+(\S+)} $statement -> net
  dict lappend wiring $net {*}[routes $statement]
}
set channel_routes {}
foreach statement [statements [dict get $channel SPECIALNETS]] {
  regexp {^\s*-\s+(\S+)} $statement -> net
  dict lappend channel_routes $net {*}[routes $statement]
}
foreach statement [statements [dict get $channel PINS]] {
  if { ![regexp {^\s*-\s+\S+\s+\+\s+NET\s+(VDD|VSS)\s} $statement -> net] } continue
  foreach { all layer x1 y1 x2 y2 px py } [regexp -all -inline \
      {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*N} \
      $statement] {
    set width [expr { min($x2 - $x1, $y2 - $y1) }]
    if { $x2 - $x1 >= $y2 - $y1 } {
      set y [expr { $py + ($y1 + $y2) / 2 }]
      dict lappend channel_routes $net "$layer $width + SHAPE STRIPE ( [expr { $px + $x1 }] $y ) ( [expr { $px + $x2 }] $y )"
    } else {
      set x [expr { $px + ($x1 + $x2) / 2 }]
      dict lappend channel_routes $net "$layer $width + SHAPE STRIPE ( $x [expr { $py + $y1 }] ) ( $x [expr { $py + $y2 }] )"
    }
  }
}
dict for { instance origin } $origins {
  lassign $origin dx dy
  dict for { net routes } $channel_routes {
    foreach route $routes {
      dict lappend wiring $net [moved $route $dx $dy $via_names]
    }
  }
}

set flat_def [file join $work dpd_top_flat.def]
set handle [open $flat_def w]
foreach line [dict get $top HEADER] {
  if { [regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)} $line] } {
    puts $handle $line
  }
}
puts $handle "VIAS [llength $vias] ;\n[join $vias \n]\nEND VIAS"
puts $handle "COMPONENTS [llength $components] ;\n[join $components \n]\nEND COMPONENTS"
puts $handle "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
puts $handle "SPECIALNETS 2 ;"
foreach { net use } { VDD POWER VSS GROUND } {
  set routes [dict get $wiring $net]
  puts $handle "    - $net ( * $net ) + USE $use"
  puts $handle "      + ROUTED [lindex $routes 0]"
  foreach route [lrange $routes 1 end] {
    puts $handle "      NEW $route"
  }
  puts $handle "    ;"
}
puts $handle "END SPECIALNETS\nEND DESIGN"
close $handle
puts "Flat layout: [llength $components] instances, partitions [dict keys $origins], written to $flat_def"

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef { asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram7_64x256 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 } {
  read_lef [file join $platform lef $lef.lef]
}
set supply [read_typical_liberty]
read_def $flat_def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The platform gives M8 and M9 no resistance. Both get the sign-off drop
# analysis's 0.01 ohm/um, so that the figures compare with the levels' own.
source [file join $platform setRC.tcl]
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.0E-10

# ---------------------------------------------------------------------------
# Instance power
# ---------------------------------------------------------------------------

# Every instance takes its power from the table, the SRAMs take the
# specification's figures in place of Liberty's, and all is scaled to
# 1.25 times the workload.
set scale 1.25
# The requirements give no figure for the 256x256 bank of the multi-band
# derivative. The project takes 6 mW, twice the 256x128 by width, the
# higher of the two readings of the requirements' figures.
set sram_watts {
  fakeram7_64x256  0.003
  fakeram7_256x256 0.006
  fakeram_256x128  0.003
  fakeram_256x64   0.0015
  fakeram7_128x64  0.0015
}

proc read_power { path } {
  set handle [open $path]
  set columns [split [gets $handle] \t]
  set name_column  [lsearch -exact $columns instance]
  set power_column [lsearch -exact $columns total_w]
  if { $name_column < 0 || $power_column < 0 } {
    close $handle
    error "$path has no instance and total_w columns"
  }
  set table {}
  while { [gets $handle line] >= 0 } {
    set fields [split $line \t]
    dict set table [string map {\\ {}} [lindex $fields $name_column]] [lindex $fields $power_column]
  }
  close $handle
  return $table
}

set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Each level takes its own sign-off run's workload power. With the
# estimate allowed, a level whose run has none takes the vectorless power.
set estimate {}
if { $power_source ne "workload" } {
  set estimate [read_power [setting FLAT_POWER]]
}
set power {}
set power_labels {}
set top_power [setting FLAT_TOP_POWER]
if { [file readable $top_power] } {
  dict for { name watts } [read_power $top_power] {
    if { ![dict exists $origins $name] } {
      dict set power $name $watts
    }
  }
  lappend power_labels "top: workload"
} else {
  dict for { name watts } $estimate {
    if { ![regexp {^u_ch[0-9]+/} $name] } {
      dict set power $name $watts
    }
  }
  lappend power_labels "top: ESTIMATE, vectorless at the default activity"
}
set channel_power [setting FLAT_CHANNEL_POWER]
if { [file readable $channel_power] } {
  set channel_table [read_power $channel_power]
  foreach instance [dict keys $origins] {
    dict for { name watts } $channel_table {
      dict set power $instance/$name $watts
    }
  }
  lappend power_labels "partitions: workload"
} else {
  dict for { name watts } $estimate {
    if { [regexp {^u_ch[0-9]+/} $name] } {
      dict set power $name $watts
    }
  }
  lappend power_labels "partitions: ESTIMATE, vectorless at the default activity"
}
set power_label [join $power_labels ", "]
set estimated [string match *ESTIMATE* $power_label]

set total 0.0
set level_watts {}
set missing 0
set missing_watts 0.0
set sram_count {}
dict for { name watts } $power {
  if { ![dict exists $instances $name] } {
    incr missing
    set missing_watts [expr { $missing_watts + $watts }]
    continue
  }
  set inst [dict get $instances $name]
  set master [[$inst getMaster] getName]
  if { [dict exists $sram_watts $master] } {
    set watts [dict get $sram_watts $master]
    dict incr sram_count $master
  }
  set watts [expr { $watts * $scale }]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr { $total + $watts }]
  set level [expr { [regexp {^(u_ch[0-9]+)/} $name -> partition] ? $partition : "top" }]
  if { ![dict exists $level_watts $level] } {
    dict set level_watts $level 0.0
  }
  dict set level_watts $level [expr { [dict get $level_watts $level] + $watts }]
}
if { $missing_watts > 0.001 * $total } {
  fail [format "%d instances with %.3f mW of power are not in the layout" $missing [expr { $missing_watts * 1e3 }]]
}
puts [format "Power at %.2f x, SRAMs at the specified figures: %.2f mW (%s)" $scale [expr { $total * 1e3 }] $power_label]
dict for { master count } $sram_count {
  puts [format "  SRAM load %-16s %2d x %.1f mW before scaling" $master $count [expr { [dict get $sram_watts $master] * 1e3 }]]
}
foreach level [lsort [dict keys $level_watts]] {
  puts [format "  %-6s %8.2f mW" $level [expr { [dict get $level_watts $level] * 1e3 }]]
}
if { $missing } {
  puts [format "  %d instances of the table (%.4f mW) are not in the layout" $missing [expr { $missing_watts * 1e3 }]]
}

# ---------------------------------------------------------------------------
# Feed points at the bumps
# ---------------------------------------------------------------------------

# Each bump feeds the points that the sign-off configuration lists, on the
# M9 straps under its pad, as squares of the strap width.
set handle [open $bumps]
set text [read $handle]
close $handle
set feeds {}
set net ""
foreach line [split $text \n] {
  if { [regexp {^\s*sources\.(\w+)\s*=} $line -> net] } continue
  if { $net ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $line -> layer x y] } {
    dict lappend feeds $net [list $x $y]
  }
}
set feed_width 1.6

# ---------------------------------------------------------------------------
# Drop per rail
# ---------------------------------------------------------------------------

set limit_pct 3.0
set results {}
foreach { net volts } [list VDD $supply VSS 0.0] {
  if { ![dict exists $feeds $net] } {
    fail "the bump map has no feed points for $net"
    continue
  }
  set sources [file join $work bumps_$net.csv]
  set handle [open $sources w]
  foreach point [dict get $feeds $net] {
    puts $handle [format "%s,%s,%.3f,%s" {*}$point $feed_width $volts]
  }
  close $handle

  set voltages [file join $work voltage_$net.csv]
  set_pdnsim_net_voltage -net $net -voltage $volts
  if { [catch { analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages } message] } {
    fail "$net: $message"
    continue
  }

  # Worst drop of the whole rail, of each partition's cells and of the
  # top's own cells
  set handle [open $voltages]
  gets $handle
  set worst {}
  while { [gets $handle line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr { abs($voltage - $volts) }]
    set name [string map {\\ {}} $instance]
    set level [expr { [regexp {^(u_ch[0-9]+)/} $name -> partition] ? $partition : "top" }]
    foreach key [list all $level] {
      if { ![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $drop $name $x $y]
      }
    }
  }
  close $handle
  if { ![dict exists $worst all] } {
    fail "$net: the analysis wrote no voltages"
    continue
  }
  dict set results $net $worst
}

# ---------------------------------------------------------------------------
# Levels' own figures
# ---------------------------------------------------------------------------

# Each level's sign-off run judges its own drop at the workload's power,
# with Liberty's SRAM power and the partitions as single loads.
proc level_figure { report } {
  if { $report eq "" || ![file readable $report] } {
    return "no sign-off report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if { [regexp {"ir_drop_pct"\s*:\s*([0-9.eE+-]+)} $text -> pct] } {
    return [format "%.3f%% at 1.0 x" $pct]
  }
  return "not measured by its sign-off run"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts [format "Supply %.3f V at the %s corner, limit %.1f%% per rail" $supply $power_corner $limit_pct]
dict for { net worst } $results {
  lassign [dict get $worst all] drop name x y
  set pct [expr { 100.0 * $drop / $supply }]
  puts [format "  %-3s worst %6.2f mV  %5.2f%%  at %s (%s, %s)" $net [expr { $drop * 1e3 }] $pct $name $x $y]
  foreach level [lsort [dict keys $worst]] {
    if { $level eq "all" } continue
    lassign [dict get $worst $level] level_drop level_name
    puts [format "      %-6s cells  %6.2f mV  %5.2f%%  at %s" $level [expr { $level_drop * 1e3 }] \
      [expr { 100.0 * $level_drop / $supply }] $level_name]
  }
  if { $pct > $limit_pct } {
    fail [format "%s drops %.2f%% of the supply, over %.1f%%" $net $pct $limit_pct]
  }
}
puts "  top alone:       [level_figure [setting FLAT_TOP_REPORT]]"
puts "  partition alone: [level_figure [setting FLAT_CHANNEL_REPORT]]"
if { $estimated || !$final_layout } {
  puts "Inputs: ESTIMATE: [expr { $final_layout ? "routed top" : "placed top" }], $power_label"
}
finish [expr { $estimated || !$final_layout ? "ESTIMATE" : "" }]
