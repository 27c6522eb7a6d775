# ---------------------------------------------------------------------------
# config.mk   Revision B subsystem top flow settings
# ---------------------------------------------------------------------------

# Grade 1's settings serve, with outline, bumps and grid, and the pins stand
# where grade 1 has them. What revision B changes is below (runs/revb-01).
REVB_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Revision B's partition views stand beside its top's build.
export CHANNEL_VIEWS ?= $(abspath $(dir $(firstword $(SYNTH_NETLIST_FILES)))../../dpd_channel/views)

include $(REVB_TOP_DIR)/../../dpd_top/config.mk

# Pins where grade 1 has them
export PRE_IO_PLACEMENT_TCL = $(REVB_TOP_DIR)/../../grade2/dpd_top/pins.tcl
export GRADE1_PIN_TABLE     = $(PROJECT_ROOT)/doc/dpd_top_pins.csv

# Spare groups go in once the chains are stitched
export POST_GLOBAL_PLACE_TCL = $(REVB_TOP_DIR)/../post_global_place.tcl
export SCAN_STITCH_TCL       = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SPARE_CELLS_TCL       = $(REVB_TOP_DIR)/../spare_cells.tcl
export SPARE_CELLS          ?= 1

# The top's own area is an L and two thin strips along the partitions, so
# its groups stand on a coarser grid, with the south line in the middle of
# the south strip, and groups fill in where the grid leaves a point out of
# reach.
export SPARE_PITCH_UM   = 48
export SPARE_PITCH_Y_UM = 28.5

# Timing-driven placement keeps none of the buffers that its repair puts in
# on the way, while cells still crowd: release 1.1's top kept 308 um2 of
# them (12% of its cells' area). Repair after placement then buffers each
# net where it ends up.
export GPL_KEEP_OVERFLOW = 0
