# ---------------------------------------------------------------------------
# hold_eco.tcl   Hold repair of a routed level on extracted wires
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env($::env(ECO_SDC_VAR))
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The kit's hold delay cells (ECO_HOLD_CELLS), which the platform's bar on
# its weak cells leaves out, each take the place of several buffers here.
if { [env_var_exists_and_non_empty ECO_HOLD_CELLS] } {
  set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
  if { ![llength $hold_cells] } {
    utl::error FLW 975 "No library cell matches ECO_HOLD_CELLS $::env(ECO_HOLD_CELLS)."
  }
  unset_dont_use $hold_cells
  puts "ECO: hold repair may use $::env(ECO_HOLD_CELLS) ([llength $hold_cells] library cells over the corners)"
}

# A trim margin of 'all' takes out every hold buffer on a timed path, so
# that hold is repaired afresh on the extracted wires.
set trim_target  $::env(ECO_TRIM_HOLD_MARGIN)
if { $trim_target eq "all" } {
  set trim_target -1e9
}
set hold_target  $::env(ECO_HOLD_MARGIN)
set setup_target $::env(ECO_SETUP_MARGIN)

proc slack_summary { stage } {
  foreach corner $::env(CORNERS) {
    puts [format "%-10s %-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %8.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
slack_summary "start"

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

proc net_pins { net } {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_insts [dict create]
set start_spots [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
  dict set start_spots [$inst getName] [$inst getLocation]
}
set start_hold 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr start_hold
  }
}

if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Hold buffers beyond their need
# ---------------------------------------------------------------------------

# The repairs before routing worked on estimated wires and clock arrivals
# with a margin, and some chains came out longer than the extracted layout
# needs. Along each chain, from its driver on, a buffer comes out while the
# worst hold path through the chain keeps the trim margin at every corner
# without that buffer's delay. Only single-load links are taken, so a
# buffer that feeds a branch stays.
proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc pin_of { inst direction } {
  foreach term [$inst getITerms] {
    if { ($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal]) } {
      return $term
    }
  }
  return ""
}

proc pin_name { term } {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Delay of each hold buffer along a path, from input pin to output pin
proc buffer_delays { path } {
  set delays [dict create]
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if { [regexp {^(hold[^/]*)/Y$} $name -> inst] && $previous ne "" } {
      dict set delays $inst [expr { $arrival - $previous }]
    }
    set previous $arrival
  }
  return $delays
}

set trimmed {}
set chains 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set input [pin_of $inst in]
  set driver ""
  foreach term [[$input getNet] getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
    }
  }
  if { $driver ne "" && [is_hold $driver] } {
    continue
  }
  incr chains

  # The single-load run of hold buffers from the head on
  set run [list $inst]
  set current $inst
  while { 1 } {
    set net [[pin_of $current out] getNet]
    set loads [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
    if { [llength $loads] != 1 || [llength [$net getBTerms]] || ![is_hold [[lindex $loads 0] getInst]] } {
      break
    }
    set current [[lindex $loads 0] getInst]
    lappend run $current
  }

  set head [get_pins [pin_name $input]]
  set room {}
  set delays {}
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -path_delay min -through $head -corner $corner]
    if { ![llength $path] } {
      set room {}
      break
    }
    lappend room [expr { [get_property $path slack] - $trim_target }]
    lappend delays [buffer_delays $path]
  }
  if { ![llength $room] } {
    continue
  }
  foreach member $run {
    set name [$member getName]
    set next_room {}
    foreach left $room corner_delays $delays {
      if { ![dict exists $corner_delays $name] } {
        set left -1
      } else {
        set left [expr { $left - [dict get $corner_delays $name] }]
      }
      lappend next_room $left
    }
    if { [tcl::mathfunc::min {*}$next_room] < 0 } {
      break
    }
    set room $next_room
    lappend trimmed $name
  }
}
puts "ECO: [llength $trimmed] of $start_hold hold buffers in $chains chains to come out"
if { [llength $trimmed] } {
  remove_buffers {*}$trimmed
}
slack_summary "trimmed"

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

