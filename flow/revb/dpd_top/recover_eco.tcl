# ---------------------------------------------------------------------------
# recover_eco.tcl   Partition clock levelling and register drive recovery
#                   on the routed revision B top, ahead of its hold ECO
# ---------------------------------------------------------------------------
# Times the routed top on the parasitics that sign-off's extraction gives.
# A buffer at each partition clock pin brings the partitions' registers
# level with the top's, registers that the repairs before routing made
# stronger go back to the smallest drive where setup keeps its margin, and
# the touched nets are routed again. The hold ECO then starts from here.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PARTITION_CLOCK_TCL)

set setup_target [expr { double($::env(RECOVER_SETUP_MARGIN)) }]
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]

proc slack_summary { stage } {
  foreach corner $::env(CORNERS) {
    puts [format "%-10s %-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %8.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
slack_summary "start"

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
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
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
# Partition clock pins
# ---------------------------------------------------------------------------

# The tree starts each partition early by the clock paths of its view, and
# on this layout the partitions' registers lead the top's by some 14 ps at
# SS and 6 ps at FF. The top alone never sees it, since its port budgets
# count from the top's own registers, but the flat timing counts them from
# the mean over every register, which the partitions' registers pull that
# much earlier: the feedback inputs then meet hold at FF by 0.4 ps flat
# against 6.3 ps at the top. One buffer at each partition clock pin takes
# the lead to the target at FF; of the listed cells, the one that comes
# nearest it is kept, as long as the paths into the partition keep a hold
# margin. Where no cell comes nearer than none, the pin stays as it is.
set top_mean_fast  [mean_clock_arrival dsp_clk $fast]
set insertion_fast [partition_mean_insertion $fast]
set lead_target    [expr { double($::env(RECOVER_LEAD_TARGET)) }]
set hold_margin    [expr { double($::env(RECOVER_PARTITION_HOLD_MARGIN)) }]
set index 0
foreach pin [partition_clock_pins] {
  set name [get_full_name $pin]
  set cell_inst [get_property $pin instance]
  set inst [$block findInst [get_name $cell_inst]]
  set inputs [get_pins -of_objects $cell_inst -filter "direction == input && name != dsp_clk"]
  set hold_in [get_property [find_timing_paths -to $inputs -path_delay min -corner $fast] slack]
  set before_fast [pin_arrival $pin $fast]
  set before_slow [pin_arrival $pin $slow]
  set lead [expr { $top_mean_fast - $before_fast - $insertion_fast }]

  set box [[$inst findITerm dsp_clk] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { [[$inst getBBox] yMin] / double($dbu) - 1.0 }]
  insert_buffer -buffer_cell [lindex $::env(RECOVER_PARTITION_CLOCK_CELLS) 0] -load_pins $pin \
    -location [list $x $y] -buffer_name partition_clock_$index -net_name partition_clock_$index
  # The buffer's name takes a number after the one given.
  set buffer [[[[$inst findITerm dsp_clk] getNet] getFirstOutput] getInst]
  set buffer [$buffer getName]
  set best none
  set best_error [expr { abs($lead - $lead_target) }]
  set best_shift { 0.0 0.0 }
  foreach cell $::env(RECOVER_PARTITION_CLOCK_CELLS) {
    replace_cell $buffer $cell
    set shift_fast [expr { [pin_arrival $pin $fast] - $before_fast }]
    set shift_slow [expr { [pin_arrival $pin $slow] - $before_slow }]
    set error [expr { abs($lead - $shift_fast - $lead_target) }]
    if { $shift_fast <= $hold_in - $hold_margin && $error < $best_error } {
      set best $cell
      set best_error $error
      set best_shift [list $shift_fast $shift_slow]
    }
  }
  if { $best eq "none" } {
    remove_buffers $buffer
  } else {
    replace_cell $buffer $best
    set_dont_touch [get_cells $buffer]
  }
  puts [format "ECO: %s %s, registers led the top's mean by %.1f ps at FF, now %.1f ps (%.1f ps later at FF, %.1f at SS), %.1f ps of hold into it before" \
    $name [expr { $best eq "none" ? "left as it is" : "behind $best" }] $lead \
    [expr { $lead - [lindex $best_shift 0] }] {*}$best_shift $hold_in]
  incr index
}
slack_summary "levelled"

# ---------------------------------------------------------------------------
# Register and repair buffer drive
# ---------------------------------------------------------------------------

# The repairs after the tree and at global routing, timed on estimated
# wires, took 669 of the top's registers to x4 and 708 more to x2 or x3
# (release 1.6's layout had 98 at x4), 55 um2 more than revision B's first
# layout, and left 21 um2 more of repair buffers. On the extracted wires
# most of them drive paths with setup to spare. In passes from the most
# slack down, each register whose worst setup slack at its output exceeds
# the pass's floor takes the x1 cell of the same threshold, and each repair
# buffer the next smaller drive of the same threshold (RECOVER_BUFFERS=1);
# each keeps its origin and pins and is narrower. A swapped cell whose net
# then breaks a slew or load limit goes back; while setup misses the
# margin, the swapped cells on the worst path go back; and a pass that
# cannot be mended so is taken back whole.
proc pin_name { term } {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc output_slack { inst } {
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

# Drivers of the nets that break a slew or load limit, and the drivers of
# their inputs, since a weaker cell also slows the slew of the stage after
# it
proc limit_drivers { } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  foreach line [split $text \n] {
    if { ![string match *VIOLATED* $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { ![llength $pin] } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_property $driver instance]
      lappend drivers [get_name $inst]
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        foreach before [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          lappend drivers [get_name [get_property $before instance]]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

proc limit_misses { } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all -line {VIOLATED} $text]
}

# The smaller master that a cell may take, or nothing
set buffer_sizes { BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 }
set recover_buffers [expr { [env_var_exists_and_non_empty RECOVER_BUFFERS] && $::env(RECOVER_BUFFERS) }]
proc smaller_master { name master } {
  global buffer_sizes recover_buffers db
  if { [string match spare_* $name] } {
    return ""
  }
  if { [regexp {^SDFHx[234](_ASAP7_75t_(R|L|SL))$} $master -> tail] } {
    return SDFHx1$tail
  }
  if { $recover_buffers && [regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew)} $name]
       && [regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_(R|L|SL))$} $master -> size tail] } {
    set index [lsearch -exact $buffer_sizes $size]
    foreach next [lrange $buffer_sizes [expr { $index + 1 }] end] {
      set new [$db findMaster $next$tail]
      if { $index >= 0 && $new ne "NULL" && $new ne ""
           && [$new getWidth] < [[$db findMaster $master] getWidth] } {
        return $next$tail
      }
    }
  }
  return ""
}

# The timer's names escape the brackets of bus bits, the database's names
# may too: the batches are keyed on the name without backslashes, and each
# entry keeps the database's name and the master before the pass.
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc restore { entry } {
  lassign $entry name master
  replace_cell $name [lindex [get_lib_cells -quiet */$master] 0]
}

# The cells that drive a net of RECOVER_KEEP_NETS keep their drive: ECO 2
# loads those nets with spare gates and their wires after this pass.
set keep [dict create]
if { [env_var_exists_and_non_empty RECOVER_KEEP_NETS] } {
  foreach name $::env(RECOVER_KEEP_NETS) {
    set net [$block findNet $name]
    if { $net eq "NULL" || $net eq "" } {
      utl::error FLW 981 "RECOVER_KEEP_NETS names $name, which is no net of the top."
    }
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        dict set keep [plain [[$term getInst] getName]] 1
      }
    }
  }
  puts "ECO: [dict size $keep] drivers of [llength $::env(RECOVER_KEEP_NETS)] nets keep their drive"
}

