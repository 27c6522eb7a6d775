# ---------------------------------------------------------------------------
# run_level.tcl   One level, mode and corner per session
# ---------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]
source $here/load_level.tcl
sta::worst_slack_cmd max
source $here/clock_tree.tcl
foreach task $env(TASKS) { source $here/$task.tcl }
puts "run_level: done"
