# ---------------------------------------------------------------------------
# post_global_place.tcl   Scan stitch, then spare cells
# ---------------------------------------------------------------------------

source $::env(SCAN_STITCH_TCL)
if { $::env(SPARE_CELLS) } {
  source $::env(SPARE_CELLS_TCL)
}
