# ---------------------------------------------------------------------------
# flow.sdc   Revision B top functional constraints for layout
# ---------------------------------------------------------------------------

# The flow reads a copy of this file, so the path starts from the design's
# configuration.
source [file join [file dirname $::env(DESIGN_CONFIG)] .. .. .. constraints dpd_top.func.sdc]

# Layout frees scan_en and scan_mode, so that the scan enable gets a buffer
# tree and the shift paths get hold repair; sign-off holds each mode by its
# own case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The scan enable is budgeted on dsp_clk. Freed here, it also reaches the
# cfg_clk flops, where the one-period crossing bound would time it against
# the dsp_clk tree; sign-off holds it constant in every mode, so only its
# hold check is kept there.
set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks cfg_clk]
