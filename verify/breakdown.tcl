# ---------------------------------------------------------------------------
# breakdown.tcl   Cell classes and hold buffer paths of a routed level
# ---------------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "BREAKDOWN FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file { path } {
  if { ![file readable $path] } {
    puts "BREAKDOWN FAIL: $path is missing"
    exit 1
  }
  return $path
}

# ---------------------------------------------------------------------------
# Layout and timing at the fast corner
# ---------------------------------------------------------------------------

set out [setting BREAKDOWN_OUT]
file mkdir $out
foreach library [setting BREAKDOWN_LIBS] {
  read_liberty [need_file $library]
}
read_db [need_file [setting BREAKDOWN_ODB]]
set spef [need_file [setting BREAKDOWN_SPEF]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# Port delays count from the tree's mean arrival, as in sign-off
set ::clock_tree_built 1
source [need_file [setting BREAKDOWN_SDC]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

proc is_buffer { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc cell_class { inst } {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    return [expr { [string match fakeram* $master] ? "sram" : "partition" }]
  }
  if { [regexp {^(FILLER|DECAP)} $master] } {
    return [expr { [string match DECAP* $master] ? "decap" : "fill" }]
  }
  if { [string match TAPCELL* $master] } {
    return tap
  }
  if { [string match spare* $name] } {
    return spare
  }
  if { [string match ICG* $master] || [regexp {^(clkbuf|clkload|memory_clock|partition_clock|feedback_clock)} $name] } {
    return clock
  }
  if { [regexp {^(SDF|DFF|DHL|DLL)} $master] } {
    return register
  }
  if { [is_hold $inst] } {
    return hold
  }
  if { [is_buffer $inst] && [regexp {^(rebuffer|split|input|output|wire|max_cap|max_length|load_slew|remap|eco_|port_)} $name] } {
    return repair
  }
  if { [regexp {^TIE} $master] } {
    return tie
  }
  return logic
}

set handle [open [file join $out cells.tsv] w]
puts $handle "instance\tcell\tclass\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  puts $handle [format "%s\t%s\t%s\t%.5f" [$inst getName] [$master getName] [cell_class $inst] $area]
}
close $handle

# ---------------------------------------------------------------------------
# Hold buffer chains
# ---------------------------------------------------------------------------

# A chain starts at a hold buffer whose input is not driven by another hold
# buffer, and takes in every hold buffer behind it.
proc input_term { inst } {
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      return $term
    }
  }
  return ""
}

proc output_net { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [list inst $term]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  return {}
}

# The first driver behind buffers and inverters: a register, memory,
# partition, port or logic gate.
proc source_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { ![llength $driver] } {
      return [list none ""]
    }
    lassign $driver kind object
    if { $kind eq "port" } {
      return [list port [$object getName]]
    }
    set inst [$object getInst]
    if { ![is_buffer $inst] } {
      return [list [cell_class $inst] "[$inst getName]/[[$object getMTerm] getName]"]
    }
    set net [[input_term $inst] getNet]
  }
  return [list none ""]
}

# Loads behind a net, through buffers and inverters
proc sinks_of { net { depth 0 } } {
  set sinks {}
  if { $depth > 64 } {
    return $sinks
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [is_buffer $inst] && [cell_class $inst] ne "clock" } {
      lappend sinks {*}[sinks_of [output_net $inst] [expr { $depth + 1 }]]
    } else {
      lappend sinks [list [cell_class $inst] "[$inst getName]/[[$term getMTerm] getName]" [$term getMTerm]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName] ""]
  }
  return $sinks
}

