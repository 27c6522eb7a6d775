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


# Partition register arrivals against the top's mean, for the tree stage
# and the port-path ECO
export PARTITION_CLOCK_TCL = $(GRADE2_TOP_CLOSURE_DIR)/partition_clock.tcl

# With TOP_PARTITION_BALANCE = mean, each partition pin is balanced on the
# mean insertion of the partition's registers rather than the longest path
# of its view (cts_partitions.tcl). It levels the partitions with the top's
# registers but lengthened the top's tree by some 20 ps, which closed the
# feedback inputs' window at the top (runs/g2-top-02), so it stays off.
TOP_PARTITION_BALANCE ?= view
ifeq ($(TOP_PARTITION_BALANCE),mean)
export GRADE1_PRE_CTS_TCL  := $(PRE_CTS_TCL)
export GRADE1_POST_CTS_TCL := $(POST_CTS_TCL)
export PRE_CTS_TCL          = $(GRADE2_TOP_CLOSURE_DIR)/cts_partitions.tcl
export POST_CTS_TCL         = $(GRADE2_TOP_CLOSURE_DIR)/cts_repair.tcl
export CTS_ARGS            += -latency_as_skew
endif