# The pass keeps setup at the margin, or where the routed top starts under
# it, at its start.
set setup_floor [expr { min($setup_target, [worst_slack -max -corner $slow]) }]
set misses_before [limit_misses]
set recovered [dict create]
foreach { kind floor } [concat {*}[lmap floor $::env(RECOVER_SLACKS) { list register $floor }] \
                                {*}[lmap floor $::env(RECOVER_SLACKS) { list buffer $floor }]] {
  if { $kind eq "buffer" && !$recover_buffers } {
    break
  }
  # A cell swapped in this pass goes back to its master before the pass.
  set batch [dict create]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set small  [smaller_master $name $master]
    if { $small eq "" || ($kind eq "register") != [string match SDFH* $master] || [dict exists $keep [plain $name]] } {
      continue
    }
    set slack [output_slack $inst]
    if { $slack eq "" || $slack <= $floor } {
      continue
    }
    dict set batch [plain $name] [list $name $master]
  }
  dict for { key entry } $batch {
    lassign $entry name master
    replace_cell $name [lindex [get_lib_cells -quiet */[smaller_master $name $master]] 0]
  }
  set restored 0
  for { set round 0 } { $round < 5 && [limit_misses] > $misses_before } { incr round } {
    foreach driver [limit_drivers] {
      set key [plain $driver]
      if { [dict exists $batch $key] } {
        restore [dict get $batch $key]
        dict unset batch $key
        incr restored
      }
    }
  }
  for { set round 0 } { $round < 500 } { incr round } {
    if { [worst_slack -max -corner $slow] >= $setup_floor } {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -corner $slow -sort_by_slack] 0]
    set back 0
    foreach point [get_property $path points] {
      set key [get_full_name [get_property $point pin]]
      set key [plain [string range $key 0 [expr { [string last / $key] - 1 }]]]
      if { [dict exists $batch $key] } {
        restore [dict get $batch $key]
        dict unset batch $key
        incr back
      }
    }
    incr restored $back
    if { !$back } {
      break
    }
  }
  set misses [limit_misses]
  if { [worst_slack -max -corner $slow] < $setup_floor || $misses > $misses_before } {
    dict for { key entry } $batch {
      restore $entry
    }
    puts [format "ECO: %ss over %s ps of slack: %d smaller taken back whole (setup %.1f ps, %d slew or load misses, %d before)" \
      $kind $floor [dict size $batch] [worst_slack -max -corner $slow] $misses $misses_before]
    continue
  }
  dict for { key entry } $batch {
    if { ![dict exists $recovered $key] } {
      dict set recovered $key [lindex $entry 1]
    }
  }
  puts "ECO: ${kind}s over $floor ps of slack: [expr { [dict size $batch] + $restored }] smaller, $restored back"
}
set registers 0
set buffers 0
dict for { name master } $recovered {
  if { [string match SDFH* $master] } {
    incr registers
  } else {
    incr buffers
  }
}
puts "ECO: $registers registers to x1, $buffers repair buffers to a smaller drive"
slack_summary "recovered"

