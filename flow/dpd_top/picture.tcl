# ---------------------------------------------------------------------------
# picture.tcl   Layout pictures of the top from its DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Display controls only take effect inside the viewer, so the drawing runs
# as a script that the viewer is started with. The die is some seven times
# wider than tall, so the pictures are cut to the die at a fixed scale, fine
# enough that the viewer still draws the cells (one row is 0.27 um).
proc draw { picture } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set area  [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]

  # A picture width in pixels, where given, sets the scale instead.
  set resolution 0.12
  set grid_resolution 0.35
  if { [info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne "" } {
    set resolution [expr { [lindex $area 2] / double($::env(PICTURE_WIDTH)) }]
    set grid_resolution $resolution
  }

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution $resolution $picture

  # Supply grid from M7 up, with the bump straps
  gui::set_display_controls "Layers/*" visible false
  foreach layer { M7 M8 M9 } {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -area $area -resolution $grid_resolution [file rootname $picture]_grid.png

  # Global route overflow, where its report is given: the nets through
  # overflowed gcells are highlighted and each such gcell is crossed out,
  # in a window of the south strip and the channels around the die's centre.
  if { [info exists ::env(CONGESTION_REPORT)] && $::env(CONGESTION_REPORT) ne "" } {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    set file [open $::env(CONGESTION_REPORT)]
    set cells 0
    set nets [dict create]
    while { [gets $file line] >= 0 } {
      if { [regexp {srcs:(.*)} $line -> sources] } {
        foreach source $sources {
          dict set nets [string range $source 4 end] 1
        }
      } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
        gui::add_ruler $x1 $y1 $x2 $y2
        gui::add_ruler $x1 $y2 $x2 $y1
        incr cells
      }
    }
    close $file
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if { $net ne "NULL" } {
        gui::highlight_net $name 0
      }
    }
    puts "Congestion: $cells overflowed gcells, [dict size $nets] nets through them"
    set centre [expr { [lindex $area 2] / 2 }]
    set window [list [expr { $centre - 120 }] 0 [expr { $centre + 120 }] [lindex $area 3]]
    save_image -area $window -resolution 0.25 [file rootname $picture]_congestion.png
  }
}

gui::show "draw $::env(PICTURE)" false
