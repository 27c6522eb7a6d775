# ---------------------------------------------------------------------------
# write_handoff.tcl   Hand-off netlists and parasitics of a level
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The layout is read from the level's final DEF, the file that sign-off
# judged.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

set block  [ord::get_db_block]
set design [$block getName]
set out    $::env(HANDOFF_DIR)
set step   $::env(HANDOFF_STEP)

# HANDOFF_STEP is netlists or parasitics, each in a session of its own.
if { $step ni { netlists parasitics } } {
  utl::error FLW 960 "Unknown hand-off step '$step'."
}

# A view is written afresh, and one that is then missing or empty stops the
# run: the writers only warn when they cannot write a file.
proc write_view { path command } {
  file delete -force $path
  if { [catch { uplevel 1 $command } message] } {
    utl::error FLW 961 "Cannot write [file tail $path]: $message"
  }
  if { ![file isfile $path] || [file size $path] == 0 } {
    utl::error FLW 962 "[file tail $path] was not written."
  }
}

# ---------------------------------------------------------------------------
# Netlists with and without supply pins
# ---------------------------------------------------------------------------

# Fill, tap and decap cells stay in the layout alone, as in the flow's own
# netlist, so both netlists hold the same instances.
if { $step eq "netlists" } {
  set physical [find_physical_only_masters]
  write_view $out/$design.v    { write_verilog -remove_cells $physical $out/$design.v }
  write_view $out/$design.pg.v { write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v }
  puts "Netlists of $design: [llength [$block getInsts]] instances placed, [llength $physical] physical-only masters left out"
}

# ---------------------------------------------------------------------------
# Parasitics, one SPEF a model of the extraction rules
# ---------------------------------------------------------------------------

# The kit's LEF gives no resistance for the metal and cut layers, which the
# layer file sets as the flow's own extraction has them.
if { $step eq "parasitics" } {
  source $::env(LAYER_PARASITICS_FILE)
  foreach model $::env(HANDOFF_RC_MODELS) {
    lassign [split $model :] name index
    define_process_corner -ext_model_index $index $name
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_view $out/${design}_$name.spef { write_spef $out/${design}_$name.spef }
    puts "Parasitics of $design: model $index of [file tail $::env(RCX_RULES)] as ${design}_$name.spef"
  }
}
