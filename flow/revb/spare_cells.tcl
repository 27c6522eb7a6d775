# ---------------------------------------------------------------------------
# spare_cells.tcl   Spare gate groups for metal-only changes
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc spare_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Grid pitch, and the reach that every free point must be within. The reach
# is kept 3 um under the 30 um rule for the legalizer's moves and for the
# coarse sampling here.
set pitch       [expr { round([spare_setting SPARE_PITCH_UM 24] * $dbu) }]
set pitch_y     [expr { round([spare_setting SPARE_PITCH_Y_UM [expr { double($pitch) / $dbu }]] * $dbu) }]
set reach       [expr { round([spare_setting SPARE_REACH_UM 27] * $dbu) }]
set halo        [expr { round([spare_setting SPARE_HALO_UM 2.16] * $dbu) }]
set sample_step [expr { round([spare_setting SPARE_SAMPLE_UM 2] * $dbu) }]
set clock_port  [spare_setting SPARE_CLOCK dsp_clk]

# ---------------------------------------------------------------------------
# Group content
# ---------------------------------------------------------------------------

# The kit has no MUX2: AO22 with the group's inverter on the select stands
# in for one. Two rows of cells per group, the tie cell last.
set kinds {
  nand2 NAND2x1_ASAP7_75t_L  0
  nor2  NOR2x1_ASAP7_75t_L   0
  inv   INVx1_ASAP7_75t_L    0
  buf   BUFx2_ASAP7_75t_L    0
  mux   AO22x1_ASAP7_75t_L   0
  xor2  XOR2x1_ASAP7_75t_L   0
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  flop  DFFHQNx1_ASAP7_75t_L 1
  tie   TIELOx1_ASAP7_75t_L  1
}
foreach { kind master_name row } $kinds {
  if { [$db findMaster $master_name] eq "NULL" } {
    utl::error FLW 971 "Spare cell master $master_name not found."
  }
}

# ---------------------------------------------------------------------------
# Free core
# ---------------------------------------------------------------------------

# Rows by their lower edge, with orientation and x extents
set ::spare_row_height 0
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::spare_row_height [expr { [$box yMax] - [$box yMin] }]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
if { [dict size $::spare_rows] == 0 } {
  utl::error FLW 972 "No rows to place spare cells in."
}
set ::spare_row_base [lindex [lsort -integer [dict keys $::spare_rows]] 0]

# Memories and partitions with their halo, and hard placement blockages
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Row under a point: {x_min x_max orient} or empty
proc spare_row_at { x y } {
  set bottom [expr { $::spare_row_base + (($y - $::spare_row_base) / $::spare_row_height) * $::spare_row_height }]
  if { ![dict exists $::spare_rows $bottom] } {
    return {}
  }
  foreach span [dict get $::spare_rows $bottom] {
    if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
      return [list $bottom {*}$span]
    }
  }
  return {}
}

proc spare_free { x y } {
  foreach box $::spare_blocked {
    lassign $box x_low y_low x_high y_high
    if { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high } {
      return 0
    }
  }
  return [expr { [llength [spare_row_at $x $y]] > 0 }]
}

# ---------------------------------------------------------------------------
# Group points
# ---------------------------------------------------------------------------

# A regular grid, centred on the core, with the points over blocks left out
set core [$block getCoreArea]
set core_width  [expr { [$core xMax] - [$core xMin] }]
set core_height [expr { [$core yMax] - [$core yMin] }]
set columns [expr { max(1, int(ceil(double($core_width) / $pitch))) }]
set lines   [expr { max(1, int(ceil(double($core_height) / $pitch_y))) }]
set points {}
for { set line 0 } { $line < $lines } { incr line } {
  set y [expr { [$core yMin] + round(($line + 0.5) * $core_height / $lines) }]
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + round(($column + 0.5) * $core_width / $columns) }]
    if { [spare_free $x $y] } {
      lappend points [list $x $y]
    }
  }
}
set grid_points [llength $points]

# Free core sampled on a coarse grid, with the squared distance of each
# sample to its nearest group point
set samples {}
for { set y [expr { [$core yMin] + $sample_step / 2 }] } { $y < [$core yMax] } { incr y $sample_step } {
  for { set x [expr { [$core xMin] + $sample_step / 2 }] } { $x < [$core xMax] } { incr x $sample_step } {
    if { [spare_free $x $y] } {
      lappend samples $x $y
    }
  }
}
set nearest {}
foreach { x y } $samples {
  set best 1e300
  foreach point $points {
    lassign $point point_x point_y
    set best [expr { min($best, double($x - $point_x) ** 2 + double($y - $point_y) ** 2) }]
  }
  lappend nearest $best
}

