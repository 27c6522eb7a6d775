# ---------------------------------------------------------------------------
# config.mk   Grade 2 subsystem top flow settings
# ---------------------------------------------------------------------------

# Grade 1's settings serve unchanged, with outline, bumps, grid and pins.
# The port paths are mended after routing (eco_ports.tcl, g2-top-01).
GRADE2_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The grade's partition views stand beside its top's build.
export CHANNEL_VIEWS ?= $(abspath $(dir $(firstword $(SYNTH_NETLIST_FILES)))../../dpd_channel/views)

include $(GRADE2_TOP_DIR)/../../dpd_top/config.mk
