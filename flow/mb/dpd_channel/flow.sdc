# ---------------------------------------------------------------------------
# flow.sdc   Multi-band derivative functional constraints for layout
# ---------------------------------------------------------------------------

# The derivative's constraints. The flow reads a copy of this file, so the
# path starts from the design's configuration.
source [file join [file dirname $::env(DESIGN_CONFIG)] .. .. .. constraints dpd_channel.mb.func.sdc]

# The functional mode holds scan_en and scan_mode low. Layout frees them, so
# that the scan enable gets a buffer tree and the shift paths get hold
# repair; sign-off holds each mode by its own case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
