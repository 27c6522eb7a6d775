# ---------------------------------------------------------------------------
# config.mk   Grade 2 subsystem top flow settings
# ---------------------------------------------------------------------------

# Grade 1's settings serve unchanged, with outline, bumps and grid. The pins
# are placed as grade 1 has them, and the port paths are mended after
# routing (eco_ports.tcl, g2-top-01).
GRADE2_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The grade's partition views stand beside its top's build.
export CHANNEL_VIEWS ?= $(abspath $(dir $(firstword $(SYNTH_NETLIST_FILES)))../../dpd_channel/views)

include $(GRADE2_TOP_DIR)/../../dpd_top/config.mk

# Pins where grade 1 has them (pins.tcl)
export PRE_IO_PLACEMENT_TCL = $(GRADE2_TOP_DIR)/pins.tcl
export GRADE1_PIN_TABLE     = $(PROJECT_ROOT)/doc/dpd_top_pins.csv