proc path_class { source sinks startpoint endpoint } {
  lassign $source source_class source_pin
  set sink_classes [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
  set sink_pins    [lmap sink $sinks { lindex $sink 1 }]
  set block [ord::get_db_block]

  # The worst path's ends decide where the timer found one
  set start_class $source_class
  set end_class   [lindex $sink_classes 0]
  set end_pin     [lindex $sink_pins 0]
  if { $startpoint ne "" } {
    set start_class [pin_owner_class $startpoint]
    set startpoint [get_full_name $startpoint]
  }
  if { $endpoint ne "" } {
    set end_class [pin_owner_class $endpoint]
    set endpoint [get_full_name $endpoint]
    set end_pin $endpoint
  }
  if { [regexp -nocase {rst|reset} $source_pin] || [regexp -nocase {rst|reset} $startpoint] } {
    return reset
  }
  if { $start_class eq "register" && [string match */SI $end_pin] } {
    return scan_shift
  }
  if { $start_class eq "partition" && $end_class eq "port" } {
    return feedthrough
  }
  if { $end_class eq "sram" } {
    return sram_input
  }
  if { $start_class eq "sram" } {
    return sram_output
  }
  if { $end_class eq "partition" } {
    return partition_input
  }
  if { $start_class eq "port" || $end_class eq "port" } {
    return port
  }
  if { $start_class eq "partition" } {
    return partition_output
  }
  return other
}

# Class of the cell that owns a path's pin, or port
proc pin_owner_class { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  return [cell_class [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
}

# Arrival at a pin along a path, or the empty string
proc point_arrival { points pin_name } {
  foreach point $points {
    if { [get_full_name [get_property $point pin]] eq $pin_name } {
      return [get_property $point arrival]
    }
  }
  return ""
}

set handle [open [file join $out hold_chains.tsv] w]
puts $handle "chain\tbuffers\tclass\tsource\tsink\tsinks\tslack_ps\tchain_delay_ps\tstartpoint\tendpoint"
set chain 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set head_term [input_term $inst]
  set head_net  [$head_term getNet]
  set driver [net_driver $head_net]
  if { [llength $driver] && [lindex $driver 0] eq "inst" && [is_hold [[lindex $driver 1] getInst]] } {
    continue
  }

  # Every hold buffer behind the head, and the pins that the chain feeds
  set members {}
  set frontier [list $inst]
  set exits {}
  while { [llength $frontier] } {
    set next {}
    foreach member $frontier {
      lappend members $member
      foreach term [[output_net $member] getITerms] {
        if { [$term isOutputSignal] } {
          continue
        }
        if { [is_hold [$term getInst]] } {
          lappend next [$term getInst]
        } else {
          lappend exits "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
      }
      foreach bterm [[output_net $member] getBTerms] {
        lappend exits [$bterm getName]
      }
    }
    set frontier $next
  }

  set source [source_of $head_net]
  set sinks {}
  foreach member $members {
    foreach sink [sinks_of [output_net $member]] {
      if { [lindex $sink 0] ne "hold" } {
        lappend sinks $sink
      }
    }
  }
  set sinks [lsort -unique -index 1 $sinks]

  # Worst hold path through the chain's head, and the delay from the head's
  # input to the first pin behind the chain on that path
  set slack ""
  set delay ""
  set startpoint ""
  set endpoint ""
  set head_pin "[$inst getName]/[[$head_term getMTerm] getName]"
  set paths [find_timing_paths -path_delay min -through [get_pins $head_pin] -group_path_count 1]
  if { [llength $paths] } {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set startpoint [get_property $path startpoint]
    set endpoint [get_property $path endpoint]
    set points [get_property $path points]
    set start [point_arrival $points $head_pin]
    set end ""
    set inside 0
    foreach point $points {
      set pin_name [get_full_name [get_property $point pin]]
      set owner [lindex [split $pin_name /] 0]
      if { [regexp {^(.*)/[^/]+$} $pin_name -> owner] && [string match hold* $owner] } {
        set inside 1
        continue
      }
      if { $inside } {
        set end [get_property $point arrival]
        break
      }
    }
    if { $start ne "" && $end ne "" } {
      set delay [expr { $end - $start }]
    }
  }
  set class [path_class $source $sinks $startpoint $endpoint]
  set sink_name [lindex [lindex $sinks 0] 1]
  if { $startpoint ne "" } {
    set startpoint [get_full_name $startpoint]
    set endpoint [get_full_name $endpoint]
  }
  puts $handle [format "%d\t%d\t%s\t%s\t%s\t%d\t%s\t%s\t%s\t%s" $chain [llength $members] $class [lindex $source 1] \
    $sink_name [llength $sinks] \
    [expr { $slack eq "" ? "" : [format %.2f $slack] }] [expr { $delay eq "" ? "" : [format %.2f $delay] }] $startpoint $endpoint]
  incr chain
}
close $handle
puts "BREAKDOWN WRITTEN: $chain hold chains"
