# ---------------------------------------------------------------------------
# check_floorplan.tcl   Channel layout against its floorplan and scan plan
# ---------------------------------------------------------------------------

# A failed check exits with 1, so that make and CI stop. CHECK_DEF, where
# set, is read with the flow's LEFs in place of CHECK_ODB.
if { [info exists ::env(CHECK_DEF)] } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
}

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
# and no smaller than the flow settings' row count (PARTITION_ROWS).
set planned_rows 0
if { [info exists ::env(PARTITION_ROWS)] && [string is integer -strict $::env(PARTITION_ROWS)] } {
  set planned_rows $::env(PARTITION_ROWS)
}
set rows [expr { $height / 0.27 }]
set ok [expr { [near $width [expr { 2 * $height }]] && [on_grid $height 0.27]
               && [on_grid $width 0.432] && $planned_rows > 0 && round($rows) >= $planned_rows }]
result outline $ok [format "%.3f x %.3f um, %d rows (flow settings: %s)" $width $height \
  [expr { round($rows) }] [expr { $planned_rows ? $planned_rows : "no PARTITION_ROWS" }]]

# Cells, taps and memories over the outline. The outline was fixed at 48%
# of the first synthesis; placement with scan and repair must stay under
# 55%, and an outline above the flow settings' row count must not fall
# below 40%. Fill and decap cells (class CORE SPACER) only take the sites
# that a routed layout leaves free, so they are left out and counted in the
# line. They are told by their class alone, never by name or source: a
# figure that left out more than fill would pass a crowded layout, where
# one that counted fill could only fail.
set cell_area 0
set macro_area 0
set macros {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "CORE_SPACER" } {
    incr fill
  } elseif { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]
set ok [expr { $utilization <= 55.0 && (round($rows) == $planned_rows || $utilization >= 40.0) }]
set detail [format "%.1f%% (cells %.0f um2, memories %.0f um2)" $utilization $cell_area $macro_area]
if { $fill } {
  append detail ", $fill fill and decap cells left out"
}
result utilization $ok $detail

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

# Memories by master, each with the height at which it stands: grade 1's
# 64-row bank at mid-height, the derivative's 256-row bank flush south, as
# the capture memory is in both.
set memory_plan {
  fakeram7_64x256   { coefficient  middle }
  fakeram7_256x256  { coefficient  south  }
  fakeram_256x128   { capture      south  }
}

# Memory at its planned height: flush south, or within 1.08 um of mid-height
proc at_height { inst } {
  global memory_plan die height
  set box [$inst getBBox]
  if { [lindex [dict get $memory_plan [[$inst getMaster] getName]] 1] eq "south" } {
    return [expr { [$box yMin] == [$die yMin] }]
  }
  set centre [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  return [expr { abs($centre - $height / 2) <= 1.08 }]
}

set roles [dict create coefficient {} capture {}]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if { [dict exists $memory_plan $master] } {
    dict lappend roles [lindex [dict get $memory_plan $master] 0] $macro
  }
}
set banks    [dict get $roles coefficient]
set captures [dict get $roles capture]
set coefficient [expr { [llength $banks] == 1 ? [lindex $banks 0] : "NULL" }]
set capture     [expr { [llength $captures] == 1 ? [lindex $captures 0] : "NULL" }]
result memories [expr { $coefficient ne "NULL" && $capture ne "NULL" && [llength $macros] == 2 }] \
  "[llength $macros] macros ([join [lmap macro $macros { [$macro getMaster] getName }] {, }])"

if { $coefficient ne "NULL" } {
  set box [$coefficient getBBox]
  lassign [pin_side $coefficient] side off_track
  set ok [expr { [$box xMin] == [$die xMin] && [at_height $coefficient]
                 && $side eq "east" && $off_track == 0 && [$coefficient isFixed] }]
  result coefficient_memory $ok [format "(%.3f, %.3f) %s, pins %s, %d pins off M4 tracks, %s" \
    [um [$box xMin]] [um [$box yMin]] [$coefficient getOrient] $side $off_track [$coefficient getPlacementStatus]]
}

