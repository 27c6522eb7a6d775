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

# Repair keeps 10 ps of setup in hand, the revision's setup target, where
# grade 1 keeps 25: the top's own paths ended 36 ps and more over it, and
# with GPL_KEEP_OVERFLOW the top's standard-cell area at global routing,
# without hold buffers, fell from 2,917 to 2,853 um2.
export SETUP_SLACK_MARGIN = 10
