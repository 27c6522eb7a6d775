# ---------------------------------------------------------------------------
# closure.mk   Grade 2 channel clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

GRADE2_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE2_CLOSURE_DIR)/../../dpd_channel/closure.mk
include $(GRADE2_CLOSURE_DIR)/config.mk

# The layout SDC of grade 2, read again once the tree stands
export CHANNEL_SDC := $(GRADE2_CHANNEL_DIR)/flow.sdc
