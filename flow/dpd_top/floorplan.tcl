# ---------------------------------------------------------------------------
# floorplan.tcl   Partitions, plain channels and the SRAM column
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]
outline_report

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } {
    string compare [$a getName] [$b getName] } } } $found]
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

set partitions [instances_of $block dpd_channel]
if { [llength $partitions] != $::outline(partitions) } {
  error "floorplan: found [llength $partitions] dpd_channel instances, expected $::outline(partitions)"
}
foreach inst $partitions {
  if { ![regexp {u_ch(\d+)$} [$inst getName] -> index] } {
    error "floorplan: cannot tell the channel of [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [um $::outline(origin_x,$index)] [um $::outline(origin_y)]]
}

# ---------------------------------------------------------------------------
# Channels between partitions and the north margin
# ---------------------------------------------------------------------------

# The channels are kept plain. With soft blockages, the detailed placer
# still moved repair and clock buffers and some register-bus flops into the
# channel between u_ch1 and u_ch2, right over the correlator, and 483 nets
# then ran down that channel to its mouth, which overflowed in global
# routing (top-route-01, pass J). Hard blockages from the partitions' south
# edge to the die's north edge leave the channels to the wires alone.
# The rows are cut at the channels as well, so that no tap or edge cell is
# fixed under a blockage.
proc cut_rows_at { block x_low x_high y_low y_high } {
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high } {
      continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x_low - $origin_x) / $pitch }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr { $origin_x + (($x_high - $origin_x + $pitch - 1) / $pitch) * $pitch }]
    set east_sites [expr { ($end - $east_x) / $pitch }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $pitch
    }
    incr cut
  }
  return $cut
}

set to_dbu [expr { $dbu / 1000.0 }]
set die_top [$die yMax]
set channel_bottom [expr { round($::outline(origin_y) * $to_dbu) }]
set rows_cut 0
for { set c 0 } { $c < $::outline(partitions) - 1 } { incr c } {
  set x_low  [expr { round(($::outline(origin_x,$c) + $::outline(partition_width)) * $to_dbu) }]
  set x_high [expr { round($::outline(origin_x,[expr { $c + 1 }]) * $to_dbu) }]
  odb::dbBlockage_create $block $x_low $channel_bottom $x_high $die_top
  incr rows_cut [cut_rows_at $block $x_low $x_high $channel_bottom $die_top]
}
puts "Channels: [expr { $::outline(partitions) - 1 }] hard placement blockages between partitions, $rows_cut rows cut"

# The north margin over the partitions is meant for the DAC port buffers.
# Global placement had put BIST and register-bus logic there, over u_ch0
# and u_ch1, whose only way back to the south strip is over the partitions
# or down a channel. A soft blockage keeps global placement out and lets
# the port buffers in.
set last [expr { $::outline(partitions) - 1 }]
set margin_bottom [expr { round(($::outline(origin_y) + $::outline(partition_height)) * $to_dbu) }]
set blockage [odb::dbBlockage_create $block [expr { round($::outline(west_block) * $to_dbu) }] \
  $margin_bottom [$die xMax] $die_top]
$blockage setSoft
puts "North margin: soft placement blockage east of the west block"

# ---------------------------------------------------------------------------
# SRAM column
# ---------------------------------------------------------------------------

# The three top SRAMs stand in one column on the east side of the west
# block, unrotated so that their pins face the west block's logic, on a
# 2.16 um grid (whole rows and M4 tracks). The SRAMs block M1 to M4, so
# every wire between the west block and the south strip crosses the column
# on M6 or passes below it. With the column hanging from the partitions'
# north edge, that crossing at the strip's height overflowed in global
# routing. The two feedback SRAMs therefore hang from the core's north
# edge, 1.08 um apart, and the results SRAM stands on the core's south
# edge, which opens a passage on every layer at the strip's upper rows. The
# column ends less than two row halos from the first partition, so the
# halos meet and leave no sliver of rows between them.
set row_halo_x [nm $::env(MACRO_ROWS_HALO_X)]
set sram_grid_x $::outline(x_grid)
set sram_grid_y [expr { 8 * $::outline(row_height) }]
set sram_gap_y  1080

proc column_x { master } {
  global row_halo_x sram_grid_x dbu
  set width [expr { round([$master getWidth] * 1000.0 / $dbu) }]
  set limit [expr { $::outline(west_block) - 2 * $row_halo_x - $width }]
  return [expr { (($limit + $sram_grid_x - 1) / $sram_grid_x) * $sram_grid_x }]
}

set top_edge [expr { $::outline(die_height) - $::outline(row_height) }]
foreach inst [lreverse [instances_of $block fakeram_256x64]] {
  set master [$inst getMaster]
  set height [expr { round([$master getHeight] * 1000.0 / $dbu) }]
  set x [column_x $master]
  set y [expr { (($top_edge - $height) / $sram_grid_y) * $sram_grid_y }]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [um $x] [um $y]]
  puts [format "  %-28s %-16s at (%s, %s)" [$inst getName] [$master getName] [um $x] [um $y]]
  set top_edge [expr { $y - $sram_gap_y }]
}

set bottom_edge [expr { (($::outline(row_height) + $sram_grid_y - 1) / $sram_grid_y) * $sram_grid_y }]
foreach inst [instances_of $block fakeram7_128x64] {
  set master [$inst getMaster]
  set height [expr { round([$master getHeight] * 1000.0 / $dbu) }]
  set x [column_x $master]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [um $x] [um $bottom_edge]]
  puts [format "  %-28s %-16s at (%s, %s)" [$inst getName] [$master getName] [um $x] [um $bottom_edge]]
  set bottom_edge [expr { $bottom_edge + $height + $sram_gap_y }]
}
if { $bottom_edge > $top_edge + $sram_gap_y } {
  error "floorplan: the SRAM column does not fit the die height"
}
puts [format "SRAM column: passage from %s to %s um" [um [expr { $bottom_edge - $sram_gap_y }]] \
  [um [expr { $top_edge + $sram_gap_y }]]]

# ---------------------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------------------

# The correlator has no region of its own. With one (inclusive, in the
# middle of the south strip), the detailed placer moved every repair and
# clock buffer that was not in its group out of the region, and those
# under the middle went up the channel between u_ch1 and u_ch2, whose mouth
# then overflowed in global routing (top-route-01). Without it, global
# placement puts the correlator between the four capture buses, under
# u_ch1 (top-route-02).
