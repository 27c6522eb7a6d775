# ---------------------------------------------------------------------------
# pins.tcl   Top pin placement by interface
# ---------------------------------------------------------------------------

# A released top keeps its pins: with a pin table given, every signal pin
# takes the edge, layer and position that the table gives, as grade 2 and
# revision B take grade 1's, since the pin placer would order the west
# edge afresh on each new placement.
if { [info exists ::env(TOP_PIN_TABLE_FILE)] } {
  set ::env(GRADE1_PIN_TABLE) $::env(TOP_PIN_TABLE_FILE)
  source [file join [file dirname [info script]] .. grade2 dpd_top pins.tcl]
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_height [expr { [$die yMax] / double($dbu) }]

# ---------------------------------------------------------------------------
# Samples, DAC codes and partition scan chains
# ---------------------------------------------------------------------------

# Each smp_* pin stands on the south edge straight under the partition pin
# that it feeds, and each dac_* pin on the north edge straight over the pin
# that drives it, on the same layer, so both cross their strip as one
# straight wire. Buffers between port and partition are looked through.
# The scan pins of the chains through the partitions stand under their
# partition pins too: from the west edge, the far partitions' chains missed
# the 100 ps port budget by some 75 ps on their wire alone.
proc partition_pin_of { net depth } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getName] eq "dpd_channel" } {
      return $iterm
    }
  }
  if { $depth == 0 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if { $other ne $iterm && $other_net ne "NULL" && [$other getSigType] eq "SIGNAL" } {
        set found [partition_pin_of $other_net [expr { $depth - 1 }]]
        if { $found ne "" } {
          return $found
        }
      }
    }
  }
  return ""
}

set aligned 0
set unaligned {}
set scan_aligned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set scan [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]
  if { ![string match smp_* $name] && ![string match dac_* $name] && !($scan && $chain < 16) } {
    continue
  }
  set iterm [partition_pin_of [$bterm getNet] 3]
  if { $iterm eq "" } {
    lappend unaligned $name
    continue
  }
  if { $scan } {
    lappend scan_aligned $name
  }
  set inst_box [[$iterm getInst] getBBox]
  set pin_box  [$iterm getBBox]
  set mpin     [lindex [[$iterm getMTerm] getMPins] 0]
  set layer    [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  set width [expr { ([$pin_box xMax] - [$pin_box xMin]) / double($dbu) }]
  if { [$pin_box yMin] == [$inst_box yMin] } {
    set y 0.0
  } else {
    set y $die_height
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width 0.24] -force_to_die_boundary
  incr aligned
}
puts "Pins: $aligned sample, DAC and scan pins aligned with their partition pins"
if { [llength $unaligned] } {
  error "pins: no partition pin found for [llength $unaligned] ports: [lrange $unaligned 0 9]"
}

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------

# From south to north: scan enables and the top's own chains, feedback,
# clocks and resets, register port. The feedback pins face the two feedback
# SRAMs and the register port the results SRAM at the top of the column.
# Each group gets a share of the edge in proportion to its pin count.
set groups {
  scan     { scan_* }
  feedback { fb_* }
  control  { dsp_clk cfg_clk dsp_rst_n cfg_rst_n }
  register { reg_* }
}
set margin 2.0
set gap    1.0

set counts {}
set total 0
foreach { group patterns } $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [lsearch -exact $scan_aligned [$bterm getName]] >= 0 } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  dict set counts $group $names
  incr total [llength $names]
}

set span [expr { $die_height - 2 * $margin - $gap * ([dict size $counts] - 1) }]
set low $margin
dict for { group names } $counts {
  set high [expr { $low + $span * [llength $names] / double($total) }]
  set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $low $high]
  puts [format "Pins: %-9s %3d pins on the west edge from %6.2f to %6.2f um" \
    $group [llength $names] $low $high]
  set low [expr { $high + $gap }]
}
