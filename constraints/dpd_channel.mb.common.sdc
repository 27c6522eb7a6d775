# ---------------------------------------------------------------------------
# dpd_channel.mb.common.sdc   Multi-band channel derates, port loads, budgets
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------------------
# Port loads and drivers
# ---------------------------------------------------------------------------

set_load 10 [all_outputs]

# Set ::skip_port_driver to 1 where the block's timing views are written:
# the clock port's driver would otherwise enter every arc of the views.
if {![info exists ::skip_port_driver] || !$::skip_port_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Budgets against the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]

# ---------------------------------------------------------------------------
# Samples and DAC codes
# ---------------------------------------------------------------------------

# Top budgets of 325 and 405 ps plus 90 ps for the top's buffers and wire
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set dac_outputs   [get_ports {dac_valid dac_code[*]}]

set_input_delay  {*}$dsp_outside -max 415.0 $sample_inputs
set_input_delay  {*}$dsp_outside -min   0.0 $sample_inputs
set_output_delay {*}$dsp_outside -max 495.0 $dac_outputs
set_output_delay {*}$dsp_outside -min   0.0 $dac_outputs

# ---------------------------------------------------------------------------
# Top interface: register bus, switch, capture, reset
# ---------------------------------------------------------------------------

# 55% of the dsp_clk period is left to the top on each side
set top_inputs  [get_ports {rst_n rb_req rb_we rb_addr[*] rb_wdata[*] cf_switch cap_start cap_ren cap_raddr[*]}]
set top_outputs [get_ports {rb_ack rb_rdata[*] cap_rdata[*] cap_busy}]

set_input_delay  {*}$dsp_outside -max 447.6 $top_inputs
set_input_delay  {*}$dsp_outside -min   0.0 $top_inputs
set_output_delay {*}$dsp_outside -max 447.6 $top_outputs
set_output_delay {*}$dsp_outside -min   0.0 $top_outputs
