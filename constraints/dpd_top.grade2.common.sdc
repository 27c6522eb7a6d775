# ---------------------------------------------------------------------------
# dpd_top.grade2.common.sdc   Grade 2 top derates, port budgets, crossings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------------------
# Port loads and drivers
# ---------------------------------------------------------------------------

set_load 10 [all_outputs]

# Set ::skip_port_driver to 1 where timing views are written: the clock
# port's driver would otherwise enter every arc of the views.
if {![info exists ::skip_port_driver] || !$::skip_port_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Budgets against the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# ---------------------------------------------------------------------------
# dsp_clk: samples, DAC codes and feedback
# ---------------------------------------------------------------------------

set sample_inputs   [get_ports {smp_valid[*] smp_data[*]}]
set dac_outputs     [get_ports {dac_valid[*] dac_code[*]}]
set feedback_inputs [get_ports {fb_valid fb_data[*]}]

set_input_delay  {*}$dsp_outside -max 325.0 $sample_inputs
set_input_delay  {*}$dsp_outside -min   0.0 $sample_inputs
set_output_delay {*}$dsp_outside -max 405.0 $dac_outputs
set_output_delay {*}$dsp_outside -min   0.0 $dac_outputs
set_input_delay  {*}$dsp_outside -max 440.0 $feedback_inputs
set_input_delay  {*}$dsp_outside -min   0.0 $feedback_inputs

# ---------------------------------------------------------------------------
# cfg_clk: register port
# ---------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$cfg_outside -max 3600.0 $register_inputs
set_input_delay  {*}$cfg_outside -min    0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 3600.0 $register_outputs
set_output_delay {*}$cfg_outside -min    0.0 $register_outputs

# ---------------------------------------------------------------------------
# Reset pins
# ---------------------------------------------------------------------------

# dsp_rst_n and cfg_rst_n are asynchronous and enter two-flop synchronizers
# beside their pins on the west edge. Their wire is bounded to one dsp_clk
# period instead of a budget, and the hold check is dropped.
set reset_inputs [get_ports {dsp_rst_n cfg_rst_n}]
set_max_delay 678.1 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------------------
# Crossings between cfg_clk and dsp_clk
# ---------------------------------------------------------------------------

# cfg_clk to dsp_clk: the request pin register and the synchronized cfg
# reset enter two-flop synchronizers, and the write flag, address and write
# data are held by the handshake until the acknowledge returns. One dsp_clk
# period, without clock latency, lets the held data settle before the
# synchronized request selects them two dsp_clk edges later.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]

# dsp_clk to cfg_clk: the acknowledge and the dsp reset copy enter two-flop
# synchronizers, and the read data register is held while the acknowledge
# is high. The same one-period bound keeps the read data settled well
# before the synchronized acknowledge selects it.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
