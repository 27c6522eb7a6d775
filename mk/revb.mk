# ---------------------------------------------------------------------------
# revb.mk   Grade 1 revision B: the release 1.1 function, new layout
# ---------------------------------------------------------------------------
# make GRADE=revb LEVEL=dpd_channel place | final | channel-views ...
#
# Revision B implements the release 1.1 function again at grade 1's dsp_clk
# period of 813.8 ps, with grade 1's constraints, limits, outlines, pins,
# pin order, bump map and grid. Its sources are the 1.0 sources with the
# patches of eco/ and revb/ applied to a copy, its flow settings are files
# of their own, and its builds go to build/revb. Grade 1's and grade 2's
# files are read, never changed.

REVB_ROOT    ?= $(if $(filter revb,$(GRADE)),$(BUILD_ROOT),$(BUILD_ROOT)/revb)
REVB_PATCHES  = $(sort $(wildcard eco/saturation_flags_*.patch)) $(sort $(wildcard revb/*_rtl.patch))

# From another build: make revb-TARGET runs TARGET for revision B.
revb-%:
	$(MAKE) --no-print-directory GRADE=revb BUILD_ROOT=$(REVB_ROOT) $*

# ---------------------------------------------------------------------------
# Hold ECO of a routed level
# ---------------------------------------------------------------------------

# The routed level is extracted as sign-off extracts it, its hold buffers
# are trimmed and its hold repaired on those parasitics (hold_eco.tcl), and
# a flow of its own runs the final stage on the result. The level's views
# then come from that flow. These definitions stand outside the revision's
# block, since the multi-band derivative (mk/mb.mk) uses them too.
REVB_ECO_SCRIPT = flow/revb/hold_eco.tcl

# $(1) level, $(2) SDC variable of its closing settings, $(3) margins
define revb_hold_eco
$(1)_ECO         = $(BUILD_ROOT)/$(1)_eco
$(1)_ECO_RESULTS = $$($(1)_ECO)/flow/results/asap7/$(1)/base
$(1)_eco_flow    = $$(call flow,$$($(1)_FINAL_CONFIG),$$($(1)_ECO)/flow,$$($(1)_NETLIST),$$($(1)_FLOW_SDC))

# The ECO starts from the routed level, unless a pass before it is named.
$(1)_ECO_START_ODB  ?= $$($(1)_RESULTS)/6_final.odb
$(1)_ECO_START_SPEF ?= $$($(1)_ECO)/start/$(1)_nominal.spef

$$($(1)_ECO)/start/$(1).def: $(BUILD_ROOT)/$(1)/stamps/final.done
	@mkdir -p $$(@D)
	$$(call flow,$$($(1)_FINAL_CONFIG),$$($(1)_ECO)/start_flow,$$($(1)_NETLIST),$$($(1)_FLOW_SDC)) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  ODB_FILE=$$(abspath $$($(1)_RESULTS)/6_final.odb) DEF_FILE=$$(abspath $$@)

$$($(1)_ECO)/start/$(1)_nominal.spef: $$($(1)_ECO)/start/$(1).def flow/write_handoff.tcl
	$$(call flow_script,$$($(1)_FINAL_CONFIG),$$($(1)_ECO)/start_flow,$$($(1)_NETLIST),$$($(1)_FLOW_SDC),flow/write_handoff.tcl,eco_parasitics) \
	  HANDOFF_STEP=parasitics HANDOFF_DEF=$$(abspath $$<) HANDOFF_DIR=$$(abspath $$(@D)) \
	  HANDOFF_RC_MODELS=nominal:0 OPENROAD_EXE=$$$$(command -v openroad)

$$($(1)_ECO)/stamps/layout.sum: FORCE $$($(1)_ECO_START_SPEF)
	$$(call content_stamp,$$($(1)_ECO_START_ODB) $$($(1)_ECO_START_SPEF) $(REVB_ECO_SCRIPT) \
	  $$($(1)_FINAL_CONFIG) $$($(1)_FINAL_HOOKS),$$($(1)_eco_flow) $(3))

$$($(1)_ECO)/stamps/layout.done: $$($(1)_ECO)/stamps/layout.sum
	rm -rf $$($(1)_ECO)/flow
	mkdir -p $$($(1)_ECO_RESULTS)
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/
	$$(call flow_script,$$($(1)_FINAL_CONFIG),$$($(1)_ECO)/flow,$$($(1)_NETLIST),$$($(1)_FLOW_SDC),$(REVB_ECO_SCRIPT),6_0_hold_eco) \
	  ECO_START_ODB=$$(abspath $$($(1)_ECO_START_ODB)) ECO_SPEF=$$(abspath $$($(1)_ECO_START_SPEF)) \
	  ECO_SDC_VAR=$(2) $(3)
	$$($(1)_eco_flow) do-6_final.sdc do-6_report do-gds
	touch $$@

.PHONY: $(1)-hold-eco
$(1)-hold-eco: $$($(1)_ECO)/stamps/layout.done
endef

# Every hold buffer of the routed level comes out, and hold is repaired
# afresh with the kit's hold delay cells, one of which does the work of
# several buffers: on the first revision B layouts this took the top from
# 936 to 463 hold cells and the partition from 662 to 595.
REVB_HOLD_CELLS = HB*_ASAP7_75t_R

# SLVT cells with 40 ps of setup slack or more take the LVT cell of the same
# footprint in the ECO: on the same layouts the SLVT share fell from 8.5% to
# 4.2% in the partition (release 1.1: 6.4%) and from 14.6% to 3.0% at the top.
REVB_VT_SLACK = 40

ifeq ($(GRADE),revb)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

REVB_SRC = $(BUILD_ROOT)/src

$(BUILD_ROOT)/stamps/source.sum: FORCE
	$(call content_stamp,$(REVB_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv),source)

$(BUILD_ROOT)/stamps/source.done: $(BUILD_ROOT)/stamps/source.sum
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb model $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(REVB_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: source
source: $(BUILD_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

REVB_FLOW = flow/revb

dpd_channel_RTL          := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(dpd_channel_RTL))
dpd_channel_FLOW_SDC     := $(REVB_FLOW)/dpd_channel/flow.sdc
dpd_channel_CONFIG       := $(REVB_FLOW)/dpd_channel/config.mk
dpd_channel_CTS_CONFIG   := $(REVB_FLOW)/dpd_channel/closure.mk
dpd_channel_ROUTE_CONFIG := $(REVB_FLOW)/dpd_channel/closure.mk
dpd_channel_FINAL_CONFIG := $(REVB_FLOW)/dpd_channel/closure.mk

# Revision B's settings start from grade 1's, which every stage reads too.
dpd_channel_FLOORPLAN_HOOKS += flow/dpd_channel/config.mk
dpd_channel_PLACE_HOOKS     += flow/dpd_channel/config.mk $(REVB_FLOW)/post_global_place.tcl \
                               $(REVB_FLOW)/spare_cells.tcl
dpd_channel_CTS_HOOKS       += flow/dpd_channel/config.mk flow/dpd_channel/closure.mk \
                               $(REVB_FLOW)/dpd_channel/cts_repair.tcl
dpd_channel_ROUTE_HOOKS     += flow/dpd_channel/config.mk flow/dpd_channel/closure.mk
dpd_channel_FINAL_HOOKS     += flow/dpd_channel/config.mk flow/dpd_channel/closure.mk

$(BUILD_ROOT)/dpd_channel/stamps/synth.sum: $(BUILD_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

dpd_top_RTL          := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(dpd_top_RTL))
dpd_top_FLOW_SDC     := $(REVB_FLOW)/dpd_top/flow.sdc
dpd_top_CONFIG       := $(REVB_FLOW)/dpd_top/config.mk
dpd_top_CTS_CONFIG   := $(REVB_FLOW)/dpd_top/closure.mk
dpd_top_ROUTE_CONFIG := $(REVB_FLOW)/dpd_top/closure.mk
dpd_top_FINAL_CONFIG := $(REVB_FLOW)/dpd_top/closure.mk

dpd_top_FLOORPLAN_HOOKS += flow/dpd_top/config.mk
dpd_top_PLACE_HOOKS     := $(filter-out $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_stitch.tcl,$(dpd_top_PLACE_HOOKS)) \
                           flow/dpd_top/config.mk flow/grade2/dpd_top/pins.tcl doc/dpd_top_pins.csv \
                           $(TOP_FLOW)/scan_stitch.tcl $(REVB_FLOW)/post_global_place.tcl $(REVB_FLOW)/spare_cells.tcl
dpd_top_CTS_HOOKS       += flow/dpd_top/config.mk flow/dpd_top/closure.mk
dpd_top_ROUTE_HOOKS     += flow/dpd_top/config.mk flow/dpd_top/closure.mk
dpd_top_FINAL_HOOKS     += flow/dpd_top/config.mk flow/dpd_top/closure.mk

$(BUILD_ROOT)/dpd_top/stamps/synth.sum: $(BUILD_ROOT)/stamps/source.done

REVB_CHANNEL_ECO_MARGINS = ECO_TRIM_HOLD_MARGIN=$(REVB_CHANNEL_TRIM_MARGIN) ECO_HOLD_MARGIN=$(REVB_CHANNEL_HOLD_MARGIN) \
                           ECO_SETUP_MARGIN=$(REVB_CHANNEL_SETUP_MARGIN) ECO_HOLD_CELLS="$(REVB_HOLD_CELLS)" \
                           ECO_VT_SLACK=$(REVB_VT_SLACK)
REVB_CHANNEL_TRIM_MARGIN  ?= all
REVB_CHANNEL_HOLD_MARGIN  ?= 6
REVB_CHANNEL_SETUP_MARGIN ?= 15
$(eval $(call revb_hold_eco,dpd_channel,CHANNEL_SDC,$(REVB_CHANNEL_ECO_MARGINS)))

# The partition's views come from its ECO flow.
CHANNEL_ODB  = $(dpd_channel_ECO_RESULTS)/6_final.odb
CHANNEL_SPEF = $(dpd_channel_ECO_RESULTS)/6_final.spef
$(CHANNEL_BUILD)/stamps/views.sum: $(dpd_channel_ECO)/stamps/layout.done
$(CHANNEL_LAYOUT): $(CHANNEL_VIEWS)/dpd_channel.%: $(dpd_channel_ECO)/stamps/layout.done
	@mkdir -p $(@D)
	cp $(dpd_channel_ECO_RESULTS)/6_final.$* $@

# ---------------------------------------------------------------------------
# Recovery pass of the routed top, ahead of its hold ECO
# ---------------------------------------------------------------------------

# On the extracted wires (recover_eco.tcl): a buffer at each partition clock
# pin brings the partitions' registers level with the top's at FF, so that
# the flat timing counts the port budgets from the top's own mean, and
# registers that the repairs before routing made stronger go back to x1
# where setup keeps the hold ECO's margin, and so do the repair buffers, one
# drive step at a time. The pass is routed and extracted on its own, and
# the hold ECO starts from it. The lead target is the ECO's own figure: its
# timer put the partitions' mean lead at FF 3 ps under the flat timing's
# (3.1 against 6.1 ps on release 1.7's layout).
# ECO 2's top patch (flow/eco2/dpd_top_patch.tcl) loads these nets with
# spare gates and wires; their drivers keep their drive, since at x1 the
# register address bits broke the slew limit at SS once ECO 2 loaded them
# (0.386 ns at spare_g01_aoi21/B, limit 0.32 ns).
REVB_ECO2_NETS = _00293_ _00294_ _00295_ _00296_ _00297_ _00298_ _04970_ _05705_ _05707_

REVB_TOP_RECOVER         = $(BUILD_ROOT)/dpd_top_recover
REVB_TOP_RECOVER_FLOW    = $(REVB_TOP_RECOVER)/flow
REVB_TOP_RECOVER_RESULTS = $(REVB_TOP_RECOVER_FLOW)/results/asap7/dpd_top/base
REVB_TOP_RECOVER_SCRIPT  = $(REVB_FLOW)/dpd_top/recover_eco.tcl
REVB_PARTITION_CLOCK_TCL = flow/grade2/dpd_top/partition_clock.tcl
REVB_TOP_RECOVER_SETTINGS = RECOVER_SETUP_MARGIN=$(REVB_TOP_SETUP_MARGIN) RECOVER_LEAD_TARGET=-3.0 \
                            RECOVER_PARTITION_HOLD_MARGIN=2 RECOVER_SLACKS='150 100 60 40' RECOVER_BUFFERS=1 \
                            RECOVER_KEEP_NETS='$(REVB_ECO2_NETS)' \
                            RECOVER_PARTITION_CLOCK_CELLS='BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                              BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                              BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R'
revb_top_recover_flow = $(call flow,$(dpd_top_FINAL_CONFIG),$(REVB_TOP_RECOVER_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC))

$(REVB_TOP_RECOVER)/stamps/layout.sum: FORCE $(BUILD_ROOT)/dpd_top_eco/start/dpd_top_nominal.spef $(CHANNEL_CLOCKS)
	$(call content_stamp,$(dpd_top_RESULTS)/6_final.odb $(BUILD_ROOT)/dpd_top_eco/start/dpd_top_nominal.spef \
	  $(REVB_TOP_RECOVER_SCRIPT) $(REVB_PARTITION_CLOCK_TCL) $(CHANNEL_CLOCKS) $(dpd_top_FINAL_CONFIG) $(dpd_top_FINAL_HOOKS),$(revb_top_recover_flow) $(REVB_TOP_RECOVER_SETTINGS))

$(REVB_TOP_RECOVER)/stamps/layout.done: $(REVB_TOP_RECOVER)/stamps/layout.sum
	rm -rf $(REVB_TOP_RECOVER_FLOW) $(REVB_TOP_RECOVER)/out
	mkdir -p $(REVB_TOP_RECOVER_RESULTS) $(REVB_TOP_RECOVER)/out
	cp $(dpd_top_RESULTS)/5_route.sdc $(dpd_top_RESULTS)/6_1_fill.sdc $(REVB_TOP_RECOVER_RESULTS)/
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(REVB_TOP_RECOVER_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),$(REVB_TOP_RECOVER_SCRIPT),6_0_recover) \
	  ECO_START_ODB=$(abspath $(dpd_top_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(BUILD_ROOT)/dpd_top_eco/start/dpd_top_nominal.spef) \
	  PARTITION_CLOCK_TCL=$(abspath $(REVB_PARTITION_CLOCK_TCL)) $(REVB_TOP_RECOVER_SETTINGS)
	$(revb_top_recover_flow) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  ODB_FILE=$(abspath $(REVB_TOP_RECOVER_RESULTS)/6_1_fill.odb) DEF_FILE=$(abspath $(REVB_TOP_RECOVER)/out/dpd_top.def)
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(REVB_TOP_RECOVER_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),flow/write_handoff.tcl,recover_parasitics) \
	  HANDOFF_STEP=parasitics HANDOFF_DEF=$(abspath $(REVB_TOP_RECOVER)/out/dpd_top.def) HANDOFF_DIR=$(abspath $(REVB_TOP_RECOVER)/out) \
	  HANDOFF_RC_MODELS=nominal:0 OPENROAD_EXE=$$(command -v openroad)
	touch $@

.PHONY: top-recover
top-recover: $(REVB_TOP_RECOVER)/stamps/layout.done

# The hold ECO of the top starts from the recovery pass.
dpd_top_ECO_START_ODB  = $(REVB_TOP_RECOVER_RESULTS)/6_1_fill.odb
dpd_top_ECO_START_SPEF = $(REVB_TOP_RECOVER)/out/dpd_top_nominal.spef
$(REVB_TOP_RECOVER)/out/dpd_top_nominal.spef: $(REVB_TOP_RECOVER)/stamps/layout.done

REVB_TOP_ECO_MARGINS = ECO_TRIM_HOLD_MARGIN=$(REVB_TOP_TRIM_MARGIN) ECO_HOLD_MARGIN=$(REVB_TOP_HOLD_MARGIN) \
                       ECO_SETUP_MARGIN=$(REVB_TOP_SETUP_MARGIN) ECO_HOLD_CELLS="$(REVB_HOLD_CELLS)" \
                       ECO_VT_SLACK=$(REVB_VT_SLACK)
REVB_TOP_TRIM_MARGIN  ?= all
REVB_TOP_HOLD_MARGIN  ?= 6
REVB_TOP_SETUP_MARGIN ?= 15
$(eval $(call revb_hold_eco,dpd_top,TOP_SDC,$(REVB_TOP_ECO_MARGINS)))

# The top's views come from its ECO flow.
$(dpd_top_VIEWS): $(TOP_VIEWS)/dpd_top.%: $(dpd_top_ECO)/stamps/layout.done
	@mkdir -p $(@D)
	cp $(dpd_top_ECO_RESULTS)/6_final.$* $@

# The own checks read the revision's patched sources.
# The final netlists are those of the hold ECO, which the views hold.
VT_NETLIST_dpd_top       := $(TOP_VIEWS)/dpd_top.v
VT_NETLIST_dpd_channel   := $(CHANNEL_VIEWS)/dpd_channel.v
SCAN_NETLIST_dpd_channel := $(CHANNEL_VIEWS)/dpd_channel.v
XCHECK_RTL_FILES = $(wildcard $(REVB_SRC)/rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v \
                   tb/reset_xcheck_tb.sv
xcheck-rtl: $(BUILD_ROOT)/stamps/source.done

# Hold at TT is a target of the revision too (review B-8).
FLAT_CORNERS := SS TT FF

# The flat timing holds revision B to its targets.
FLAT_SETUP_LIMIT := 10
FLAT_HOLD_LIMIT  := 3

endif
