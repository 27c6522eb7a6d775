# ---------------------------------------------------------------------------
# floorplan_routed_track_mb.sed   A signal wire on a reserved M6 track
# ---------------------------------------------------------------------------

# The floorplan check of the derivative's final partition DEF must fail on
# this case. Net net100 gains an M6 piece at y = 40.144 um, which is reserved
# track 209 (0.016 + 209 x 0.192 um).
/^ *- net100 (/{
n
a\
      NEW M6 ( 50121 40144 ) ( 51000 * )
}
