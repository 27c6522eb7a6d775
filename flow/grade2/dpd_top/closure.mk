# ---------------------------------------------------------------------------
# closure.mk   Grade 2 top clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

GRADE2_TOP_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE2_TOP_CLOSURE_DIR)/config.mk
include $(GRADE2_TOP_CLOSURE_DIR)/../../dpd_top/closure.mk

# The layout SDC of grade 2, read again once the tree stands
export TOP_SDC := $(GRADE2_TOP_DIR)/flow.sdc
