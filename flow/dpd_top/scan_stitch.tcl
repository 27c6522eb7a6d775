# ---------------------------------------------------------------------------
# scan_stitch.tcl   Top scan chains by clock, gate and placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains of the top's own flops, by clock. Chains 0 to 15 pass through the
# partitions and are wired in the RTL.
set domains {
  dsp_clk { 16 17 18 }
  cfg_clk { 19 }
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# The clock net is followed back through buffers, inverters and clock gates
# to its port.
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Order by clock gate and placement
# ---------------------------------------------------------------------------

# Clock gate that a flop's clock passes, followed back through buffers and
# inverters; empty for an ungated flop
proc clock_gate { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flops behind one clock gate follow each other in a chain. Ordered by
# placement alone, 702 of the correlator's shift paths joined flops behind
# different gates, up to 75 ps apart on the tree, and took 1,466 hold
# buffers (top-route-01, pass J). Within a gate's group the flops run in a
# serpentine over 5.4 um columns, west to east, and the groups follow each
# other by their mean x.
set column [expr { round(5.4 * $dbu) }]
foreach { clock chains } $domains {
  set flops($clock) {}
}
set group_x [dict create]
set group_count [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if { ![info exists flops($clock)] } {
    utl::error FLW 961 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
  }
  set group "$clock [clock_gate $clock_net]"
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set band [expr { $x / $column }]
  set key [expr { $band % 2 ? -$y : $y }]
  lappend flops($clock) [list $group $band $key $inst]
  dict incr group_count $group
  if { ![dict exists $group_x $group] } {
    dict set group_x $group 0
  }
  dict set group_x $group [expr { [dict get $group_x $group] + $x }]
}
set groups [lsort -real -index 1 [lmap group [dict keys $group_x] {
  list $group [expr { [dict get $group_x $group] / double([dict get $group_count $group]) }]
}]]
set rank [dict create]
foreach entry $groups {
  dict set rank [lindex $entry 0] [dict size $rank]
}
foreach { clock chains } $domains {
  set flops($clock) [lmap entry $flops($clock) {
    lreplace $entry 0 0 [dict get $rank [lindex $entry 0]]
  }]
}
puts "Scan order: [dict size $rank] clock gate groups"

# A chain never ends on a synchronizer's first stage, whose output would
# then reach a port: the last flop that is none moves to the end.
proc first_stage { inst } {
  return [regexp {/meta\$} [string map { \\ {} } [$inst getName]]]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Net that a scan input reaches behind its port buffers
proc input_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 962 "Scan port $name not found."
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![is_buffer $inst] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# The RTL ties the top's scan outputs low. The port's buffers are followed
# back to the tie cell and the input of the buffer next to it goes to the
# chain; a port that the tie cell drives directly gets a buffer of its own.
proc drive_output { name source } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set input ""
  while { 1 } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      utl::error FLW 963 "$name has no driver."
    }
    if { ![is_buffer $driver] } {
      break
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  if { ![string match TIE* [[$driver getMaster] getName]] } {
    utl::error FLW 964 "$name is driven by [$driver getName], not by a tie cell."
  }
  if { $input eq "" } {
    # New names carry no brackets: written unescaped, they would not match
    # the extracted parasitics of the same objects.
    set stem [string map {[ _ ] {}} $name]
    set port [$block findBTerm $name]
    $port disconnect
    set output [odb::dbNet_create $block ${stem}_scan]
    $port connect $output
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${stem}_buffer]
    [$buffer findITerm Y] connect $output
    set input [$buffer findITerm A]
    foreach term [$source getITerms] {
      if { [$term isOutputSignal] } {
        $buffer setLocation {*}[[$term getInst] getLocation]
      }
    }
    $buffer setPlacementStatus PLACED
  } else {
    $input disconnect
  }
  $input connect $source
  set loads 0
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

foreach { clock chains } $domains {
  set ordered [lsort -integer -index 2 $flops($clock)]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set count [llength $ordered]
  set number [llength $chains]
  if { $count < 2 * $number } {
    utl::error FLW 965 "Only $count scan flops on $clock."
  }

  set first 0
  for { set index 0 } { $index < $number } { incr index } {
    set chain [lindex $chains $index]
    set last [expr { ($index + 1) * $count / $number }]
    set members [lmap entry [lrange $ordered $first [expr { $last - 1 }]] { lindex $entry 3 }]
    set tail [llength $members]
    while { $tail > 0 && [first_stage [lindex $members [expr { $tail - 1 }]]] } {
      incr tail -1
    }
    if { $tail == 0 } {
      utl::error FLW 966 "Chain $chain holds synchronizer first stages alone."
    }
    set members [concat [lreplace $members [expr { $tail - 1 }] [expr { $tail - 1 }]] \
      [list [lindex $members [expr { $tail - 1 }]]]]

    set previous [input_net scan_in\[$chain\]]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_output scan_out\[$chain\] $previous
    puts [format "Scan chain %d on %s: %d flops, scan_in\[%d\] to scan_out\[%d\], last %s" \
      $chain $clock [llength $members] $chain $chain [[lindex $members end] getName]]
    set first $last
  }
}
