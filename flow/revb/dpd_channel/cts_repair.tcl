# ---------------------------------------------------------------------------
# cts_repair.tcl   Memory clocks ahead of the registers, then repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ---------------------------------------------------------------------------
# Register tree branches
# ---------------------------------------------------------------------------

# Nets of the tree, from the clock port through its buffers, that feed leaf
# buffers, each with the leaf buffers that clock registers. Branches behind
# the clock gate are left out, so a memory never hangs behind an enable.
set branches {}
set nets [list [[$block findBTerm dsp_clk] getNet]]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    set leaves {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend next $output
      foreach load [$output getITerms] {
        if { [string match SDFH* [[[$load getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
    if { [llength $leaves] } {
      lappend branches [list $net $leaves]
    }
  }
  set nets $next
}
if { ![llength $branches] } {
  utl::error FLW 952 "No branch of the dsp_clk tree feeds register leaves."
}

# ---------------------------------------------------------------------------
# Memory clocks
# ---------------------------------------------------------------------------

# Each memory gets a leaf buffer of its own, beside its clock pin outside
# the keep-out, on the net that drives the branch whose leaf stands
# nearest, so that it is clocked a stage nearer the root than in grade 1.
# Its inputs want 50 ps of hold, and the registers that drive them were
# padded with hold buffers when both were clocked alike (runs/revb-01).
# Joined straight to the branch, without a buffer of its own, the memory's
# pin and wire slowed the branch: hold at the tree fell from -540 to -1,766
# ps of total slack at FF, where grade 1's hookup gave -820.
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set leaf_cell [lindex $::env(CTS_BUF_LIST) 0]
set offset    [expr { round(($::env(MACRO_PIN_KEEPOUT) + 0.8) * $dbu) }]

foreach entry $::memory_clocks {
  lassign $entry name original
  set memory [$block findInst $name]
  set pin [$memory findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set best ""
  foreach branch $branches {
    lassign $branch net leaves
    foreach leaf $leaves {
      lassign [centre [$leaf getBBox]] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set chosen $net
      }
    }
  }


  # One stage nearer the root: the net that drives the branch's buffer
  foreach term [$chosen getITerms] {
    if { [$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]] } {
      set chosen [[[$term getInst] findITerm A] getNet]
    }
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
  puts [format "Memory clock %s/clk: own leaf on %s, nearest leaf %.1f um away" $name \
    [$chosen getName] [expr { $best / double($dbu) }]]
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
