# ---------------------------------------------------------------------------
# dpd_channel_patch.tcl   ECO 2 gates of the channel on revision B's netlist
# ---------------------------------------------------------------------------

# Nets of revision B's routed partition, found by their function:
#   _05523_  index[7:4] == 0 and index[3]     _05490_  index[2:0] == 4
#   _05471_  access and write                 _05512_  access and not write
#   _00297_  not wdata[0]                     net1124  rst
#   _05531_  not rb_rdata[0]'s next value     _07950_  rst or not valid[10]
#   _07951_, _08094_, _08143_, _08146_        next bit 13 of each phase's code
# The spare flop's QN gives the complement of OFFSET. The code registers
# take OFFSET with the code, as the RTL does, so the path to the DAC pins
# stays as it was.

# DAC_FORMAT select and write enable
eco_gate format_select_n  nand2 {A _05523_ B _05490_}                  Y
eco_gate format_select    inv   {A @format_select_n}                   Y
eco_gate format_write_n   nand2 {A _05471_ B @format_select}           Y
eco_gate format_write     inv   {A @format_write_n}                    Y

# OFFSET register, cleared by the channel reset
eco_gate format_next_n    mux   {A1 @format_write A2 _00297_ B1 @format_write_n B2 @dac_offset_n} Y
eco_gate format_next      nor2  {A net1124 B @format_next_n}           Y
eco_gate dac_offset_n     flop  {D @format_next}                       QN

# Read data bit 0
eco_gate format_read_n    nand2 {A _05512_ B @format_select}           Y
eco_gate read_data0       oai21 {A1 @format_read_n A2 @dac_offset_n B _05531_} Y
eco_load {u_regs/rb_rdata[0]$_SDFF_PP0_} D @read_data0

# Sign bit of each valid code
eco_gate offset_code      nor2  {A @dac_offset_n B _07950_}            Y
eco_gate code13           xor2  {A _07951_ B @offset_code}             Y
eco_gate code27           xor2  {A _08094_ B @offset_code}             Y
eco_gate code41           xor2  {A _08143_ B @offset_code}             Y
eco_gate code55           xor2  {A _08146_ B @offset_code}             Y
eco_load {u_lane0/code[13]$_SDFF_PP0_} D @code13
eco_load {u_lane1/code[13]$_SDFF_PP0_} D @code27
eco_load {u_lane2/code[13]$_SDFF_PP0_} D @code41
eco_load {u_lane3/code[13]$_SDFF_PP0_} D @code55
