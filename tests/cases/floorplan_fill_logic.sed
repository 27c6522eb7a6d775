# ---------------------------------------------------------------------------
# floorplan_fill_logic.sed   Logic cells under fill names
# ---------------------------------------------------------------------------

# The floorplan check of the derivative's final partition DEF must fail on
# this case, on utilization alone. In rows 0 to 99 every DECAPx10 cell
# (3,220, 1,033 um2) becomes a BUFx16f of the same width, and keeps its
# fill name and SOURCE DIST. Fill is left out by its LEF class alone, so
# these cells must count, which takes the cells and memories from 50.9% to
# 57.5% of the outline, above the 55% bound. A utilization that left cells
# out by name or source would pass this layout.
s/^\( *- FILLER_[0-9]\{1,2\}_[0-9]* \)DECAPx10_ASAP7_75t_R /\1BUFx16f_ASAP7_75t_R /
