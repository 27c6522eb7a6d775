# ---------------------------------------------------------------------------
# spare_eco.tcl   Metal-only change on spare cells of a routed level
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tag   $::env(ECO_TAG)

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# The patch file lists each new gate by its spare kind, its input pins with
# their nets, its output pin and, where the nearest free spare would not
# keep the timing, the spare chosen instead. Then come the existing load
# pins that move to a new net. A net named @NAME is the output of gate NAME.
set gates {}
set loads {}
proc eco_gate { name kind inputs output { spare "" } } {
  lappend ::gates [list $name $kind $inputs $output $spare]
}
proc eco_load { inst pin net } {
  lappend ::loads [list $inst $pin $net]
}
source $::env(ECO_PATCH)

proc new_net_name { name } {
  return "${::tag}_$name"
}
proc net_of { name } {
  if { [string index $name 0] eq "@" } {
    set name [new_net_name [string range $name 1 end]]
  }
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 981 "ECO net $name not found."
  }
  return $net
}
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 985 "ECO instance $name not found."
  }
  return $inst
}
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Start state, for the record
proc net_pins { net } {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Spare choice
# ---------------------------------------------------------------------------

# Free spares by kind: a spare is free while its output drives nothing
set free [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_g\d+_(\w+)$} [$inst getName] -> kind] || $kind eq "tie" } {
    continue
  }
  set used 0
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] ne "NULL" } {
      incr used
    }
  }
  if { !$used } {
    dict lappend free $kind $inst
  }
}

# Each gate goes to the free spare of its kind nearest the mean of the
# existing cells and pins that it connects to, and of the gates already
# placed. Gates are taken in the patch's order, so a gate that feeds
# others should come first.
set new_loads [dict create]
foreach load $loads {
  lassign $load inst pin net
  dict lappend new_loads $net $inst
}
proc net_anchor_points { name } {
  set points {}
  if { [string index $name 0] eq "@" } {
    set gate [string range $name 1 end]
    if { [dict exists $::chosen $gate] } {
      lappend points [center [dict get $::chosen $gate]]
    }
    return $points
  }
  set net [net_of $name]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      lappend points [center [$term getInst]]
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $points
}
set chosen [dict create]
set targets [dict create]
foreach gate $gates {
  lassign $gate name kind inputs output spare
  if { $spare eq "" } {
    continue
  }
  set inst [$block findInst $spare]
  if { $inst eq "NULL" || [lsearch -exact [dict get $free $kind] $inst] < 0 } {
    utl::error FLW 986 "ECO gate $name names $spare, which is no free $kind spare."
  }
  dict set chosen $name $inst
  dict set targets $name [list 0 0 -1]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
}
foreach pass { 1 2 } {
  set taken {}
  foreach gate $gates {
    lassign $gate name kind inputs output spare
    if { $spare ne "" } {
      continue
    }
    set points {}
    foreach { pin net } $inputs {
      lappend points {*}[net_anchor_points $net]
    }
    if { [dict exists $new_loads "@$name"] } {
      foreach inst_name [dict get $new_loads "@$name"] {
        lappend points [center [find_inst $inst_name]]
      }
    }
    foreach other $gates {
      lassign $other other_name other_kind other_inputs
      if { [lsearch -exact $other_inputs "@$name"] >= 0 && [dict exists $chosen $other_name] } {
        lappend points [center [dict get $chosen $other_name]]
      }
    }
    if { ![llength $points] } {
      utl::error FLW 982 "ECO gate $name connects to nothing placed."
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set target_x [expr { $sum_x / [llength $points] }]
    set target_y [expr { $sum_y / [llength $points] }]
    set best ""
    set best_distance 0
    foreach inst [dict get $free $kind] {
      if { [lsearch -exact $taken $inst] >= 0 } {
        continue
      }
      lassign [center $inst] x y
      set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 983 "No free spare of kind $kind for ECO gate $name."
    }
    lappend taken $best
    dict set chosen $name $best
    dict set targets $name [list $target_x $target_y $best_distance]
  }
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The ECO's wires keep below ECO_TOP_LAYER, so that the masks above it stay
# as revision B drew them.
set top_layer $::env(MAX_ROUTING_LAYER)
if { [env_var_exists_and_non_empty ECO_TOP_LAYER] } {
  set top_layer $::env(ECO_TOP_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
}
global_route -start_incremental

# Spares and their tie nets are dont_touch until used, and so may be the
# loads that move to a new net. Each connection clears the flag for its
# change and sets it again.
proc reconnect { term net } {
  set inst [$term getInst]
  set old [$term getNet]
  set objects [list $inst $net]
  if { $old ne "NULL" } {
    lappend objects $old
  }
  set kept {}
  foreach object $objects {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if { $old ne "NULL" } {
    $term disconnect
  }
  $term connect $net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

# New output nets first, so that gates can feed each other
foreach gate $gates {
  lassign $gate name kind inputs output
  set inst [dict get $chosen $name]
  set net [odb::dbNet_create $block [new_net_name $name]]
  reconnect [$inst findITerm $output] $net
}
foreach gate $gates {
  lassign $gate name kind inputs output
  set inst [dict get $chosen $name]
  foreach { pin net_name } $inputs {
    set term [$inst findITerm $pin]
    if { $term eq "NULL" } {
      utl::error FLW 984 "Spare [$inst getName] has no pin $pin."
    }
    reconnect $term [net_of $net_name]
  }
}
foreach load $loads {
  lassign $load inst_name pin net_name
  set inst [find_inst $inst_name]
  set term [$inst findITerm $pin]
  reconnect $term [net_of $net_name]
}

# A spare input that no gate uses stays on its group's tie net.
set rerouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$net getName]
  if { [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbWire_destroy $wire
    $net setDoNotTouch $kept
  }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
global_connect

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

# The spare table lists each spare used, with its place and function.
set table [open $::env(ECO_TABLE) w]
puts $table "# Spare cells used by [file tail $::env(ECO_PATCH)], generated by flow/eco2/spare_eco.tcl"
puts $table "instance,cell,x_um,y_um,function,target_distance_um"
foreach gate $gates {
  lassign $gate name kind inputs output
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  lassign [dict get $targets $name] target_x target_y distance
  set distance_text [expr { $distance < 0 ? "chosen" : [format "%.1f" [expr { double($distance) / $dbu }]] }]
  puts $table [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $name $distance_text]
}
close $table

puts [format "ECO summary: %d spares connected, %d loads moved, %d nets routed again: %s" \
  [llength $gates] [llength $loads] [llength $rerouted] [lsort $rerouted]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
