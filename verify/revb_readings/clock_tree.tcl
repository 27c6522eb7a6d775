# ---------------------------------------------------------------------------
# clock_tree.tcl   Clock pin arrivals and the tree above them
# ---------------------------------------------------------------------------

# Early and late arrival of the rising edge at a pin, for each clock
# edge that reaches it, as "clock early late" triples.
proc rise_arrivals {pin} {
    sta::redirect_string_begin
    report_arrival $pin -digits 6
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) (\^|v)\) r ([-0-9.]+):([-0-9.]+)} $line -> clock edge early late]} {
            lappend found $clock$edge $early $late
        }
    }
    return $found
}

proc location {instance} {
    set box [[sta::sta_to_db_inst $instance] getBBox]
    list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2000.0}]] [format %.2f [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# The pin or port that drives the net on a pin
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers]} { return [list pin [lindex $drivers 0]] }
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $ports]} { return [list port [lindex $ports 0]] }
    return ""
}

# Walks up from a clock pin through buffers, inverters and gates to the
# port, writing each stage once. Returns the driving stage's name.
proc stage_above {pin} {
    global stages out
    lassign [driver_of $pin] kind driver
    if {$kind eq ""} { return "-" }
    if {$kind eq "port"} { return [get_full_name $driver] }
    set instance [$driver instance]
    set name [get_full_name $instance]
    if {[dict exists $stages $name]} { return $name }

    set cell [get_property $instance ref_name]
    if {[string match ICG* $cell]} {
        set input [get_pins $name/CLK]
    } else {
        set input [lindex [get_pins -of_objects $instance -filter "direction==input"] 0]
    }
    dict set stages $name 1
    set parent [stage_above $input]
    puts $out [join [list stage $name $cell {*}[location $instance] $parent \
                         [rise_arrivals $input] [rise_arrivals $driver]] \t]
    return $name
}

# Nearest clock gate above a stage, or "-" for an ungated sink
proc gate_of {stage} {
    global parents cells gates
    if {[dict exists $gates $stage]} { return [dict get $gates $stage] }
    set gate "-"
    if {[dict exists $cells $stage]} {
        if {[string match ICG* [dict get $cells $stage]]} {
            set gate $stage
        } else {
            set gate [gate_of [dict get $parents $stage]]
        }
    }
    dict set gates $stage $gate
    return $gate
}

set stages {}
set parents {}
set cells {}
set gates {}
set sink_stage {}
set out [open $env(OUT_PREFIX)_sinks.tsv w]

# Register and macro clock pins
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
    set leaf [stage_above $pin]
    dict set sink_stage [get_full_name $pin] $leaf
    puts $out [join [list sink [get_full_name $pin] [get_property $instance ref_name] $macro \
                         {*}[location $instance] $leaf [rise_arrivals $pin]] \t]
}
close $out

# Gate of each sink, for the hop and hold readings
set stage_file [open $env(OUT_PREFIX)_sinks.tsv]
while {[gets $stage_file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "stage"} continue
    dict set cells   [lindex $fields 1] [lindex $fields 2]
    dict set parents [lindex $fields 1] [lindex $fields 5]
}
close $stage_file
proc gate_of_pin {name} {
    global sink_stage
    if {![dict exists $sink_stage $name]} { return "?" }
    gate_of [dict get $sink_stage $name]
}
puts "clock_tree: [dict size $sink_stage] clock pins, [dict size $cells] stages"
