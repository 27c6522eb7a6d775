# ---------------------------------------------------------------------------
# hold_paths.tcl   Worst hold path through each hold cell
# ---------------------------------------------------------------------------

source [file join $here path_lines.tcl]

set file [open $env(OUT_PREFIX)_hold.tsv w]
set hold_cells [get_cells hold*]
foreach cell $hold_cells {
    set ends [find_timing_paths -through [get_pins [get_full_name $cell]/A] -path_delay min \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $file [join [list hold_none [get_full_name $cell]] \t]
        continue
    }
    write_ends $file "hold_cell [get_full_name $cell]" $ends
}
close $file
puts "hold_paths: [llength $hold_cells] hold cells"
