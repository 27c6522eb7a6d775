# ---------------------------------------------------------------------------
# closure.mk   Revision B top clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

REVB_TOP_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVB_TOP_CLOSURE_DIR)/config.mk
include $(REVB_TOP_CLOSURE_DIR)/../../dpd_top/closure.mk

# The layout SDC, read again once the tree stands
export TOP_SDC := $(REVB_TOP_DIR)/flow.sdc

# Before routing, hold is repaired only where the estimate misses it. Of
# release 1.1's 1,326 top hold buffers, 1,240 sat on paths that met +3 ps
# at sign-off's extraction without them, the 445 of the DAC code paths
# among them. The rest is repaired after routing on extracted wires.
export HOLD_SLACK_MARGIN = 0
