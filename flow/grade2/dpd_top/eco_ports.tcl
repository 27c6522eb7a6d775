# ---------------------------------------------------------------------------
# eco_ports.tcl   Port path timing ECO on the routed grade 2 top
# ---------------------------------------------------------------------------
# Times the routed top on the parasitics that sign-off's extraction gives,
# with the port budgets counted from the mean clock arrival as sign-off
# counts them. Hold buffers that the global-route repair put on the DAC
# code paths beyond their need come out, missing hold is repaired, and the
# touched nets are routed again.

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
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set setup_target [expr { $::env(ECO_SETUP_MARGIN) }]
set trim_target  [expr { $::env(ECO_TRIM_HOLD_MARGIN) }]
set hold_target  [expr { $::env(ECO_HOLD_MARGIN) }]

# The partition clock pins are mended in a pass of their own, routed and
# extracted before the port paths are timed again.
set step    [expr { [info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "ports" }]
set trimmed {}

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

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# The tree starts each partition early by the longest clock path of its
# view, so the partition's registers lead the top's by some 16 ps at SS and
# 10 ps at FF, and the flat timing counts every port budget from a mean that
# much earlier. One buffer at each partition clock pin takes the lead back
# on the routed top, where nothing else moves. The flat mean moves with
# the partitions' lead, which the feedback inputs' setup gains at SS and
# their hold loses at FF, so of the cells listed the one that leaves the
# smallest sum of the two leads is kept. The paths into the partition must
# keep a small hold margin, which the hold repair of the port pass then
# widens. Where no cell does better, the pin stays as it is.
if { $step eq "partitions" } {
  source $::env(PARTITION_CLOCK_TCL)
  set cells $::env(ECO_PARTITION_CLOCK_CELLS)
  foreach corner { slow fast } {
    dict set top_mean $corner [mean_clock_arrival dsp_clk $corner]
    dict set insertion $corner [partition_mean_insertion $corner]
  }

  # Each pin gets a buffer, and each listed cell's delay there is measured.
  set index 0
  set options {}
  foreach pin [partition_clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_name [get_property $pin instance]]]
    set inputs [get_pins -of_objects [get_property $pin instance] -filter "direction == input && name != dsp_clk"]
    set hold_in [get_property [find_timing_paths -to $inputs -path_delay min -corner fast] slack]
    foreach corner { slow fast } {
      dict set before $name $corner [pin_arrival $pin $corner]
      dict set lead $name $corner [expr { [dict get $top_mean $corner] - [dict get $before $name $corner] \
                                          - [dict get $insertion $corner] }]
    }
    set box [[$inst findITerm dsp_clk] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { [[$inst getBBox] yMin] / double($dbu) - 1.0 }]
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location [list $x $y] \
      -buffer_name partition_clock_$index -net_name partition_clock_$index
    dict set buffers $name [[[[[$inst findITerm dsp_clk] getNet] getFirstOutput] getInst] getName]
    set choices [list [list none 0.0 0.0]]
    foreach cell $cells {
      replace_cell [dict get $buffers $name] $cell
      set shift_slow [expr { [pin_arrival $pin slow] - [dict get $before $name slow] }]
      set shift_fast [expr { [pin_arrival $pin fast] - [dict get $before $name fast] }]
      if { $shift_fast <= $hold_in - $::env(ECO_PARTITION_HOLD_MARGIN) } {
        lappend choices [list $cell $shift_slow $shift_fast]
      }
    }
    lappend options [list $name $hold_in $choices]
    incr index
  }

  # The partitions' mean lead moves the flat mean at each corner. The set of
  # cells whose leads summed over both corners come nearest the target is
  # kept: the feedback inputs' setup gains at SS what their hold loses at FF.
  # Within 1 ps of the target, the set that keeps each partition nearest it
  # is taken, so that the partitions also stay level with each other.
  set target $::env(ECO_PARTITION_LEAD_TARGET)
  set combos [list [list 0.0 0.0 {}]]
  foreach option $options {
    lassign $option name hold_in choices
    set next {}
    foreach combo $combos {
      lassign $combo sum spread picks
      foreach choice $choices {
        lassign $choice cell shift_slow shift_fast
        set residual [expr { [dict get $lead $name slow] - $shift_slow + [dict get $lead $name fast] - $shift_fast }]
        lappend next [list [expr { $sum + $residual }] [expr { $spread + abs($residual - $target) }] \
          [concat $picks [list $choice]]]
      }
    }
    set combos $next
  }
  set count [llength $options]
  set best ""
  foreach combo $combos {
    lassign $combo sum spread
    set error [expr { abs($sum / $count - $target) }]
    set cost [expr { max($error, 1.0) * 1000.0 + $spread }]
    if { $best eq "" || $cost < $best_cost } {
      set best $combo
      set best_cost $cost
    }
  }

  foreach option $options choice [lindex $best 2] {
    lassign $option name hold_in
    lassign $choice cell shift_slow shift_fast
    set buffer [dict get $buffers $name]
    if { $cell eq "none" } {
      remove_buffers $buffer
    } else {
      replace_cell $buffer $cell
      set_dont_touch [get_cells $buffer]
    }
    puts [format "ECO: %s %s, registers led the top's mean by %.1f ps (SS) and %.1f ps (FF), %.1f and %.1f ps later now, %.1f ps of hold into it" \
      $name [expr { $cell eq "none" ? "left as it is" : "behind $cell" }] [dict get $lead $name slow] \
      [dict get $lead $name fast] $shift_slow $shift_fast $hold_in]
  }
  puts [format "ECO: partitions' mean lead summed over SS and FF %.1f ps (target %.1f ps)" \
    [expr { [lindex $best 0] / $count }] $target]
  slack_summary "partitions"
}

