# ---------------------------------------------------------------------------
# cts_db_read.tcl   Try the partition's tree-stage database in OpenROAD
# ---------------------------------------------------------------------------

read_db $env(PROJECT_ROOT)/build/revb/dpd_channel/flow/results/asap7/dpd_channel/base/4_1_cts.odb
puts "block [[ord::get_db_block] getName]"
