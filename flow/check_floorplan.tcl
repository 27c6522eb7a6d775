# ---------------------------------------------------------------------------
# check_floorplan.tcl   Channel layout against its floorplan and scan plan
# ---------------------------------------------------------------------------

# A failed check exits with 1, so that make and CI stop.
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc result { name ok detail } {
  global failures
  puts [format "%-4s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failures
  }
}

proc near { a b { tolerance 0.0015 } } {
  return [expr { abs($a - $b) <= $tolerance }]
}

proc on_grid { value step } {
  set steps [expr { $value / $step }]
  return [expr { abs($steps - round($steps)) < 1e-4 }]
}

set width  [um [$die dx]]
set height [um [$die dy]]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

# A 2:1 rectangle of whole rows (0.27 um), its width on the 0.432 um grid,
# and no smaller than 312 rows.
set rows [expr { $height / 0.27 }]
set ok [expr { [near $width [expr { 2 * $height }]] && [on_grid $height 0.27]
               && [on_grid $width 0.432] && round($rows) >= 312 }]
result outline $ok [format "%.3f x %.3f um, %d rows" $width $height [expr { round($rows) }]]

# Cells, taps and memories over the outline. The outline was fixed at 48%
# of the first synthesis; placement with scan and repair must stay under
# 55%, and an outline above the minimum must not fall below 40%.
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]
set ok [expr { $utilization <= 55.0 && (round($rows) == 312 || $utilization >= 40.0) }]
result utilization $ok [format "%.1f%% (cells %.0f um2, memories %.0f um2)" $utilization $cell_area $macro_area]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# Side of the macro that its signal pins face, from their shapes
proc pin_side { inst } {
  set box [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set east 0
  set west 0
  set off_track 0
  foreach term [$inst getITerms] {
    if { [$term getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$term getBBox]
    if { ([$pin_box xMin] + [$pin_box xMax]) / 2 > $middle } {
      incr east
    } else {
      incr west
    }
    set y [um [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
    if { ![on_grid [expr { $y - 0.012 }] 0.048] } {
      incr off_track
    }
  }
  if { $east && !$west } { set side east } elseif { $west && !$east } { set side west } else { set side mixed }
  return [list $side $off_track]
}

set coefficient [$block findInst u_coef_bank/u_sram/u_macro]
set capture     [$block findInst u_capture/u_sram/u_macro]
result memories [expr { $coefficient ne "NULL" && $capture ne "NULL" && [llength $macros] == 2 }] \
  "[llength $macros] macros"

if { $coefficient ne "NULL" } {
  set box [$coefficient getBBox]
  lassign [pin_side $coefficient] side off_track
  set centre [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set ok [expr { [$box xMin] == [$die xMin] && abs($centre - $height / 2) <= 1.08
                 && $side eq "east" && $off_track == 0 && [$coefficient isFixed] }]
  result coefficient_memory $ok [format "(%.3f, %.3f) %s, pins %s, %d pins off M4 tracks, %s" \
    [um [$box xMin]] [um [$box yMin]] [$coefficient getOrient] $side $off_track [$coefficient getPlacementStatus]]
}

if { $capture ne "NULL" } {
  set box [$capture getBBox]
  lassign [pin_side $capture] side off_track
  set ok [expr { [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]
                 && $side eq "west" && $off_track == 0 && [$capture isFixed] }]
  result capture_memory $ok [format "(%.3f, %.3f) %s, pins %s, %d pins off M4 tracks, %s" \
    [um [$box xMin]] [um [$box yMin]] [$capture getOrient] $side $off_track [$capture getPlacementStatus]]
}

# No cell but taps and end caps within a keep-out: the pin side's in x,
# the narrow one above and below.
set pin_keepout  [expr { round($::env(MACRO_PIN_KEEPOUT) * $dbu) }]
set side_keepout [expr { round($::env(MACRO_SIDE_KEEPOUT) * $dbu) }]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr { [$box xMin] - $pin_keepout }]
  set x2 [expr { [$box xMax] + $pin_keepout }]
  set y1 [expr { [$box yMin] - $side_keepout }]
  set y2 [expr { [$box yMax] + $side_keepout }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2 } {
      lappend intruders [$inst getName]
    }
  }
}
result keep_outs [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells inside[expr { [llength $intruders] ? " (first: [lindex $intruders 0])" : "" }]"

# ---------------------------------------------------------------------------
# Pins by interface and edge
# ---------------------------------------------------------------------------

# Lanes are four equal columns between the memories' pin-side keep-outs.
if { $coefficient ne "NULL" && $capture ne "NULL" } {
  set lane_west  [um [expr { [[$coefficient getBBox] xMax] + $pin_keepout }]]
  set lane_east  [um [expr { [[$capture getBBox] xMin] - $pin_keepout }]]
} else {
  set lane_west [expr { $width * 0.2 }]
  set lane_east [expr { $width * 0.9 }]
}
set lane_width [expr { ($lane_east - $lane_west) / 4.0 }]
set middle     [expr { $lane_west + 2 * $lane_width }]

# Edge and x of a port's pin
proc pin_place { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port eq "NULL" || [llength [$port getBPins]] == 0 } {
    return {none 0}
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set die [$block getDieArea]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge $x [[$box getTechLayer] getName]]
}

set misplaced {}
set count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [$port getSigType] in { POWER GROUND } } {
    continue
  }
  incr count
  lassign [pin_place $name] edge x layer
  set lane -1
  if { [regexp {^(smp_data|dac_code)\[(\d+)\]$} $name -> bus bit] } {
    set lane [expr { $bit / ($bus eq "smp_data" ? 16 : 14) }]
  }
  set in_lane [expr { $lane < 0 || ($x >= $lane_west + $lane * $lane_width - 0.01
                                    && $x <= $lane_west + ($lane + 1) * $lane_width + 0.01) }]
  switch -glob -- $name {
    smp_* { set ok [expr { $edge eq "south" && $x >= $lane_west && $x <= $lane_east && $in_lane }] }
    dac_* { set ok [expr { $edge eq "north" && $x >= $lane_west && $x <= $lane_east && $in_lane }] }
    cap_* { set ok [expr { $edge eq "south" && $x >= $middle && $x <= $lane_east }] }
    rb_* - cf_* - scan_* - rst_n - dsp_clk {
      set ok [expr { $edge eq "south" && $x <= $middle + 3.0 }]
    }
    default { set ok 0 }
  }
  if { $ok && $layer ni { M4 M5 } } {
    set ok 0
  }
  if { !$ok } {
    lappend misplaced "$name ($edge [format %.2f $x] $layer)"
  }
}
result pin_sides [expr { [llength $misplaced] == 0 }] \
  "$count ports, [llength $misplaced] misplaced[expr { [llength $misplaced] ? ": [lrange $misplaced 0 4]" : "" }]"

