# ---------------------------------------------------------------------------
# eco.tcl   Functional ECO on the routed partition
# ---------------------------------------------------------------------------
# Copies the fan-in cones of new and changed registers from the patched
# netlist (eco_cones.py) into the routed database, places only the new
# cells, and routes the touched nets incrementally.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set tag   $::env(ECO_TAG)

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Global routes of the untouched nets stay as they are
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------------------
# Nets of the cones
# ---------------------------------------------------------------------------

# Cone nets keep their synthesized names behind the ECO's prefix. Leaves are
# the register outputs and ports that the database already holds.
set nets [dict create]
set touched [dict create]

proc eco_net { name } {
  global nets block tag
  if { ![dict exists $nets $name] } {
    set stem [string map {[ _ ] {} / _ $ {}} $name]
    dict set nets $name [odb::dbNet_create $block ${tag}_$stem]
  }
  return [dict get $nets $name]
}

proc touch { net } {
  global touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] $net
  }
}

# Hierarchical names stand escaped in the database, as read from the netlist
proc db_name { name } {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc module_of { name } {
  regexp {^([^\\/]+)} $name -> module
  return $module
}

proc scan_master { master } {
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $master -> drive flavor] } {
    utl::error FLW 981 "No scan equivalent for $master."
  }
  return SDFHx${drive}_ASAP7_75t_$flavor
}

# New registers first, so that leaves on their outputs resolve
set new_registers {}
foreach entry $::eco_registers {
  lassign $entry name master kind pins
  if { $kind ne "new" } {
    continue
  }
  if { [$block findInst [db_name $name]] ne "NULL" } {
    utl::error FLW 982 "New register $name is already in the database."
  }
  set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] [db_name $name]]
  lappend new_registers $inst
  dict set nets [dict get $pins QN] [odb::dbNet_create $block ${tag}_[string map {[ _ ] {} / _ $ {}} $name]_qn]
}

foreach leaf $::eco_leaves {
  lassign $leaf name kind reference pin
  if { [dict exists $nets $name] } {
    continue
  }
  switch $kind {
    register {
      set inst [$block findInst [db_name $reference]]
      if { $inst eq "NULL" } {
        utl::error FLW 983 "Leaf register $reference is not in the database."
      }
      set net [[$inst findITerm $pin] getNet]
      if { $net eq "NULL" } {
        utl::error FLW 984 "Leaf register $reference has no net on $pin."
      }
    }
    port {
      set net [[$block findBTerm $reference] getNet]
    }
    default {
      utl::error FLW 985 "Leaf $name of kind $kind is not handled."
    }
  }
  dict set nets $name $net
  touch $net
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set new_cells $new_registers
set index 0
foreach entry $::eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_[incr index]]
  foreach { pin net } $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_cells $inst
}

foreach entry $::eco_registers {
  lassign $entry name master kind pins
  set inst [$block findInst [db_name $name]]
  set data [$inst findITerm D]
  if { $kind eq "changed" } {
    lappend old_data [$data getNet]
    $data disconnect
  }
  $data connect [eco_net [dict get $pins D]]
  if { $kind eq "new" } {
    [$inst findITerm QN] connect [eco_net [dict get $pins QN]]
  }
}

