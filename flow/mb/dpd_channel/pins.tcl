# ---------------------------------------------------------------------------
# pins.tcl   Multi-band partition pins by interface and edge
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]

proc master_width { master_name } {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq $master_name } {
      return [expr { [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
    }
  }
  utl::error FLW 911 "Memory $master_name not found in the netlist."
}

# Port names of a bus, lowest bit first, or of single ports
proc ports { args } {
  set names {}
  foreach name $args {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low] } {
      for { set bit $low } { $bit <= $high } { incr bit } {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $name
    }
  }
  foreach name $names {
    if { [[ord::get_db_block] findBTerm $name] eq "NULL" } {
      utl::error FLW 912 "Port $name not found."
    }
  }
  return $names
}

# M5 supply strap pairs (two 0.120 um straps, centres 0.192 um apart, the
# offset at the first centre) reach the die edge, so no pin goes within
# 0.1 um of one.
proc under_strap { x } {
  set offset $::env(STRAP_OFFSET)
  set pitch  $::env(STRAP_PITCH)
  set local [expr { fmod($x - $offset + $pitch, $pitch) }]
  return [expr { $local > $pitch - 0.160 || $local < 0.352 }]
}

# M5 tracks of a stretch of an edge that no strap covers
proc free_tracks { from to } {
  set tracks {}
  for { set k [expr { int(ceil(($from - 0.012) / 0.048)) }] } \
      { 0.012 + $k * 0.048 <= $to } { incr k } {
    set x [expr { 0.012 + $k * 0.048 }]
    if { ![under_strap $x] } {
      lappend tracks $x
    }
  }
  return $tracks
}

# Pins of one interface, in bit order, spread evenly over free M5 tracks of
# one stretch of an edge, at least three tracks apart.
proc pin_group { edge from to names } {
  set block [ord::get_db_block]
  set die_height [expr { [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron]) }]
  set y [expr { $edge eq "bottom" ? 0 : $die_height }]
  set tracks [free_tracks $from $to]
  set count [llength $names]
  set step [expr { [llength $tracks] / $count }]
  if { $step < 3 } {
    utl::error FLW 913 "$count pins do not fit on $edge from $from to $to um."
  }
  set index [expr { $step / 2 }]
  foreach name $names {
    set x [lindex $tracks $index]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index $step
  }
}

# ---------------------------------------------------------------------------
# Edge stretches
# ---------------------------------------------------------------------------

# The lanes run as columns between the coefficient bank (west) and the
# capture memory (east), each beyond its pin-side keep-out. Both memories
# stand the full height, so no pin goes west of the bank's keep-out.
set keepout    $::env(MACRO_PIN_KEEPOUT)
set lane_west  [expr { [master_width fakeram7_256x256] + $keepout }]
set lane_east  [expr { $die_width - [master_width fakeram_256x128] - $keepout }]
set lane_width [expr { ($lane_east - $lane_west) / 4.0 }]
set middle     [expr { $lane_west + 2 * $lane_width }]

# The capture port is 139 pins, at three free M5 tracks each and a few to
# spare, next to the capture memory's pins.
set capture_ports [ports cap_start cap_ren cap_raddr\[7:0\] cap_busy cap_rdata\[127:0\]]
set capture_west  $lane_east
while { [llength [free_tracks $capture_west $lane_east]] < 3 * [llength $capture_ports] + 40 } {
  set capture_west [expr { $capture_west - 0.432 }]
}

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------

# The register bus and the scan chains come first east of the bank's
# keep-out, sized as the capture port is.
set control_ports [ports scan_in\[3:0\] scan_out\[3:0\] rb_req rb_we rb_addr\[7:0\] rb_wdata\[31:0\] rb_ack rb_rdata\[31:0\]]
set control_west  [expr { $lane_west + 0.5 }]
set control_east  $control_west
while { [llength [free_tracks $control_west $control_east]] < 3 * [llength $control_ports] + 40 } {
  set control_east [expr { $control_east + 0.432 }]
}
pin_group bottom $control_west $control_east $control_ports

pin_group bottom [expr { $middle - 1.5 }] [expr { $middle + 1.5 }] \
  [ports smp_valid dsp_clk rst_n cf_switch scan_en scan_mode]

for { set lane 0 } { $lane < 4 } { incr lane } {
  set from [expr { $lane_west + $lane * $lane_width }]
  set to   [expr { $from + $lane_width }]
  if { $lane == 0 } { set from [expr { $control_east + 0.5 }] }
  if { $lane == 1 } { set to [expr { $middle - 1.5 }] }
  if { $lane == 2 } { set from [expr { $middle + 1.5 }] }
  if { $lane == 3 } { set to [expr { $capture_west - 0.5 }] }
  pin_group bottom $from $to [ports smp_data\[[expr { 16 * $lane + 15 }]:[expr { 16 * $lane }]\]]
}

pin_group bottom $capture_west $lane_east $capture_ports

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------

for { set lane 0 } { $lane < 4 } { incr lane } {
  set from [expr { $lane_west + $lane * $lane_width }]
  set to   [expr { $from + $lane_width }]
  if { $lane == 1 } { set to [expr { $middle - 1.5 }] }
  if { $lane == 2 } { set from [expr { $middle + 1.5 }] }
  pin_group top $from $to [ports dac_code\[[expr { 14 * $lane + 13 }]:[expr { 14 * $lane }]\]]
}
pin_group top [expr { $middle - 1.5 }] [expr { $middle + 1.5 }] [ports dac_valid]
