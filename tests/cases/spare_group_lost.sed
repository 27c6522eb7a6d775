# ---------------------------------------------------------------------------
# spare_group_lost.sed   Two spare groups renamed out of the spares
# ---------------------------------------------------------------------------

# The spare check of either level must fail on this case: the cells of
# groups g00 and g01, the first two grid points from the south-west corner,
# keep their places and ties but no longer count as spares, which leaves
# that corner of the core more than 30 um from every spare group.
s/\<spare_\(g0[01]_\)/lost_\1/g