# A copied gate drives its net as synthesis left it, before any repair of
# the flow. With ECO_DRIVE_FANOUT set, a new gate that drives more loads
# than that takes the x4 cell of its kind where the kit has one: at grade
# 2's top one inverter drives the 32 new read-data gates.
if { [info exists ::env(ECO_DRIVE_FANOUT)] } {
  foreach inst [lrange $new_cells [llength $new_registers] end] {
    set loads 0
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] && [$term getNet] ne "NULL" } {
        set loads [expr { [llength [[$term getNet] getITerms]] - 1 }]
      }
    }
    set master [[$inst getMaster] getName]
    if { $loads <= $::env(ECO_DRIVE_FANOUT)
         || ![regexp {^([A-Z0-9]+)x[0-9p]+(_ASAP7_75t_[A-Z]+)$} $master -> kind tail] } {
      continue
    }
    set stronger [$db findMaster ${kind}x4$tail]
    if { $stronger ne "NULL" } {
      $inst swapMaster $stronger
      puts "ECO: [$inst getName] drives $loads loads, $master now [$stronger getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------

# The old read-data cones of the changed registers lose their load. Gates
# left without any load are removed, back to the registers.
set removed {}
set destroyed [dict create]
set queue $old_data
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]

  # A net shared by several removed gates is queued once for each of them
  if { [dict exists $destroyed $net] } {
    continue
  }
  set loads [llength [$net getBTerms]]
  set driver ""
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver eq "" } {
    continue
  }
  set master [$driver getMaster]
  if { [$master isSequential] || [$master getType] ne "CORE" } {
    continue
  }
  foreach term [$driver getITerms] {
    set input [$term getNet]
    if { ![$term isOutputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL" } {
      lappend queue $input
      touch $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] dead gates removed"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, in
# rounds, so that a gate behind other new gates follows them.
proc neighbour_mean { inst } {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && [$cell getPlacementStatus] ne "NONE" } {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { ![llength $xs] } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
               [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set pending $new_cells
for { set round 0 } { $round < 8 && [llength $pending] } { incr round } {
  set placed {}
  foreach inst $pending {
    set place [neighbour_mean $inst]
    if { [llength $place] } {
      lappend placed $inst $place
    }
  }
  set left {}
  foreach inst $pending {
    if { [lsearch -exact $placed $inst] < 0 } {
      lappend left $inst
    }
  }
  foreach { inst place } $placed {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if { [llength $pending] } {
  utl::error FLW 986 "[llength $pending] new cells have no placed neighbour."
}

# Fill cells around the new cells make room, and every other cell is locked
# so that the legalizer moves only the new ones.
set reach_x [expr { round(2.0 * $dbu) }]
set reach_y [expr { round(0.6 * $dbu) }]
set spots {}
foreach inst $new_cells {
  lappend spots [$inst getLocation]
}
set fillers 0
foreach inst [$block getInsts] {
  if { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach spot $spots {
    lassign $spot sx sy
    if { abs($sx - $x) <= $reach_x && abs($sy - $y) <= $reach_y } {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}
puts "ECO: $fillers fill and decap cells taken out around the new cells"

set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 } {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $statuses $name] } {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

# ---------------------------------------------------------------------------
# Clock and scan
# ---------------------------------------------------------------------------

# A new register joins the leaf clock net, the scan enable net and the chain
# of the nearest register of its own module, ahead of it in the chain. The
# lanes and the register block run on the ungated clock.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0 } {
    lappend flops $inst
  }
}
foreach inst $new_registers {
  set module [module_of [$inst getName]]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach flop $flops {
    if { [module_of [$flop getName]] ne $module } {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $flop
      set best $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 987 "No register of $module near [$inst getName]."
  }
  foreach pin { CLK SE } {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set chain_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_in
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $chain_in
  puts "ECO: [$inst getName] clocked from [[[$nearest findITerm CLK] getNet] getName] ahead of [$nearest getName] in its chain"
}
lappend flops {*}$new_registers

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach inst $new_cells {
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
}
set rerouted 0
dict for { name net } $touched {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Fill and record
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Fill cells are left out of the counts: filler_placement reuses the names
# of those it replaced.
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
       || [regexp {^(FILLER|DECAP)} [dict get $start_masters $name]] } {
    continue
  }
  if { [$inst getLocation] ne [dict get $start_places $name] } {
    incr moved
  }
  if { [[$inst getMaster] getName] ne [dict get $start_masters $name] } {
    incr resized
  }
}
puts [format "ECO summary: %d logic cells added, %d removed, %d start cells moved, %d resized, %d nets routed, %d fill cells replaced" \
  [llength $new_cells] [llength $removed] $moved $resized $rerouted $fillers]
puts "ECO removed: $removed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