# Thin strips and the edges of blocks can lie out of the grid's reach. The
# westernmost sample out of reach is taken in turn, and a group goes to the
# free point within reach of it that covers the most uncovered samples,
# until every sample is within reach. Sweeping from one end spaces groups
# along a strip by twice the reach, where taking the farthest sample first
# left short gaps that each cost a group.
set reach_squared [expr { double($reach) ** 2 }]
while { 1 } {
  set uncovered {}
  set found 0
  set start_x 0
  set start_y 0
  foreach { x y } $samples best $nearest {
    if { $best > $reach_squared } {
      lappend uncovered $x $y
      if { !$found || $x < $start_x || ($x == $start_x && $y < $start_y) } {
        set found 1
        set start_x $x
        set start_y $y
      }
    }
  }
  if { !$found } {
    break
  }
  set chosen {}
  set chosen_count -1
  foreach { x y } $samples {
    if { double($x - $start_x) ** 2 + double($y - $start_y) ** 2 > $reach_squared } {
      continue
    }
    set count 0
    foreach { other_x other_y } $uncovered {
      if { double($x - $other_x) ** 2 + double($y - $other_y) ** 2 <= $reach_squared } {
        incr count
      }
    }
    if { $count > $chosen_count } {
      set chosen [list $x $y]
      set chosen_count $count
    }
  }
  lappend points $chosen
  lassign $chosen point_x point_y
  set nearest [lmap { x y } $samples best $nearest {
    expr { min($best, double($x - $point_x) ** 2 + double($y - $point_y) ** 2) }
  }]
}
set fill_points [expr { [llength $points] - $grid_points }]
if { [llength $points] == 0 } {
  utl::error FLW 974 "No free core for spare cells."
}

# ---------------------------------------------------------------------------
# Spare clock
# ---------------------------------------------------------------------------

# The flops sit on the clock port's net before the tree is built, so that
# the tree builder takes them as sinks.
set port [$block findBTerm $clock_port]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  utl::error FLW 973 "Clock port $clock_port for the spare flops has no net."
}
set clock_net [$port getNet]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Each group's cells start in two rows centred on its point, on the site
# grid; detailed placement legalizes them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_cells {}
set fixed_nets  {}
set cell_count  0
set group_index 0
foreach point $points {
  lassign $point point_x point_y
  set group [format "g%02d" $group_index]
  set row [spare_row_at $point_x $point_y]
  set bottom [lindex $row 0]
  set above [expr { $bottom + $::spare_row_height }]
  set second [expr { [dict exists $::spare_rows $above] ? $above : $bottom - $::spare_row_height }]
  set row_y [list $bottom $second]

  set tie_net [odb::dbNet_create $block spare_${group}_low]
  lappend fixed_nets spare_${group}_low

  # widths of each row, to centre it
  set row_width {0 0}
  foreach { kind master_name line } $kinds {
    lset row_width $line [expr { [lindex $row_width $line] + [[$db findMaster $master_name] getWidth] }]
  }
  set cursor [lmap width $row_width {
    expr { (($point_x - $width / 2) / $site_width) * $site_width }
  }]

  foreach { kind master_name line } $kinds {
    set master [$db findMaster $master_name]
    set name spare_${group}_$kind
    set inst [odb::dbInst_create $block $master $name]
    set y [lindex $row_y $line]
    set orient [lindex [spare_row_at [lindex $cursor $line] $y] 3]
    if { $orient eq "" } {
      set orient R0
    }
    $inst setOrient $orient
    $inst setLocation [lindex $cursor $line] $y
    $inst setPlacementStatus PLACED
    lset cursor $line [expr { [lindex $cursor $line] + [$master getWidth] }]
    incr cell_count

    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if { $kind eq "tie" && [$term isOutputSignal] } {
        $term connect $tie_net
      } elseif { $kind eq "flop" && $pin eq "CLK" } {
        $term connect $clock_net
      } elseif { [$term isInputSignal] } {
        $term connect $tie_net
      }
    }
    if { $kind ne "flop" } {
      lappend fixed_cells $name
    }
  }
  incr group_index
}

# The flops stay free: the tree builder skips a dont-touch sink.
set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets $fixed_nets]

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] ni { CORE_WELLTAP CORE_SPACER ENDCAP } } {
    incr logic_cells
  }
}
puts [format "Spare cells: %d groups (%d on the %.1f x %.1f um grid, %d added for reach), %d cells, %.2f%% of %d standard cells" \
  $group_index $grid_points [expr { double($pitch) / $dbu }] [expr { double($pitch_y) / $dbu }] $fill_points $cell_count \
  [expr { 100.0 * $cell_count / $logic_cells }] $logic_cells]
