# ---------------------------------------------------------------------------
# write_sdc.tcl   One mode's constraints as applied to a routed level
# ---------------------------------------------------------------------------
# Runs in the standalone timer, where the SDC's mean-arrival procedures pick
# the same reference register for the port budgets as the sign-off runs do.
# In the router's session they pick another one (see the flat timing).

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# The register at the mean clock arrival is chosen when the SDC is read, so
# the extracted wires go in first.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The written file names that register as -reference_pin and needs none of
# the procedures that chose it.
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "Constraints of $::env(DESIGN_NAME), mode $::env(HANDOFF_MODE), as $::env(HANDOFF_OUT)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