# ---------------------------------------------------------------------------
# Routing layers and flow settings
# ---------------------------------------------------------------------------

set settings {}
foreach { name wanted } { MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 CORNERS {slow fast} } {
  if { ![info exists ::env($name)] || $::env($name) ne $wanted } {
    lappend settings "$name is not '$wanted'"
  }
}
if { [lsearch -glob $::env(DONT_USE_CELLS) DFFHQx4*] < 0 } {
  lappend settings "DFFHQx4 is usable"
}
set high 0
set m6_level [[$tech findLayer M6] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  $decoder begin $wire
  while { [set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $step in $paths } {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif { $step == $odb::dbWireDecoder_TECH_VIA } {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    if { $level > $m6_level } {
      incr high
    }
  }
}
if { $high } {
  lappend settings "$high signal wire shapes above M6"
}
result routing_layers [expr { [llength $settings] == 0 }] \
  [expr { [llength $settings] ? [join $settings "; "] : "M2 to M6, corners slow and fast, DFFHQx4 barred" }]

# ---------------------------------------------------------------------------
# Reserved M6 tracks
# ---------------------------------------------------------------------------

# Every reserved track is blocked over the whole width, and no supply shape
# lies on one.
set m6 [$tech findLayer M6]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
    lappend blocked [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
set offset [expr { round($::env(RESERVED_M6_OFFSET) * $dbu) }]
set pitch  [expr { round($::env(RESERVED_M6_PITCH) * $dbu) }]
set missing 0
set tracks 0
for { set y $offset } { $y < [$die yMax] } { incr y $pitch } {
  incr tracks
  if { [lsearch -exact -integer $blocked $y] < 0 } {
    incr missing
  }
}
set half [expr { [$m6 getWidth] / 2 }]
set covered 0
foreach name { VDD VSS } {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $m6 } {
        continue
      }
      set first [expr { int(ceil(([$box yMin] - $half - $offset) / double($pitch))) }]
      for { set k $first } { $offset + $k * $pitch - $half < [$box yMax] } { incr k } {
        incr covered
      }
    }
  }
}
result reserved_tracks [expr { $missing == 0 && $covered == 0 && $tracks > 0 }] \
  [format "%d of %d blocked (pitch %.3f um, offset %.3f um), %d supply shapes on them" \
    [expr { $tracks - $missing }] $tracks $::env(RESERVED_M6_PITCH) $::env(RESERVED_M6_OFFSET) $covered]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

