# ---------------------------------------------------------------------------
# load_level.tcl   Revision B level on sign-off's timing inputs
# ---------------------------------------------------------------------------

set level  $env(LEVEL)
set corner $env(CORNER)
set mode   $env(MODE)

set root     $env(PROJECT_ROOT)
set build    $root/build/revb
set run      $build/signoff/$level
set platform $env(FLOW_HOME)/platforms/asap7
set views    $build/$level/views

# Libraries

set kit_lib $platform/lib/NLDM
set seq_lib $run/liberty$platform/lib/NLDM
set view_of {SS slow TT typical FF fast}

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $seq_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
if {$level eq "dpd_top"} {
    read_liberty $build/dpd_channel/views/dpd_channel_[dict get $view_of $corner].lib
}
foreach ram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
    read_liberty $kit_lib/$ram.lib
}

# Layout

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {$level eq "dpd_top"} { read_lef $build/dpd_channel/views/dpd_channel.lef }
foreach ram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
}
read_def $views/$level.def

# Constraints, as sign-off reads them

set spef $run/parasitics/$corner.spef
read_spef $spef

set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_ROLE   [dict get $view_of $corner]
foreach name {SIGNOFF_CORNER SIGNOFF_MODE SIGNOFF_ROLE} { set env($name) [set ::$name] }
set ::clock_tree_built 1
cd $root
source $root/constraints/$level.$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The mean-arrival budgets leave each net's reduced model behind.
read_spef $spef
set_cmd_units -time ns -capacitance fF -resistance kohm
