# ---------------------------------------------------------------------------
# dpd_channel.mk   Channel partition level for the root Makefile
# ---------------------------------------------------------------------------

LEVELS += dpd_channel

# Modules of the top level alone stay out of the partition's sources, so
# that their edits do not resynthesize it.
TOP_ONLY_RTL = dpd_top dpd_reset_ctrl dpd_reg_port dpd_reg_engine dpd_top_regs \
               dpd_fb_capture dpd_correlator dpd_corr_lane dpd_results dpd_bist_seq \
               dpd_sram_256x64 dpd_sram_128x64

dpd_channel_RTL           = $(filter-out $(patsubst %,rtl/%.sv,$(TOP_ONLY_RTL)),$(wildcard rtl/*.sv))
dpd_channel_SDC          ?= constraints/dpd_channel.func.sdc
dpd_channel_SDC_INCLUDES  = constraints/dpd_channel.common.sdc
dpd_channel_FLOW_SDC     ?= flow/dpd_channel/flow.sdc
dpd_channel_MACROS        = fakeram7_64x256 fakeram_256x128
dpd_channel_CONFIG        = flow/dpd_channel/config.mk

# From the clock tree on, the flow reads the closing settings on top
dpd_channel_CTS_CONFIG    = flow/dpd_channel/closure.mk
dpd_channel_ROUTE_CONFIG  = flow/dpd_channel/closure.mk
dpd_channel_FINAL_CONFIG  = flow/dpd_channel/closure.mk

# Hook scripts each ORFS stage reads
dpd_channel_FLOORPLAN_HOOKS = $(addprefix flow/dpd_channel/,pins.tcl scan_swap.tcl macros.tcl taps.tcl \
                                reserved_tracks.tcl pdn.tcl supply_lines.tcl parasitics.tcl)
dpd_channel_PLACE_HOOKS     = flow/dpd_channel/scan_stitch.tcl flow/dpd_channel/parasitics.tcl
dpd_channel_CTS_HOOKS       = $(addprefix flow/dpd_channel/,parasitics.tcl cts_memories.tcl cts_repair.tcl)
dpd_channel_ROUTE_HOOKS     = flow/dpd_channel/parasitics.tcl flow/dpd_channel/fill_rows.tcl
dpd_channel_FINAL_HOOKS     = flow/dpd_channel/parasitics.tcl flow/dpd_channel/final_corners.tcl

# ---------------------------------------------------------------------------
# Hand-off views for the top level and sign-off
# ---------------------------------------------------------------------------

# The abstract and timing views come from the routed database and its
# extracted parasitics. CHANNEL_VIEWS_STAGE=place gives early ones from the
# placed database and its estimates.
CHANNEL_VIEWS_STAGE ?= final
CHANNEL_BUILD        = $(BUILD_ROOT)/dpd_channel
CHANNEL_VIEWS        = $(CHANNEL_BUILD)/views
CHANNEL_ODB          = $(dpd_channel_RESULTS)/$(RESULT_$(CHANNEL_VIEWS_STAGE)).odb
CHANNEL_SPEF         = $(if $(filter final,$(CHANNEL_VIEWS_STAGE)),$(dpd_channel_RESULTS)/6_final.spef)
CHANNEL_ABSTRACT     = $(CHANNEL_VIEWS)/dpd_channel.lef $(CHANNEL_VIEWS)/dpd_channel_slow.lib \
                       $(CHANNEL_VIEWS)/dpd_channel_fast.lib $(CHANNEL_VIEWS)/dpd_channel_typical.lib
CHANNEL_CLOCKS       = $(CHANNEL_VIEWS)/dpd_channel_slow.clock $(CHANNEL_VIEWS)/dpd_channel_fast.clock \
                       $(CHANNEL_VIEWS)/dpd_channel_typical.clock
CHANNEL_LAYOUT       = $(CHANNEL_VIEWS)/dpd_channel.def $(CHANNEL_VIEWS)/dpd_channel.gds \
                       $(CHANNEL_VIEWS)/dpd_channel.v $(CHANNEL_VIEWS)/dpd_channel.spef
dpd_channel_VIEWS    = $(CHANNEL_ABSTRACT) $(CHANNEL_LAYOUT)

# The registers' clock arrivals behind the clock pin, a table a corner, on
# the parasitics that OpenROAD extracts as sign-off does. The views give only
# the shortest and longest clock path, and the router's own extraction put
# the mean some 4 ps later than sign-off's.
$(CHANNEL_VIEWS)/dpd_channel_extracted.spef: $(CHANNEL_VIEWS)/dpd_channel.def flow/write_handoff.tcl
	mkdir -p $(CHANNEL_BUILD)/clock
	$(call flow_script,$(dpd_channel_CONFIG),$(CHANNEL_BUILD)/flow,$(dpd_channel_NETLIST),$(dpd_channel_FLOW_SDC),flow/write_handoff.tcl,clock_parasitics) \
	  HANDOFF_STEP=parasitics HANDOFF_DEF=$(abspath $<) HANDOFF_DIR=$(abspath $(CHANNEL_BUILD)/clock) \
	  HANDOFF_RC_MODELS=nominal:0 OPENROAD_EXE=$$(command -v openroad)
	cp $(CHANNEL_BUILD)/clock/dpd_channel_nominal.spef $@

$(CHANNEL_CLOCKS) &: $(CHANNEL_VIEWS)/dpd_channel_extracted.spef flow/dpd_channel/clock_table.tcl \
                     $(dpd_channel_SDC) $(dpd_channel_SDC_INCLUDES)
	for corner in slow fast typical; do \
	  $(call flow_script,$(dpd_channel_CONFIG),$(CHANNEL_BUILD)/flow,$(dpd_channel_NETLIST),$(dpd_channel_FLOW_SDC),flow/dpd_channel/clock_table.tcl,clock_$$corner) \
	    CORNERS=$$corner CLOCK_ODB=$(abspath $(CHANNEL_ODB)) CLOCK_SPEF=$(abspath $<) CLOCK_SDC=$(abspath $(dpd_channel_SDC)) \
	    CLOCK_TABLE=$(abspath $(CHANNEL_VIEWS))/dpd_channel_$$corner.clock || exit 1; \
	done

.PHONY: channel-views channel-def channel-gds channel-lef channel-libs channel-netlist
channel-views:   $(dpd_channel_VIEWS)
channel-def:     $(CHANNEL_VIEWS)/dpd_channel.def
channel-gds:     $(CHANNEL_VIEWS)/dpd_channel.gds
channel-lef:     $(CHANNEL_VIEWS)/dpd_channel.lef
channel-libs:    $(CHANNEL_VIEWS)/dpd_channel_slow.lib $(CHANNEL_VIEWS)/dpd_channel_fast.lib \
                 $(CHANNEL_VIEWS)/dpd_channel_typical.lib
channel-netlist: $(CHANNEL_VIEWS)/dpd_channel.v

# Layout, netlist and parasitics as the final stage left them
$(CHANNEL_VIEWS)/dpd_channel.%: $(CHANNEL_BUILD)/stamps/final.done
	@mkdir -p $(@D)
	cp $(dpd_channel_RESULTS)/6_final.$* $@

$(CHANNEL_BUILD)/stamps/views.sum: FORCE | $(CHANNEL_BUILD)/stamps/$(CHANNEL_VIEWS_STAGE).done
	$(call content_stamp,$(CHANNEL_ODB) $(CHANNEL_SPEF) $(dpd_channel_SDC) $(dpd_channel_SDC_INCLUDES) flow/dpd_channel/write_views.tcl,$(CHANNEL_VIEWS_STAGE))

# Each corner's view is written in a session of its own: with both corners
# loaded the fast view would take the slow clock-to-output. The views read
# the functional SDC with the port drivers left out, since a timing model
# counts the clock port's driver into every arc, which the top would then
# count twice.
$(CHANNEL_ABSTRACT) &: $(CHANNEL_BUILD)/stamps/views.sum
	@mkdir -p $(CHANNEL_VIEWS)
	for corner in slow fast typical; do \
	  $(call flow_script,$(dpd_channel_CONFIG),$(CHANNEL_BUILD)/flow,$(dpd_channel_NETLIST),$(dpd_channel_FLOW_SDC),flow/dpd_channel/write_views.tcl,views_$$corner) \
	    CORNERS=$$corner VIEWS_ODB=$(abspath $(CHANNEL_ODB)) VIEWS_DIR=$(abspath $(CHANNEL_VIEWS)) \
	    VIEWS_SDC=$(abspath $(dpd_channel_SDC)) VIEWS_SPEF=$(if $(CHANNEL_SPEF),$(abspath $(CHANNEL_SPEF))) || exit 1; \
	done