# ---------------------------------------------------------------------------
# Placement of new cells
# ---------------------------------------------------------------------------

# Only the partition clock buffers are new; a smaller cell keeps its origin
# and is narrower. Fill cells near the new buffers make room, and
# every other cell is locked so that the legalizer moves only the new ones.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] } {
    lappend new_cells $inst
  }
}
set reach_x [expr { round(2.0 * $dbu) }]
set reach_y [expr { round(0.6 * $dbu) }]
set spots [lmap inst $new_cells { $inst getLocation }]
foreach inst [$block getInsts] {
  if { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach spot $spots {
    lassign $spot sx sy
    if { abs($sx - $x) <= $reach_x && abs($sy - $y) <= $reach_y } {
      odb::dbInst_destroy $inst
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

# Each net of a cell that changed its master is routed again, since its
# pins moved with the narrower cell, and so is each net whose pins changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_insts $name] && [dict get $start_insts $name] ne [[$inst getMaster] getName] } {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && $net ne "" && [$net getSigType] ni { POWER GROUND } } {
        dict set touched [$net getName] 1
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
       && ![dict exists $touched $name] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/recover_route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Fill and record
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts [format "ECO summary: %d partition clock buffers, %d registers to x1, %d repair buffers smaller, %d nets routed" \
  [llength $new_cells] $registers $buffers $rerouted]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
