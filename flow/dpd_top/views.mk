# ---------------------------------------------------------------------------
# views.mk   Top settings for its timing views and abstract
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))closure.mk

# The typical corner serves the typical timing view alone. It lives here
# and not in config.mk, whose content the layout stages are stamped with.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CHANNEL_VIEWS)/dpd_channel_typical.lib $(SRAM_LIBS)
