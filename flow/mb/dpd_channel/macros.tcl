# ---------------------------------------------------------------------------
# macros.tcl   Memory placement in the multi-band partition
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]

# Both memories stand the full height and are found by their masters, so
# that a renamed hierarchy still places them.
proc memory_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 921 "Expected one $master_name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Both memories are taller than the core, which leaves out the outermost
# rows, so they are placed through the database, not place_macro. Lower
# edges on multiples of 2.16 um put the M4 pins on tracks.
proc place_memory { inst x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s at (%.3f, %.3f) - (%.3f, %.3f) %s" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] $orientation]
}

# ---------------------------------------------------------------------------
# Coefficient bank: flush west and south, pins facing east
# ---------------------------------------------------------------------------

# Mirrored, its read data (lower 37 um) face the shadow register and its
# write data (middle) the staging register, both in the lane region.
place_memory [memory_of fakeram7_256x256] 0 0 MY

# ---------------------------------------------------------------------------
# Capture memory: flush east and south, pins facing west
# ---------------------------------------------------------------------------

set capture [memory_of fakeram_256x128]
set width [expr { [[$capture getMaster] getWidth] / double($dbu) }]
place_memory $capture [expr { $die_width - $width }] 0 R0
