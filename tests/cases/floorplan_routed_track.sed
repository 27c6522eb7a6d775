# ---------------------------------------------------------------------------
# floorplan_routed_track.sed   A signal wire on a reserved M6 track
# ---------------------------------------------------------------------------

# The floorplan check of revision B's final partition DEF must fail on this
# case. Net net1689 gains an M6 piece at y = 40.144 um, which is reserved
# track 209 (0.016 + 209 x 0.192 um). The final DEF holds no blockages, so
# only the wires show the fault.
/^ *- net1689 (/{
n
a\
      NEW M6 ( 50121 40144 ) ( 51000 * )
}