if { $capture ne "NULL" } {
  set box [$capture getBBox]
  lassign [pin_side $capture] side off_track
  set ok [expr { [$box xMax] == [$die xMax] && [at_height $capture]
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

# No signal pin within a memory's keep-out: its box grown by the pin-side
# keep-out on the side its pins face and by the narrow one elsewhere. On a
# side flush with the die the grown box passes the die edge, and so takes
# in the edge's pins along the memory.
set keepout_boxes {}
foreach macro $macros {
  set box  [$macro getBBox]
  set side [lindex [pin_side $macro] 0]
  lappend keepout_boxes [list [[$macro getMaster] getName] \
    [expr { [$box xMin] - ($side eq "east" ? $side_keepout : $pin_keepout) }] \
    [expr { [$box yMin] - $side_keepout }] \
    [expr { [$box xMax] + ($side eq "west" ? $side_keepout : $pin_keepout) }] \
    [expr { [$box yMax] + $side_keepout }]]
}
set signal_pins 0
set fenced {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in { POWER GROUND } } {
    continue
  }
  incr signal_pins
  set inside ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      foreach keepout $keepout_boxes {
        lassign $keepout master x1 y1 x2 y2
        if { [$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2 } {
          set inside [format "%s (%.2f, %.2f) by %s" [$port getName] \
            [um [expr { ([$shape xMin] + [$shape xMax]) / 2 }]] [um [expr { ([$shape yMin] + [$shape yMax]) / 2 }]] $master]
        }
      }
    }
  }
  if { $inside ne "" } {
    lappend fenced $inside
  }
}
result pin_keepouts [expr { [llength $fenced] == 0 && [llength $keepout_boxes] > 0 }] \
  "$signal_pins signal pins, [llength $fenced] inside the keep-outs of [llength $keepout_boxes] memories[expr { [llength $fenced] ? ": [join [lrange $fenced 0 4] {, }]" : "" }]"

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
set wired 0
set m6_level [[$tech findLayer M6] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  incr wired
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
# lies on one. In a routed layout no signal shape may cover a track or come
# within a minimum spacing of its wire either. The flow's final DEF is
# written without the blockages, so a routed layout without any is judged
# by its wires alone.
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

# Signal shapes on M6 (for a via, its M6 box alone), by the tracks they reach
set crossed [dict create]
set m6_shapes 0
if { $wired } {
  set reach    [expr { [$m6 getWidth] / 2 + [$m6 getSpacing] }]
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    $iterator begin $wire
    while { [$iterator next $shape] } {
      set spans {}
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set origin [expr { [$shape yMin] - [[$via getBBox] yMin] }]
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] eq $m6 } {
            lappend spans [list [expr { $origin + [$box yMin] }] [expr { $origin + [$box yMax] }]]
          }
        }
      } elseif { [$shape getTechLayer] eq $m6 } {
        lappend spans [list [$shape yMin] [$shape yMax]]
      }
      foreach span $spans {
        incr m6_shapes
        lassign $span low high
        set k [expr { max(0, int(floor(($low - $reach - $offset) / double($pitch))) + 1) }]
        for { set y [expr { $offset + $k * $pitch }] } { $y - $reach < $high && $y < [$die yMax] } { incr y $pitch } {
          dict lappend crossed $y [$net getName]
        }
      }
    }
  }
}
set by_wires [expr { $wired > 0 && [llength $blocked] == 0 }]
set ok [expr { ($missing == 0 || $by_wires) && $covered == 0 && [dict size $crossed] == 0 && $tracks > 0 }]
if { $by_wires } {
  set detail [format "%d of %d clear of %d signal M6 shapes, no blockages in the routed layout" \
    [expr { $tracks - [dict size $crossed] }] $tracks $m6_shapes]
} else {
  set detail [format "%d of %d blocked" [expr { $tracks - $missing }] $tracks]
}
append detail [format " (pitch %.3f um, offset %.3f um), %d supply shapes on them" \
  $::env(RESERVED_M6_PITCH) $::env(RESERVED_M6_OFFSET) $covered]
