# ---------------------------------------------------------------------------
# path_lines.tcl   Path ends written as tab-separated lines
# ---------------------------------------------------------------------------

# kind, slack in ns, start pin, first data pin, end pin, then the summed
# delay and count of the hold cells (hold*) on the path
proc write_ends {file kind ends} {
    foreach end $ends {
        set points [get_property $end points]
        set start [get_full_name [get_property [lindex $points 0] pin]]
        set first [expr {[llength $points] > 1 ? [get_full_name [get_property [lindex $points 1] pin]] : $start}]
        set held 0.0
        set count 0
        set before ""
        foreach point $points {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^hold[^/]*/Y$} $name] && $before ne ""} {
                set held [expr {$held + [get_property $point arrival] - $before}]
                incr count
            }
            set before [get_property $point arrival]
        }
        puts $file [join [list $kind [format %.6f [get_property $end slack]] $start $first \
                              [get_full_name [get_property $end endpoint]] [format %.6f $held] $count] \t]
    }
}

proc pins_named {instances pin_name} {
    set found {}
    foreach instance $instances {
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[get_property $pin lib_pin_name] eq $pin_name} { lappend found $pin }
        }
    }
    return $found
}
