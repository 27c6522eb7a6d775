# ---------------------------------------------------------------------------
# picture.tcl   ECO 2's rerouted nets and spares on the layout
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets from the ECO log
set nets  {}
set count -1
set log [open $::env(ECO_LOG)]
while { [gets $log line] >= 0 } {
  regexp {(\d+) nets routed again: (.*)$} $line -> count nets
}
close $log
if { $count < 0 } {
  utl::error FLW 991 "No list of rerouted nets in $::env(ECO_LOG)."
}
if { [llength $nets] != $count } {
  utl::error FLW 992 "The ECO log counts $count rerouted nets but lists [llength $nets]."
}
foreach name $nets {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 993 "Rerouted net $name is not in $::env(DEF_FILE)."
  }
}

# Spares from the ECO table
set spares {}
set table [open $::env(ECO_TABLE)]
while { [gets $table line] >= 0 } {
  if { $line eq "" || [string match "#*" $line] || [string match "instance,*" $line] } {
    continue
  }
  set name [lindex [split $line ,] 0]
  if { [$block findInst $name] eq "NULL" } {
    utl::error FLW 994 "Spare $name is not in $::env(DEF_FILE)."
  }
  lappend spares $name
}
close $table
if { [llength $spares] == 0 } {
  utl::error FLW 995 "No spares listed in $::env(ECO_TABLE)."
}

# Picture area
# The whole die is drawn unless a margin is given. With a margin the picture
# is cut to the ECO's pins and spares, because the top is some seven times
# wider than tall and its nets would be lost in a picture of the whole die.
set die    [$block getDieArea]
set boxes  [list $die]
set margin 2.0
if { [info exists ::env(PICTURE_MARGIN)] && $::env(PICTURE_MARGIN) ne "" } {
  set boxes  {}
  set margin $::env(PICTURE_MARGIN)
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
  }
  foreach name $spares {
    lappend boxes [[$block findInst $name] getBBox]
  }
}
set left   [$die xMax]
set bottom [$die yMax]
set right  [$die xMin]
set top    [$die yMin]
foreach box $boxes {
  set left   [expr { min($left, [$box xMin]) }]
  set bottom [expr { min($bottom, [$box yMin]) }]
  set right  [expr { max($right, [$box xMax]) }]
  set top    [expr { max($top, [$box yMax]) }]
}
set left   [expr { $left / double($dbu) - $margin }]
set bottom [expr { $bottom / double($dbu) - $margin }]
set right  [expr { $right / double($dbu) + $margin }]
set top    [expr { $top / double($dbu) + $margin }]

# The viewer leaves out every cell shorter than a pixel, so the scale is
# held to 0.25 um a pixel (a row is 0.27 um) and a wide area makes a picture
# wider than asked for.
set resolution [expr { min(0.25, ($right - $left) / double($::env(PICTURE_WIDTH))) }]

# Scale bar
# save_image leaves out the viewer's own scale bar, so a ruler and a label
# stand in for it, on a strip under the area.
set target [expr { 0.12 * ($right - $left) }]
set decade [expr { 10 ** floor(log10($target)) }]
foreach step { 5 2 1 } {
  set bar [expr { $step * $decade }]
  if { $bar <= $target } {
    break
  }
}
set bottom [expr { $bottom - 24 * $resolution }]
set bar_x  [expr { $left + 12 * $resolution }]
set bar_y  [expr { $bottom + 12 * $resolution }]
set area   [list $left $bottom $right $top]
puts [format "ECO picture: %d nets, %d spares, area %.1f %.1f %.1f %.1f um, %.3f um a pixel" \
  [llength $nets] [llength $spares] {*}$area $resolution]

# Display controls only take effect inside the viewer, so the drawing runs
# as a script that the viewer is started with. Highlights are drawn over
# hidden layers, so only the cells stay, pale on white, under the nets in
# red (highlight group 4). Every spare is filled in blue (group 7) and ringed
# by a label, since a cell is only a few pixels wide at this scale.
proc draw {} {
  global block dbu nets spares area resolution bar bar_x bar_y

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Background" color white
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Rulers" color black

  foreach name $nets {
    gui::highlight_net $name 4
  }
  foreach name $spares {
    gui::highlight_inst $name 7
    set box [[$block findInst $name] getBBox]
    gui::add_label [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] "\u25cb" center blue 14
  }

  gui::add_ruler $bar_x $bar_y [expr { $bar_x + $bar }] $bar_y
  gui::add_label [expr { $bar_x + $bar + 6 * $resolution }] $bar_y \
    [format "%g \u03bcm" $bar] "left center" black 10

  save_image -area $area -resolution $resolution $::env(PICTURE)
}

gui::show draw false
