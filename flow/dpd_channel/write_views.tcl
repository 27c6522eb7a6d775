# ---------------------------------------------------------------------------
# write_views.tcl   Partition abstract and one corner's timing view
# ---------------------------------------------------------------------------
# Run once a corner, each in its own session: with both corners loaded the
# fast view takes the slow clock-to-output and hides hold at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set corner $::env(CORNERS)
set views  $::env(VIEWS_DIR)
set block  [ord::get_db_block]
set design [$block getName]
set tree   [expr { [llength [get_cells -quiet -filter "ref_name =~ BUFx*" *clkbuf*]] > 0 }]

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

set ::clock_tree_built $tree
set ::skip_port_driver 1
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
if { $tree } {
  set_propagated_clock [all_clocks]
}

# Routed views take the extracted parasitics, earlier ones the estimate
if { [info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne "" } {
  read_spef -corner $corner $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

# The model would otherwise carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "Timing view $views/${design}_$corner.lib ([expr { $tree ? "propagated" : "ideal" }] clock)"

# ---------------------------------------------------------------------------
# Abstract, with the slow corner
# ---------------------------------------------------------------------------

# The reserved M6 tracks are blocked inside the partition but free to the
# top. The abstract closes M6 between them, 0.032 um clear of a wire on a
# reserved track, except where the supply lines (pins) fill both free tracks.
proc reserved_m6_obstructions { } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [expr { [[$block getDieArea] dx] / double($dbu) }]
  set height [expr { [[$block getDieArea] dy] / double($dbu) }]
  set lines {}
  foreach name { VDD VSS } {
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        lappend lines [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      }
    }
  }
  set rects {}
  set pitch $::env(RESERVED_M6_PITCH)
  for { set track $::env(RESERVED_M6_OFFSET) } { $track < $height } { set track [expr { $track + $pitch }] } {
    set bottom [expr { $track + 0.048 }]
    set top    [expr { min($track + $pitch - 0.048, $height) }]
    set supply 0
    foreach line $lines {
      if { $line > $bottom && $line < $top } {
        set supply 1
      }
    }
    if { !$supply && $top > $bottom } {
      lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $top]
    }
  }
  return $rects
}

# Each M6 supply line becomes one pin pad over every M5 strap of its net
# that it crosses, where the via stacks stand, and obstruction elsewhere.
# With the whole line as pin, the top's drop analysis fed the partition's
# current all along the line and read 6 to 7% of drop.
proc supply_pads { } {
  set block [ord::get_db_block]
  set m5    [[ord::get_db_tech] findLayer M5]
  set m6    [[ord::get_db_tech] findLayer M6]
  set dbu   [$block getDbUnitsPerMicron]
  set rects {}
  set pads  0
  foreach name { VDD VSS } {
    set straps {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX] } {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]

    set port [$block findBTerm $name]
    foreach pin [$port getBPins] {
      set lines {}
      foreach box [$pin getBoxes] {
        if { [$box getTechLayer] eq $m6 } {
          lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if { ![llength $lines] } {
        continue
      }
      odb::dbBPin_destroy $pin
      foreach line $lines {
        lassign $line x_low y_low x_high y_high
        set y [expr { ($y_low + $y_high) / 2 }]
        set free $x_low
        foreach strap $straps {
          lassign $strap left right bottom top
          if { $y < $bottom || $y > $top || $right <= $x_low || $left >= $x_high } {
            continue
          }
          set pad [odb::dbBPin_create $port]
          odb::dbBox_create $pad $m6 $left $y_low $right $y_high
          $pad setPlacementStatus FIRM
          incr pads
          if { $left > $free } {
            lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr { $free / double($dbu) }] \
              [expr { $y_low / double($dbu) }] [expr { $left / double($dbu) }] [expr { $y_high / double($dbu) }]]
          }
          set free $right
        }
        if { $free < $x_high } {
          lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr { $free / double($dbu) }] \
            [expr { $y_low / double($dbu) }] [expr { $x_high / double($dbu) }] [expr { $y_high / double($dbu) }]]
        }
      }
    }
  }
  puts "Abstract supply pins: $pads M6 pads over the M5 straps, [llength $rects] line pieces closed"
  return $rects
}

if { $corner eq "slow" } {
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] eq $m6 } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set line_rects [supply_pads]
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set file [open $lef]
  set text [read $file]
  close $file
  set whole [format "    LAYER M6 ;\n     RECT  0 0 %g %g ;\n" \
    [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }] \
    [expr { [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron]) }]]
  set rects [reserved_m6_obstructions]
  if { [string first $whole $text] < 0 } {
    utl::error FLW 941 "The abstract has no whole-area M6 obstruction to replace."
  }
  set text [string map [list $whole "    LAYER M6 ;\n[join [concat $rects $line_rects] \n]\n"] $text]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "Abstract $lef: M6 closed in [llength $rects] bands and [llength $line_rects] line pieces, reserved tracks and supply pads open"
}
