# ---------------------------------------------------------------------------
# closure.mk   Multi-band channel clock tree, routing and finishing
# ---------------------------------------------------------------------------

MB_CHANNEL_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(MB_CHANNEL_CLOSURE_DIR)/../../revb/dpd_channel/closure.mk
include $(MB_CHANNEL_CLOSURE_DIR)/config.mk

# The layout SDC, read again once the tree stands
export CHANNEL_SDC := $(MB_CHANNEL_DIR)/flow.sdc

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Memories clocked from the earliest tree net near their pins. The reach
# takes in the second level of the tree at both memories (33 and 63 um at
# the RTL freeze) and leaves the root's net (77 and 97 um) out.
export POST_CTS_TCL       = $(MB_CHANNEL_CLOSURE_DIR)/cts_repair.tcl
export MEMORY_CLOCK_REACH = 72
