# ---------------------------------------------------------------------------
# floorplan_pin_in_keepout.sed   A register bus pin under the bank
# ---------------------------------------------------------------------------

# The floorplan check of the derivative's final partition DEF must fail on
# this case, on pin_keepouts alone. Pin rb_req moves along the south edge
# to x = 20 um, where grade 1 has its register bus pins. There the
# full-height bank and its keep-out cover the edge up to x = 35.41 um, while
# the pin keeps its edge, layer and place west of the middle group.
/^ *- rb_req + NET rb_req /,/+ FIXED /s/+ FIXED ( [0-9]* \([0-9]*\) ) N ;/+ FIXED ( 20000 \1 ) N ;/
