# ---------------------------------------------------------------------------
# closure.mk   Multi-band top clock tree, routing and finishing
# ---------------------------------------------------------------------------

MB_TOP_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(MB_TOP_CLOSURE_DIR)/../../revb/dpd_top/closure.mk
include $(MB_TOP_CLOSURE_DIR)/config.mk
