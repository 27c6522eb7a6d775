# ---------------------------------------------------------------------------
# eco2_picture.mk   Pictures of ECO 2's rerouted nets and spares
# ---------------------------------------------------------------------------

# The nets come from the "nets routed again" line of each level's ECO log
# and the spares from its table, so that the pictures follow the patch.
ECO2_PICTURE_SCRIPT = flow/eco2/picture.tcl
ECO2_PICTURE_WIDTH  = 720

# The top's picture is cut to the ECO's pins with a 4 um margin, while the
# partition is drawn whole. The top's comes out some 850 pixels wide, since
# picture.tcl keeps the scale fine enough for the viewer to draw the cells.
ECO2_PICTURE_MARGIN_dpd_channel =
ECO2_PICTURE_MARGIN_dpd_top     = 4

# $(1) level
define eco2_picture
doc/images/$(1)_eco2_nets.png: $(ECO2)/$(1)/views/$(1).def $(ECO2_PICTURE_SCRIPT)
	rm -f $$@
	$$($(1)_eco2_flow) run OPENROAD_EXE=$$$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath $(ECO2_PICTURE_SCRIPT)) RUN_LOG_NAME_STEM=eco2_picture \
	  DEF_FILE=$(abspath $(ECO2)/$(1)/views/$(1).def) \
	  ECO_LOG=$(abspath $(ECO2)/$(1)/flow/logs/asap7/$(1)/base/6_0_spare_eco.log) \
	  ECO_TABLE=$(abspath $(ECO2)/$(1)/spares_used.csv) \
	  PICTURE=$$(abspath $$@) PICTURE_WIDTH=$(ECO2_PICTURE_WIDTH) \
	  PICTURE_MARGIN=$(ECO2_PICTURE_MARGIN_$(1)) QT_QPA_PLATFORM=offscreen
	test -s $$@
endef

$(eval $(call eco2_picture,dpd_channel))
$(eval $(call eco2_picture,dpd_top))

.PHONY: eco2-picture
eco2-picture: doc/images/dpd_channel_eco2_nets.png doc/images/dpd_top_eco2_nets.png