if { $step eq "ports" } {

  # Buffers that the partition pass put at the partition clock pins stay.
  foreach inst [$block getInsts] {
    if { [string match partition_clock* [$inst getName]] } {
      set_dont_touch [get_cells [$inst getName]]
    }
  }

  # ---------------------------------------------------------------------------
  # DAC code paths
  # ---------------------------------------------------------------------------

  # A DAC code leaves its partition a little before the top's mean clock
  # arrival at the fast corner, so it needs some delay for hold, but the
  # global-route repair, timed on estimated clock wires, gave it several
  # buffers. Each one whose fast-corner delay the hold slack can spare comes
  # out, nearest the partition first, until setup has its margin.
  proc point_delays { path } {
    set delays [dict create]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if { [regexp {^(.*)/Y$} $name -> inst] && $previous ne "" } {
        dict set delays $inst [expr { $arrival - $previous }]
      }
      if { [regexp {/A$} $name] } {
        set previous $arrival
      } elseif { ![regexp {/Y$} $name] } {
        set previous $arrival
      }
    }
    return $delays
  }

  set trimmed {}
  set ports_trimmed 0
  foreach port [get_ports {dac_*}] {
    set setup_path [find_timing_paths -to $port -path_delay max -corner slow]
    set hold_path  [find_timing_paths -to $port -path_delay min -corner fast]
    if { ![llength $setup_path] || ![llength $hold_path] } {
      continue
    }
    set setup_slack [get_property $setup_path slack]
    set hold_slack  [get_property $hold_path slack]
    if { $setup_slack >= $setup_target } {
      continue
    }
    set slow_delays [point_delays $setup_path]
    set fast_delays [point_delays $hold_path]
    set removed {}
    dict for { inst fast } $fast_delays {
      if { ![string match hold* $inst] || ![dict exists $slow_delays $inst] } {
        continue
      }
      if { $hold_slack - $fast < $trim_target } {
        break
      }
      set hold_slack [expr { $hold_slack - $fast }]
      set setup_slack [expr { $setup_slack + [dict get $slow_delays $inst] }]
      lappend removed $inst
      if { $setup_slack >= $setup_target } {
        break
      }
    }
    if { [llength $removed] } {
      lappend trimmed {*}$removed
      incr ports_trimmed
    }
  }
  set trimmed [lsort -unique $trimmed]
  puts "ECO: [llength $trimmed] hold buffers to come out on $ports_trimmed DAC code paths"
  if { [llength $trimmed] } {
    remove_buffers {*}$trimmed
  }

  # ---------------------------------------------------------------------------
  # Hold
  # ---------------------------------------------------------------------------

  # Extracted wires and the mean clock arrival as sign-off sees them leave
  # some inputs short of hold (the feedback port registers, clocked late on
  # the tree). Setup keeps its margin on the paths that the buffers lengthen.
  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target -skip_buffer_removal -verbose

  # A hold cell put ahead of a partition pin can drive a long wire: one came
  # out with 402 ps of slew at SS against a limit of 310 ps. Slew and load
  # are repaired again with the flow's margins.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  slack_summary "repaired"

  # The repairs before the ECO took the top over the SLVT share (40% of
  # cells). Logic cells with setup slack to spare go back to LVT, each in its
  # own place, in passes from the most slack down, and a pass that leaves the
  # top under its setup margin is taken back. Tree buffers stay SLVT.
  proc output_slack { inst } {
    set slack ""
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] } {
        set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
        if { [llength $pin] } {
          set value [get_property $pin slack_max]
          if { $slack eq "" || $value < $slack } {
            set slack $value
          }
        }
      }
    }
    return $slack
  }

  set recovered 0
  foreach floor $::env(ECO_RECOVER_SLACKS) {
    set batch {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![regexp {^(.*_ASAP7_75t)_SL$} $master -> stem] || [regexp {^(clkbuf|partition_clock)} [$inst getName]] } {
        continue
      }
      set slack [output_slack $inst]
      if { $slack ne "" && $slack > $floor } {
        lappend batch [list [$inst getName] $master ${stem}_L]
      }
    }
    foreach entry $batch {
      replace_cell [lindex $entry 0] [lindex $entry 2]
    }
    if { [worst_slack -max] < $::env(ECO_RECOVER_SETUP_MARGIN) } {
      foreach entry $batch {
        replace_cell [lindex $entry 0] [lindex $entry 1]
      }
      puts "ECO: [llength $batch] cells above $floor ps of slack taken back to SLVT"
      break
    }
    incr recovered [llength $batch]
    puts "ECO: [llength $batch] cells above $floor ps of slack moved from SLVT to LVT"
  }
  puts "ECO: $recovered cells moved from SLVT to LVT"
  slack_summary "recovered"

  # The flat timing of both levels takes its mean arrival over the
  # partitions' registers too, which lie some 11 ps earlier than the top's
  # own, so every input budget starts earlier there and the feedback inputs
  # come out that much shorter of hold than the top alone. Their window is
  # narrow (the capture registers hang deep on the tree, far from the
  # reference register), and a buffer of some 30 ps breaks setup. The buffers
  # of such a path therefore move to a slower threshold or a smaller drive one
  # step at a time, which adds a few ps and keeps their place and wires, until
  # hold covers the flat shift or setup would fall under its margin.
  set flat_shift   [expr { $::env(ECO_FLAT_SHIFT) }]
  set input_hold   [expr { $::env(ECO_INPUT_HOLD_MARGIN) }]
  set input_setup  [expr { $::env(ECO_INPUT_SETUP_MARGIN) }]
  set flavors { _SL _L _L _R }
  set sizes   { BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 }
  set db      [ord::get_db]

  proc port_slacks { port } {
    set setup [get_property [find_timing_paths -from $port -path_delay max -corner slow] slack]
    set hold {}
    foreach corner $::env(CORNERS) {
      lappend hold [get_property [find_timing_paths -from $port -path_delay min -corner $corner] slack]
    }
    return [list $setup [tcl::mathfunc::min {*}$hold]]
  }

  # The next slower master of a buffer: a slower threshold, else the next
  # smaller drive that fits in its place, else none.
  proc slower_master { master } {
    global flavors sizes db
    if { [regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> stem flavor] } {
      return $stem[dict get $flavors $flavor]
    }
    if { [regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size tail] } {
      set index [lsearch -exact $sizes $size]
      if { $index >= 0 && $index + 1 < [llength $sizes] } {
        set next [lindex $sizes [expr { $index + 1 }]]$tail
        set old [$db findMaster $master]
        set new [$db findMaster $next]
        if { $new ne "NULL" && $new ne "" && [$new getWidth] <= [$old getWidth] } {
          return $next
        }
      }
    }
    return ""
  }

  # The feedback capture registers hang at the end of the tree's longest
  # branch. Clocked a little earlier they gain hold at FF more than they
  # lose setup at SS, because their input paths' delay grows some 2.8 times
  # from FF to SS and the clock's only 1.5 times. Their leaf buffers take the
  # listed size that gives the inputs the widest window (setup at SS plus
  # 2.8 times hold at FF, at the worst port), as long as setup keeps its
  # margin; the buffers on the inputs are tuned after.
  proc feedback_window { } {
    set window ""
    set setup_least ""
    foreach port [get_ports $::env(ECO_INPUT_PORTS)] {
      lassign [port_slacks $port] setup hold
      set value [expr { $setup + 2.8 * $hold }]
      if { $window eq "" || $value < $window } {
        set window $value
      }
      if { $setup_least eq "" || $setup < $setup_least } {
        set setup_least $setup
      }
    }
    return [list $window $setup_least]
  }

  if { [info exists ::env(ECO_FEEDBACK_LEAF_CELLS)] && $::env(ECO_FEEDBACK_LEAF_CELLS) ne "" } {
    set leaves {}
    foreach pin [get_pins -of_objects [get_cells u_fb_capture/*_pin*] -filter "name == CLK"] {
      set net [[$block findInst [get_name [get_property $pin instance]]] findITerm CLK]
      set driver [[[$net getNet] getFirstOutput] getInst]
      if { [lsearch -exact $leaves [$driver getName]] < 0 } {
        lappend leaves [$driver getName]
      }
    }
    set original {}
    foreach leaf $leaves {
      lappend original [[[$block findInst $leaf] getMaster] getName]
    }
    lassign [feedback_window] best_window setup_least
    set best ""
    puts [format "ECO: feedback capture leaves %s: window %.1f ps, least setup %.1f ps" [join $original] \
      $best_window $setup_least]
    foreach cell $::env(ECO_FEEDBACK_LEAF_CELLS) {
      foreach leaf $leaves {
        replace_cell $leaf $cell
      }
      lassign [feedback_window] window setup_least
      puts [format "ECO: feedback capture leaves %s: window %.1f ps, least setup %.1f ps" $cell $window $setup_least]
      if { $window > $best_window && $setup_least >= $input_setup } {
        set best $cell
        set best_window $window
      }
    }
    foreach leaf $leaves master $original {
      replace_cell $leaf [expr { $best eq "" ? $master : $best }]
    }
    puts "ECO: feedback capture leaves [join $leaves] [expr { $best eq "" ? "kept" : "now $best" }]"
    slack_summary "leaves"
  }

  set swaps 0
  set short_ports {}
  foreach port [get_ports $::env(ECO_INPUT_PORTS)] {
    if { [get_property $port direction] ne "input" } {
      continue
    }
    lassign [port_slacks $port] setup hold
    set path [find_timing_paths -from $port -path_delay max -corner slow]
    set buffers {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if { [regexp {^((input|hold|eco)[^/]*)/Y$} $name -> inst] } {
        lappend buffers $inst
      }
    }
    set blocked {}
    while { $hold < $flat_shift + $input_hold && [llength $blocked] < [llength $buffers] } {
      set moved 0
      foreach inst $buffers {
        if { [lsearch -exact $blocked $inst] >= 0 } {
          continue
        }
        set master [[[$block findInst $inst] getMaster] getName]
        set next [slower_master $master]
        if { $next eq "" } {
          lappend blocked $inst
          continue
        }
        replace_cell $inst $next
        lassign [port_slacks $port] new_setup new_hold
        if { $new_setup < $input_setup } {
          replace_cell $inst $master
          lappend blocked $inst
          continue
        }
        set setup $new_setup
        set hold $new_hold
        incr swaps
        set moved 1
        if { $hold >= $flat_shift + $input_hold } {
          break
        }
      }
      if { !$moved } {
        break
      }
    }
    if { $hold < $flat_shift + $input_hold } {
      lappend short_ports [format "%s (hold %.1f ps, setup %.1f ps)" [get_full_name $port] $hold $setup]
    }
  }
  puts "ECO: $swaps input path buffers moved to a slower threshold or a smaller drive"
  foreach entry $short_ports {
    puts "ECO: input still short of the flat margin: $entry"
  }
  slack_summary "inputs"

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
# every net of a cell that the legalizer moved.
set moved_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_spots $name] && [dict get $start_spots $name] ne [$inst getLocation] } {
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

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_insts $name] && ![regexp {^(FILLER|DECAP)} [dict get $start_insts $name]]
       && [[$inst getMaster] getName] ne [dict get $start_insts $name] } {
    incr resized
  }
}
set added 0
foreach inst $new_cells {
  if { ![dict exists $start_insts [$inst getName]] } {
    incr added
  }
}
puts [format "ECO summary: %d hold buffers removed, %d cells added, %d resized, %d placed again, %d nets routed, %d fill cells replaced" \
  [llength $trimmed] $added $resized [expr { [llength $new_cells] - $added }] $rerouted $fillers]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