proc repeater { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Net behind buffers and inverters, walking toward the driver, and the
# number of inverters passed
proc source_net { net } {
  set inversions 0
  while { $net ne "NULL" } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" || ![repeater $driver] } {
      break
    }
    if { [string match INV* [[$driver getMaster] getName]] } {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inversions]
}

# Every flip-flop is a scan flop, with its enable on scan_en. A spare
# flop of revision B (named spare_g*, its output read by nothing) stays out
# of the function and the chains until a metal change uses it, and is
# counted apart.
proc unread_spare { inst } {
  if { ![string match spare_g* [$inst getName]] } {
    return 0
  }
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}
set scan {}
set plain {}
set spares 0
set enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [unread_spare $inst] } {
    incr spares
  } elseif { [string match SDFH* [$master getName]] } {
    lappend scan $inst
    lassign [source_net [[$inst findITerm SE] getNet]] net inversions
    if { $net ne $enable || $inversions % 2 } {
      incr loose
    }
  } elseif { [regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]] } {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr { [llength $scan] > 0 && [llength $plain] == 0 && $loose == 0 }] \
  "[llength $scan] scan flops, [llength $plain] flip-flops without scan, $loose enables off scan_en,\
   $spares unread spare cells left out"

# Four chains from scan_in[k] to scan_out[k], each flop in one chain
set next {}
foreach inst $scan {
  set from [lindex [source_net [[$inst findITerm SI] getNet]] 0]
  if { $from ne "NULL" } {
    dict lappend next [$from getName] $inst
  }
}
set lengths {}
set visited 0
set broken {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set net [expr { $port_net eq "NULL" ? "" : [$port_net getName] }]
  set length 0
  while { [dict exists $next $net] } {
    set flops [dict get $next $net]
    if { [llength $flops] != 1 } {
      lappend broken "chain $chain forks at $net"
      break
    }
    set flop [lindex $flops 0]
    incr length
    incr visited
    set net [[[$flop findITerm QN] getNet] getName]
  }
  set out [lindex [source_net [[$block findBTerm scan_out\[$chain\]] getNet]] 0]
  if { $out eq "NULL" || [$out getName] ne $net } {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
result scan_chains [expr { [llength $broken] == 0 && $visited == [llength $scan] && $spread <= 1 }] \
  "lengths $lengths, $visited of [llength $scan] flops[expr { [llength $broken] ? ", [join $broken {, }]" : "" }]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if { $failures } {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
