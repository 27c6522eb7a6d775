# ---------------------------------------------------------------------------
# cts_repair.tcl   Memory clocks ahead of the registers, then repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

# Nets of the tree below its root buffer, each with its depth in buffers
# from the clock port. Branches behind the clock gates are left out, so a
# memory never hangs behind an enable.
set tree {}
set nets [list [[$block findBTerm dsp_clk] getNet]]
set depth 0
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    if { $depth > 0 } {
      lappend tree [list $net $depth]
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set nets $next
  incr depth
}
if { [llength $tree] < 2 } {
  utl::error FLW 952 "The dsp_clk tree has no nets below its root buffer."
}

# ---------------------------------------------------------------------------
# Memory clocks
# ---------------------------------------------------------------------------

# Each memory gets a leaf buffer of its own, beside its clock pin outside
# the keep-out, on the earliest tree net that has a pin within
# MEMORY_CLOCK_REACH of the memory's clock pin, the nearer of two equally
# early nets. Its inputs want 50 ps of hold, and an early memory clock saves
# the hold cells on its write data. Revision B's rule, one stage above the
# nearest register leaf, clocked the 256-row bank only 10 ps ahead of its
# staging registers at FF, against 25 ps in revision B (runs/mb-02). The
# root buffer's own net is left out: a memory wire there slows every branch.
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set leaf_cell [lindex $::env(CTS_BUF_LIST) 0]
set offset    [expr { round(($::env(MACRO_PIN_KEEPOUT) + 0.8) * $dbu) }]
set reach     [expr { round($::env(MEMORY_CLOCK_REACH) * $dbu) }]

foreach entry $::memory_clocks {
  lassign $entry name original
  set memory [$block findInst $name]
  set pin [$memory findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set chosen ""
  foreach branch $tree {
    lassign $branch net depth
    if { $depth < 2 } {
      continue
    }
    set nearest ""
    foreach term [$net getITerms] {
      lassign [centre [$term getBBox]] term_x term_y
      set distance [expr { abs($term_x - $x) + abs($term_y - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest eq "" || $nearest > $reach } {
      continue
    }
    if { $chosen eq "" || $depth < $chosen_depth || ($depth == $chosen_depth && $nearest < $chosen_distance) } {
      set chosen $net
      set chosen_depth $depth
      set chosen_distance $nearest
    }
  }
  if { $chosen eq "" } {
    utl::error FLW 953 "No dsp_clk tree net within $::env(MEMORY_CLOCK_REACH) um of $name/clk."
  }
  $pin connect $chosen

  set box [$memory getBBox]
  if { $x < ([$box xMin] + [$box xMax]) / 2 } {
    set buffer_x [expr { [$box xMin] - $offset }]
  } else {
    set buffer_x [expr { [$box xMax] + $offset }]
  }
  set buffer_y [expr { min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu) }]
  insert_buffer -buffer_cell $leaf_cell -load_pins [get_pins $name/clk] \
    -location [list [expr { $buffer_x / double($dbu) }] [expr { $buffer_y / double($dbu) }]] \
    -buffer_name memory_clock -net_name memory_clock
  puts [format "Memory clock %s/clk: own leaf on %s, %d buffers from the port, its nearest pin %.1f um away" \
    $name [$chosen getName] $chosen_depth [expr { $chosen_distance / double($dbu) }]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Constraints against the tree
# ---------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slack_summary { stage } {
  foreach corner $::env(CORNERS) {
    puts [format "%-12s %-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %8.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
slack_summary "tree"
report_clock_skew -setup
report_clock_skew -hold

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_summary "repaired"
