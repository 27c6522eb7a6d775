# ---------------------------------------------------------------------------
# config.mk   Multi-band derivative subsystem top flow settings
# ---------------------------------------------------------------------------

# Revision B's settings serve. The outline, grid and bumps follow the
# derivative's partition abstract, and the pins are placed afresh on the
# new die by grade 1's pin script, since grade 1's pin table no longer fits.
MB_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(MB_TOP_DIR)/../../revb/dpd_top/config.mk

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
