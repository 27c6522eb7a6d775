# ---------------------------------------------------------------------------
# config.mk   Grade 2 channel partition flow settings
# ---------------------------------------------------------------------------

# Grade 1's settings serve unchanged, with outline, pins, grid and
# memories. Synthesis and the repairs take the period from the grade's
# constraints, and the partition closed at 678.1 ps on them (g2-ch-01).
GRADE2_CHANNEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE2_CHANNEL_DIR)/../../dpd_channel/config.mk
