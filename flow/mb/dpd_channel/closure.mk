# ---------------------------------------------------------------------------
# closure.mk   Multi-band channel clock tree, routing and finishing
# ---------------------------------------------------------------------------

MB_CHANNEL_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(MB_CHANNEL_CLOSURE_DIR)/../../revb/dpd_channel/closure.mk
include $(MB_CHANNEL_CLOSURE_DIR)/config.mk

# The layout SDC, read again once the tree stands
export CHANNEL_SDC := $(MB_CHANNEL_DIR)/flow.sdc
