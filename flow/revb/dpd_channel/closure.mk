# ---------------------------------------------------------------------------
# closure.mk   Revision B channel clock tree, routing and finishing
# ---------------------------------------------------------------------------

REVB_CHANNEL_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVB_CHANNEL_CLOSURE_DIR)/../../dpd_channel/closure.mk
include $(REVB_CHANNEL_CLOSURE_DIR)/config.mk

# The layout SDC, read again once the tree stands
export CHANNEL_SDC := $(REVB_CHANNEL_DIR)/flow.sdc

# Memories clocked one stage ahead of their registers
export POST_CTS_TCL = $(REVB_CHANNEL_DIR)/cts_repair.tcl
