# ---------------------------------------------------------------------------
# floorplan_spare_read.sed   Two spare flops in use but not listed
# ---------------------------------------------------------------------------

# The floorplan check of revision B's placed partition must fail on this
# case. The inverter of group g03 leaves the tie net for the output of the
# group's flop, and the flop of group g04 drives the dac_valid port in place
# of its output buffer. Both flops are then read, by a cell and by a port,
# and neither is listed, so both count as flip-flops without scan.
/^ *- spare_g03_low /i\
    - spare_g03_state ( spare_g03_flop QN ) ( spare_g03_inv A ) + USE SIGNAL ;
s/ ( spare_g03_inv A )//
s/^\( *- dac_valid ( PIN dac_valid )\) ( [^ ]* Y )/\1 ( spare_g04_flop QN )/
