# ---------------------------------------------------------------------------
# config.mk   Multi-band channel partition flow settings
# ---------------------------------------------------------------------------

# Revision B's settings serve, with the 256-row bank, the derivative's
# outline, its memory placement and its pins.
MB_CHANNEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(MB_CHANNEL_DIR)/../../revb/dpd_channel/config.mk

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Utilization counts cells, taps and memory footprints over the outline, as
# sign-off does. First synthesis of the derivative: 22,100 cells, 3,226 um2
# of standard cells and 4,197 um2 of memories, 7,423 um2 in all. At 48% that
# asks for 15,465 um2, a 2:1 outline 87.94 um high (325.7 rows). The next row
# count divisible by four keeps the width on the 0.432 um grid: 328 rows,
# 177.12 x 88.56 um (410 steps of 0.432 um), 47.3% at synthesis. The two
# full-height memories (84.0 um) fit within it.
export PARTITION_ROWS = 328
export DIE_AREA       = 0 0 177.120 88.560
export CORE_AREA      = 0.054 0.270 177.066 88.290

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export FOOTPRINT_TCL       = $(MB_CHANNEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(MB_CHANNEL_DIR)/macros.tcl
