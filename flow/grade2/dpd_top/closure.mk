# ---------------------------------------------------------------------------
# closure.mk   Grade 2 top clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

GRADE2_TOP_CLOSURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE2_TOP_CLOSURE_DIR)/config.mk
include $(GRADE2_TOP_CLOSURE_DIR)/../../dpd_top/closure.mk

# The layout SDC of grade 2, read again once the tree stands
export TOP_SDC := $(GRADE2_TOP_DIR)/flow.sdc

# The feedback inputs keep a window of some 45 ps at 678.1 ps, from which
# the derates on the top's clock insertion (535 to 615 ps at SS) take the
# most. SLVT tree buffers shorten that insertion and so widen the window.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

