# ---------------------------------------------------------------------------
# pins.tcl   Grade 2 top pins where grade 1 has them
# ---------------------------------------------------------------------------

# Grade 2 is a drop-in for grade 1, so every signal pin takes the edge,
# layer and position that the released pin table of grade 1 gives
# (doc/dpd_top_pins.csv, written from grade 1's final DEF). Grade 1 lets the
# pin placer order the west edge, which placement would change here.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr { [$die xMax] / double($dbu) }]
set height [expr { [$die yMax] / double($dbu) }]

# Pin shapes of grade 1: 0.24 um deep from the edge, 0.084 um on the west
# edge, where the pin placer drew them.
set depth_south 0.24
set depth_west  0.084

set table [open $::env(GRADE1_PIN_TABLE)]
set placed [dict create]
while { [gets $table line] >= 0 } {
  if { [string match #* $line] || [string match order,* $line] || $line eq "" } {
    continue
  }
  lassign [split $line ,] order name direction edge layer position size
  switch $edge {
    south   { set location [list $position 0.0];     set pin_size [list $size $depth_south] }
    north   { set location [list $position $height]; set pin_size [list $size $depth_south] }
    west    { set location [list 0.0 $position];     set pin_size [list $depth_west $size] }
    east    { set location [list $width $position];  set pin_size [list $depth_west $size] }
    default { error "pins: unknown edge $edge of $name" }
  }
  if { [$block findBTerm $name] eq "NULL" } {
    error "pins: $name of the grade 1 table is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
  dict set placed $name 1
}
close $table

set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  if { ![dict exists $placed [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  error "pins: [llength $missing] ports are not in the grade 1 table: [lrange $missing 0 9]"
}
puts "Pins: [dict size $placed] signal pins placed as in grade 1"
