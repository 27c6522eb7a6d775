# ---------------------------------------------------------------------------
# config.mk   Revision B channel partition flow settings
# ---------------------------------------------------------------------------

# Grade 1's settings serve, with outline, pins, grid and memories. What
# revision B changes is below (runs/revb-01 gives the reasons).
REVB_CHANNEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVB_CHANNEL_DIR)/../../dpd_channel/config.mk

# Spare groups go in once the chains are stitched
export POST_GLOBAL_PLACE_TCL = $(REVB_CHANNEL_DIR)/../post_global_place.tcl
export SCAN_STITCH_TCL       = $(CHANNEL_FLOW_DIR)scan_stitch.tcl
export SPARE_CELLS_TCL       = $(REVB_CHANNEL_DIR)/../spare_cells.tcl
export SPARE_CELLS          ?= 1

# Before routing, hold is repaired only where the estimate misses it. Of
# the 1,981 hold buffers of release 1.1, which the repairs put in with a
# 20 ps margin, 1,555 sat on paths that met hold at sign-off's extraction
# by 3 ps or more without them. The rest is repaired after routing on
# extracted wires (hold_eco.tcl).
export HOLD_SLACK_MARGIN = 0
