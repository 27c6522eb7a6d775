# ---------------------------------------------------------------------------
# scan_hops.tcl   Hold and setup of every scan input
# ---------------------------------------------------------------------------

source [file join $here path_lines.tcl]

set scan_inputs [pins_named [all_registers -cells] SI]
set file [open $env(OUT_PREFIX)_hops.tsv w]
foreach {side kind} {min hop_hold max hop_setup} {
    set ends [find_timing_paths -to $scan_inputs -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    write_ends $file $kind $ends
}
close $file
puts "scan_hops: [llength $scan_inputs] scan inputs"