if { $wired && !$by_wires } {
  append detail ", [dict size $crossed] reached by $m6_shapes signal M6 shapes"
}
if { [dict size $crossed] } {
  set y [lindex [dict keys $crossed] 0]
  append detail [format " (first: %s at y %.3f um)" [lindex [dict get $crossed $y] 0] [um $y]]
}
result reserved_tracks $ok $detail

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Buffers, inverters and the hold delay cells that hold repair puts in a
# routed layout
proc repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Net behind repeaters, walking toward the driver, and the numbers of
# inverters and hold cells passed
proc source_net { net } {
  set inversions 0
  set holds 0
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
    if { [string match HB* [[$driver getMaster] getName]] } {
      incr holds
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inversions $holds]
}

# Every flip-flop is a scan flop, with its enable on scan_en. A spare
# flop of revision B (named spare_g*, its output read by no cell and no
# port) stays out of the function and the chains until a metal change uses
# it, and is counted apart.
proc output_read { inst } {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { [$term isOutputSignal] && $net ne "NULL"
         && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      return 1
    }
  }
  return 0
}

# Flip-flops allowed without scan, one "instance,reason" a line in the file
# that FLOORPLAN_NONSCAN names. Each must exist, be a flop without scan and
# have its output read, so that the list cannot outlive the change it
# describes.
set listed [dict create]
set list_faults {}
set seen {}
if { [info exists ::env(FLOORPLAN_NONSCAN)] && $::env(FLOORPLAN_NONSCAN) ne "" } {
  if { [catch { open $::env(FLOORPLAN_NONSCAN) } handle] } {
    lappend list_faults "[file tail $::env(FLOORPLAN_NONSCAN)] not readable"
  } else {
    while { [gets $handle line] >= 0 } {
      set line [string trim $line]
      if { $line eq "" || [string index $line 0] eq "#" } {
        continue
      }
      regexp {^([^,]*),?(.*)$} $line -> name reason
      set name   [string trim $name]
      set reason [string trim $reason]
      set inst   [$block findInst $name]
      if { $name in $seen } {
        lappend list_faults "$name listed twice"
      } elseif { $reason eq "" } {
        lappend list_faults "$name without a reason"
      } elseif { $inst eq "NULL" } {
        lappend list_faults "$name not found"
      } elseif { [string match SDF* [[$inst getMaster] getName]] } {
        lappend list_faults "$name is a scan flop"
      } elseif { ![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
        lappend list_faults "$name is no flip-flop"
      } elseif { ![output_read $inst] } {
        lappend list_faults "$name is read by nothing"
      } else {
        dict set listed $name $reason
      }
      lappend seen $name
    }
    close $handle
  }
}

set scan {}
set plain {}
set spares 0
set enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [dict exists $listed [$inst getName]] } {
    continue
  } elseif { [string match spare_g* [$inst getName]] && ![output_read $inst] } {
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
set detail "[llength $scan] scan flops, [llength $plain] flip-flops without scan"
if { [llength $plain] } {
  append detail " ([join [lrange $plain 0 3] {, }][expr { [llength $plain] > 4 ? ", ..." : "" }])"
}
append detail ", $loose enables off scan_en, $spares unread spare cells left out"
if { [dict size $listed] || [llength $list_faults] } {
  append detail ", [dict size $listed] listed without scan"
}
if { [dict size $listed] } {
  set entries [lmap { name reason } $listed { string cat $name " (" $reason ")" }]
  append detail ": [join $entries {, }]"
}
if { [llength $list_faults] } {
  append detail "; list faults: [join $list_faults {, }]"
}
result scan_flops [expr { [llength $scan] > 0 && [llength $plain] == 0 && $loose == 0
                          && [llength $list_faults] == 0 }] $detail

# Four chains from scan_in[k] to scan_out[k], each flop in one chain
set next {}
set behind_holds 0
foreach inst $scan {
  lassign [source_net [[$inst findITerm SI] getNet]] from inversions holds
  if { $from ne "NULL" } {
    dict lappend next [$from getName] $inst
    if { $holds } {
      incr behind_holds
    }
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
    lappend broken "chain $chain ends at '$net' short of scan_out\[$chain\]"
  }
  lappend lengths $length
}
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
result scan_chains [expr { [llength $broken] == 0 && $visited == [llength $scan] && $spread <= 1 }] \
  "lengths $lengths, $visited of [llength $scan] flops, $behind_holds behind hold cells[expr { [llength $broken] ? ", [join $broken {, }]" : "" }]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if { $failures } {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