# Nets that lost a buffer have no extracted wire now, so the repair times
# them without one, which makes their data faster than it will be.
repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target -skip_buffer_removal -verbose
set slew_margin [expr { [env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0 }]
set cap_margin  [expr { [env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 0 }]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
slack_summary "repaired"

# ---------------------------------------------------------------------------
# Threshold voltage
# ---------------------------------------------------------------------------

# An SLVT cell whose worst setup slack is ECO_VT_SLACK or more takes the LVT
# cell of the same footprint and pins, which needs no new placement or
# wire. The cells on the worst path go back to SLVT while setup misses the
# ECO's setup margin. Clock tree cells, hold cells and spare cells keep
# theirs.
proc worst_setup_slack { inst } {
  set worst ""
  foreach term [$inst getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] eq "NULL" } {
      continue
    }
    set slack [get_property [get_pins [pin_name $term]] slack_max]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

if { [env_var_exists_and_non_empty ECO_VT_SLACK] } {
  set vt_slack [expr { double($::env(ECO_VT_SLACK)) }]
  set slow     [lindex $::env(CORNERS) 0]
  set swapped  [dict create]
  set slvt     0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if { [regexp {^(FILLER|TAPCELL|DECAP)} $master] || ![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } {
      continue
    }
    incr slvt
    if { [regexp {^(clkbuf|clkload|cts|memory_clock|spare_|hold)} $name] } {
      continue
    }
    set clock_cell 0
    foreach term [$inst getITerms] {
      if { [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" } {
        set clock_cell 1
      }
    }
    set target [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
    if { $clock_cell || $target eq "" } {
      continue
    }
    set slack [worst_setup_slack $inst]
    if { $slack eq "" || $slack < $vt_slack } {
      continue
    }
    dict set swapped [string map {\\ {}} $name] [list $name $master]
    replace_cell $name $target
  }
  puts "ECO: [dict size $swapped] of $slvt SLVT cells to LVT (setup slack $vt_slack ps or more)"
  set restored 0
  for { set round 0 } { $round < 2000 } { incr round } {
    if { [worst_slack -max -corner $slow] >= $setup_target } {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -corner $slow -sort_by_slack] 0]
    set back 0
    foreach point [get_property $path points] {
      set key [string map {\\ {}} [get_full_name [get_property $point pin]]]
      set key [string range $key 0 [expr { [string last / $key] - 1 }]]
      if { [dict exists $swapped $key] } {
        lassign [dict get $swapped $key] name master
        replace_cell $name [lindex [get_lib_cells -quiet */$master] 0]
        dict unset swapped $key
        incr back
      }
    }
    incr restored $back
    if { !$back } {
      break
    }
  }
  puts "ECO: $restored cells back to SLVT on late paths, [dict size $swapped] stay LVT"
  slack_summary "vt"
}

# ---------------------------------------------------------------------------
# Placement of new cells
# ---------------------------------------------------------------------------

# Cells that a repair made wider are placed again with the new ones.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_insts $name] } {
    lappend new_cells $inst
  } elseif { [[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $start_insts $name]] getWidth] } {
    lappend new_cells $inst
  }
}

# Fill cells around the new cells make room, and every other cell is locked
# so that the legalizer moves only the new ones.
set reach_x [expr { round(2.0 * $dbu) }]
set reach_y [expr { round(0.6 * $dbu) }]
set spots {}
foreach inst $new_cells {
  lappend spots [$inst getLocation]
}
set fillers 0
foreach inst [$block getInsts] {
  if { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach spot $spots {
    lassign $spot sx sy
    if { abs($sx - $x) <= $reach_x && abs($sy - $y) <= $reach_y } {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 } {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $statuses $name] } {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# A net whose pins changed, or that is new, is routed again, and so is
# every net of a cell that the legalizer moved or that has another cell
# than before, unless only its threshold voltage changed.
proc vt_base { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
set moved_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr { [dict exists $start_spots $name] && [dict get $start_spots $name] ne [$inst getLocation] }]
  if { [dict exists $start_insts $name]
       && [vt_base [dict get $start_insts $name]] ne [vt_base [[$inst getMaster] getName]] } {
    set moved 1
  }
  if { $moved } {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && $net ne "" } {
        dict set moved_nets [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$net getName]
  if { [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]
       && ![dict exists $moved_nets $name] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Fill and record
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set added 0
foreach inst $new_cells {
  if { ![dict exists $start_insts [$inst getName]] } {
    incr added
  }
}
set end_hold 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr end_hold
  }
}
puts [format "ECO summary: %d hold buffers removed, %d cells added, %d placed again, %d nets routed, %d fill cells replaced, hold buffers %d -> %d" \
  [llength $trimmed] $added [expr { [llength $new_cells] - $added }] $rerouted $fillers $start_hold $end_hold]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
