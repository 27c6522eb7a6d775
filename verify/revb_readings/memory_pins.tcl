# ---------------------------------------------------------------------------
# memory_pins.tcl   Setup and hold at the SRAM pins
# ---------------------------------------------------------------------------

source [file join $here path_lines.tcl]

set memories {}
foreach instance [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $instance ref_name]]} { lappend memories $instance }
}
set inputs {}
set clocks {}
foreach memory $memories {
    foreach pin [get_pins -of_objects $memory -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} { lappend clocks $pin } else { lappend inputs $pin }
    }
}

set file [open $env(OUT_PREFIX)_memory.tsv w]
foreach {side kind} {max into_setup min into_hold} {
    write_ends $file $kind [find_timing_paths -to $inputs -path_delay $side -group_path_count 1000000 \
                                -endpoint_path_count 1 -unique_paths_to_endpoint]
}
foreach clock $clocks {
    foreach {side kind} {max from_setup min from_hold} {
        write_ends $file $kind [find_timing_paths -from $clock -path_delay $side -group_path_count 20 \
                                    -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
}
close $file
puts "memory_pins: [llength $memories] memories, [llength $inputs] inputs"
