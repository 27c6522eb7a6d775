# ---------------------------------------------------------------------------
# eco2.mk   ECO 2 of release 1.5: DAC code format, metal only
# ---------------------------------------------------------------------------

# Revision B's sources and layouts stay as they are. The ECO's RTL and bench
# changes are patches in eco/, applied to a copy of revision B's patched
# sources under build/eco2.
ECO2          = $(BUILD_ROOT)/eco2
ECO2_SRC      = $(ECO2)/src
ECO2_PATCHES  = $(sort $(wildcard eco/dac_format_*.patch))
REVB_SOURCE   = $(REVB_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

$(ECO2)/stamps/source.sum: FORCE
	$(call content_stamp,$(ECO2_PATCHES) $(REVB_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv),source)

$(ECO2)/stamps/source.done: $(ECO2)/stamps/source.sum
	$(MAKE) --no-print-directory revb-source
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(REVB_ROOT)/src/rtl $(REVB_ROOT)/src/tb $(REVB_ROOT)/src/model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco2-source
eco2-source: $(ECO2)/stamps/source.done

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The netlists of the patched RTL are the references of sign-off's
# equivalence check. The layouts are not built from them: the ECO connects
# spare cells of revision B's routed levels by hand-written patches.
ECO2_CHANNEL_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(dpd_channel_RTL))
ECO2_TOP_RTL     = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(dpd_top_RTL))

$(ECO2)/dpd_channel/stamps/synth.sum: FORCE $(ECO2)/stamps/source.done
	$(call content_stamp,$(ECO2_CHANNEL_RTL) $(dpd_channel_SDC) $(dpd_channel_SDC_INCLUDES) tools/synth.tcl,$(call synthesize,dpd_channel,$(ECO2_CHANNEL_RTL),$(dpd_channel_SDC),$(ECO2)/dpd_channel/synth,$(dpd_channel_MACROS),))

$(ECO2)/dpd_channel/stamps/synth.done: $(ECO2)/dpd_channel/stamps/synth.sum
	mkdir -p $(ECO2)/dpd_channel/synth
	$(call synthesize,dpd_channel,$(ECO2_CHANNEL_RTL),$(dpd_channel_SDC),$(ECO2)/dpd_channel/synth,$(dpd_channel_MACROS),)
	touch $@

ECO2_CHANNEL_ABSTRACT = $(addprefix $(ECO2)/dpd_channel/views/dpd_channel,.lef _slow.lib _fast.lib _typical.lib)

$(ECO2)/dpd_top/stamps/synth.sum: FORCE $(ECO2)/stamps/source.done $(ECO2_CHANNEL_ABSTRACT)
	$(call content_stamp,$(ECO2_TOP_RTL) $(dpd_top_SDC) $(dpd_top_SDC_INCLUDES) tools/synth.tcl $(filter %_slow.lib %.lef,$(ECO2_CHANNEL_ABSTRACT)),$(call synthesize,dpd_top,$(ECO2_TOP_RTL),$(dpd_top_SDC),$(ECO2)/dpd_top/synth,$(dpd_top_MACROS),$(ECO2_CHANNEL_ABSTRACT)))

$(ECO2)/dpd_top/stamps/synth.done: $(ECO2)/dpd_top/stamps/synth.sum
	mkdir -p $(ECO2)/dpd_top/synth
	$(call synthesize,dpd_top,$(ECO2_TOP_RTL),$(dpd_top_SDC),$(ECO2)/dpd_top/synth,$(dpd_top_MACROS),$(ECO2_CHANNEL_ABSTRACT))
	touch $@

.PHONY: eco2-synth
eco2-synth: $(ECO2)/dpd_channel/stamps/synth.done $(ECO2)/dpd_top/stamps/synth.done

# ---------------------------------------------------------------------------
# Spare-cell ECO of a routed level
# ---------------------------------------------------------------------------

# Each level starts from revision B's final database, after its hold ECO.
# spare_eco.tcl connects the spares that the level's patch names, routes
# the changed nets and writes the filled database of a flow of its own,
# whose final stage extracts it and streams the GDS. Revision B's flow
# settings, netlist and layout SDC serve, since no cell changes.
ECO2_SCRIPT = flow/eco2/spare_eco.tcl
ECO2_FLOW_dpd_channel   = flow/revb/dpd_channel/closure.mk
ECO2_FLOW_dpd_top       = flow/revb/dpd_top/closure.mk
ECO2_SDC_dpd_channel    = flow/revb/dpd_channel/flow.sdc
ECO2_SDC_dpd_top        = flow/revb/dpd_top/flow.sdc
ECO2_CHANNEL_VIEWS      = $(ECO2)/dpd_channel/views

# The ECO's wires stay on M2 to M5 in the partition and M2 to M6 at the top,
# so that the masks above are revision B's.
ECO2_TOP_LAYER_dpd_channel = M5
ECO2_TOP_LAYER_dpd_top     = M6

# $(1) level
define eco2_layout
$(1)_ECO2_START   = $(REVB_ROOT)/$(1)_eco/flow/results/asap7/$(1)/base
$(1)_ECO2_RESULTS = $(ECO2)/$(1)/flow/results/asap7/$(1)/base
$(1)_eco2_flow    = $$(call flow,$(ECO2_FLOW_$(1)),$(ECO2)/$(1)/flow,$(REVB_ROOT)/$(1)/synth/$(1).v,$(ECO2_SDC_$(1))) \
                    CHANNEL_VIEWS=$(abspath $(ECO2_CHANNEL_VIEWS))

$(ECO2)/$(1)/stamps/layout.sum: FORCE
	$$(call content_stamp,$$($(1)_ECO2_START)/6_final.odb flow/eco2/$(1)_patch.tcl $(ECO2_SCRIPT) \
	  $(ECO2_FLOW_$(1)) $(ECO2_SDC_$(1)) $$(if $$(filter dpd_top,$(1)),$(ECO2_CHANNEL_VIEWS)/dpd_channel.gds),$$($(1)_eco2_flow) $(ECO2_TOP_LAYER_$(1)))

$(ECO2)/$(1)/stamps/layout.done: $(ECO2)/$(1)/stamps/layout.sum
	rm -rf $(ECO2)/$(1)/flow
	mkdir -p $$($(1)_ECO2_RESULTS)
	cp $$($(1)_ECO2_START)/5_route.sdc $$($(1)_ECO2_START)/6_1_fill.sdc $$($(1)_ECO2_RESULTS)/
	$$($(1)_eco2_flow) run RUN_SCRIPT=$(abspath $(ECO2_SCRIPT)) RUN_LOG_NAME_STEM=6_0_spare_eco \
	  ECO_START_ODB=$$(abspath $$($(1)_ECO2_START)/6_final.odb) ECO_PATCH=$(abspath flow/eco2/$(1)_patch.tcl) \
	  ECO_TAG=eco2 ECO_TABLE=$(abspath $(ECO2)/$(1)/spares_used.csv) ECO_TOP_LAYER=$(ECO2_TOP_LAYER_$(1))
	$$($(1)_eco2_flow) do-6_final.sdc do-6_report do-gds
	touch $$@

$(ECO2)/$(1)/views/$(1).def $(ECO2)/$(1)/views/$(1).gds $(ECO2)/$(1)/views/$(1).v $(ECO2)/$(1)/views/$(1).spef: \
    $(ECO2)/$(1)/views/$(1).%: $(ECO2)/$(1)/stamps/layout.done
	@mkdir -p $$(@D)
	cp $$($(1)_ECO2_RESULTS)/6_final.$$* $$@

.PHONY: eco2-$(1)-layout
eco2-$(1)-layout: $(addprefix $(ECO2)/$(1)/views/$(1).,def gds v spef)
endef

$(eval $(call eco2_layout,dpd_channel))
$(eval $(call eco2_layout,dpd_top))

# The top's GDS holds the ECO partition's layout.
$(ECO2)/dpd_top/stamps/layout.sum: $(ECO2_CHANNEL_VIEWS)/dpd_channel.gds

# The partition's abstract and timing views, one session a corner
$(ECO2_CHANNEL_ABSTRACT) &: $(ECO2)/dpd_channel/stamps/layout.done flow/dpd_channel/write_views.tcl
	@mkdir -p $(ECO2_CHANNEL_VIEWS)
	for corner in slow fast typical; do \
	  $(call flow_script,$(ECO2_FLOW_dpd_channel),$(ECO2)/dpd_channel/flow,$(REVB_ROOT)/dpd_channel/synth/dpd_channel.v,$(ECO2_SDC_dpd_channel),flow/dpd_channel/write_views.tcl,views_$$corner) \
	    CORNERS=$$corner VIEWS_ODB=$(abspath $(dpd_channel_ECO2_RESULTS)/6_final.odb) VIEWS_DIR=$(abspath $(ECO2_CHANNEL_VIEWS)) \
	    VIEWS_SDC=$(abspath $(dpd_channel_SDC)) VIEWS_SPEF=$(abspath $(dpd_channel_ECO2_RESULTS)/6_final.spef) || exit 1; \
	done

.PHONY: eco2-views
eco2-views: eco2-dpd_channel-layout $(ECO2_CHANNEL_ABSTRACT) eco2-dpd_top-layout

# ---------------------------------------------------------------------------
# Sign-off and own checks of ECO 2
# ---------------------------------------------------------------------------

# Revision B is built first, since ECO 2 starts from its routed levels.
# The own checks read the patched RTL and the ECO's netlists, layouts and
# sign-off outputs, as ECO 1's do.
ECO2_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO2_CHECK_VARS = SIM_DIR=$(BUILD_ROOT)/sim_eco2 FLAT_WORK=$(BUILD_ROOT)/flat_eco2 \
                  XCHECK_RTL_FILES="$(wildcard $(ECO2_SRC)/rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v tb/reset_xcheck_tb.sv" \
                  CHANNEL_NETLIST=$(ECO2)/dpd_channel/views/dpd_channel.v TOP_NETLIST=$(ECO2)/dpd_top/views/dpd_top.v \
                  XCHECK_NETLIST_dpd_channel=$(ECO2)/dpd_channel/views/dpd_channel.v \
                  SCAN_NETLIST_dpd_channel=$(ECO2)/dpd_channel/views/dpd_channel.v \
                  VT_NETLIST_dpd_channel=$(ECO2)/dpd_channel/views/dpd_channel.v \
                  VT_NETLIST_dpd_top=$(ECO2)/dpd_top/views/dpd_top.v \
                  FLAT_CHANNEL_OUT=$(SIGNOFF_OUT)/dpd_channel_eco2 FLAT_TOP_OUT=$(SIGNOFF_OUT)/dpd_top_eco2 \
                  FLAT_CHANNEL_DEF=$(ECO2)/dpd_channel/views/dpd_channel.def FLAT_TOP_DEF=$(ECO2)/dpd_top/views/dpd_top.def \
                  FLAT_CORNERS="SS TT FF" FLAT_SETUP_LIMIT=10 FLAT_HOLD_LIMIT=3 \
                  SCAN_NONSCAN=$(abspath flow/eco2/dpd_channel_nonscan.csv)
ECO2_OWN_CHECKS = xcheck-rtl xcheck-netlist-dpd_channel xcheck-netlist-dpd_top scan-shift-dpd_channel scan-shift-dpd_top \
                  bist-netlist bist-netlist-fault vt-share-dpd_channel vt-share-dpd_top flat-timing flat-ir
ECO2_XCHECK_CASE = tests/cases/xcheck_dac_format_unknown.sed

.PHONY: signoff-eco2 eco2-checks eco2-spare-checks
signoff-eco2:
	$(MAKE) --no-print-directory revb-dpd_channel-hold-eco revb-dpd_top-hold-eco
	$(MAKE) --no-print-directory eco2-views eco2-synth
	$(signoff_run) signoff/dpd_channel_eco2.toml $(ECO2_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_channel_eco2
	$(signoff_run_top) signoff/dpd_top_eco2.toml $(ECO2_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top_eco2
	$(MAKE) --no-print-directory -k eco2-checks

eco2-checks: $(ECO2)/stamps/source.done
	$(MAKE) --no-print-directory -k $(ECO2_CHECK_VARS) $(ECO2_OWN_CHECKS) \
	  xcheck-case XCHECK_CASE=$(ECO2_XCHECK_CASE) XCHECK_EXPECT='word 0x0c read' \
	  eco2-floorplan-checks eco2-spare-checks eco2-equiv eco2-equiv-case

# The spare check on the ECO's layouts: the spares it used are listed, and
# the reach to a complete group is a reading there.
eco2-spare-checks:
	$(MAKE) --no-print-directory LEVEL=dpd_channel spare-check SPARE_DEF=$(ECO2)/dpd_channel/views/dpd_channel.def \
	  SPARE_USED=$(ECO2)/dpd_channel/spares_used.csv
	$(MAKE) --no-print-directory LEVEL=dpd_top spare-check SPARE_DEF=$(ECO2)/dpd_top/views/dpd_top.def \
	  SPARE_USED=$(ECO2)/dpd_top/spares_used.csv SPARE_LEFS_dpd_top=$(ECO2_CHANNEL_VIEWS)/dpd_channel.lef

# The floorplan checks on the ECO's layouts. The partition's lists the
# DAC_FORMAT register as its one flop without scan. The top's floorplan is
# revision B's, judged again on the ECO's DEF.
.PHONY: eco2-floorplan-checks
eco2-floorplan-checks:
	$(MAKE) --no-print-directory GRADE=revb BUILD_ROOT=$(REVB_ROOT) LEVEL=dpd_channel check-floorplan-routed \
	  CHECK_DEF=$(abspath $(ECO2)/dpd_channel/views/dpd_channel.def) FLOORPLAN_NONSCAN=flow/eco2/dpd_channel_nonscan.csv
	$(call flow_script,$(ECO2_FLOW_dpd_top),$(ECO2)/floorplan_check/dpd_top,$(REVB_ROOT)/dpd_top/synth/dpd_top.v,$(ECO2_SDC_dpd_top),$(TOP_FLOW)/check_top_floorplan.tcl,check_top_floorplan) \
	  CHECK_DEF=$(abspath $(ECO2)/dpd_top/views/dpd_top.def) BUMPS_TOML=$(abspath signoff/dpd_top.bumps.toml) \
	  CHANNEL_VIEWS=$(abspath $(ECO2_CHANNEL_VIEWS))

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# From release 1.5 grade 1 hands off ECO 2: both levels' views, written with
# revision B's settings and grade 1's constraints.
.PHONY: eco2-handoff-views
eco2-handoff-views:
	$(MAKE) --no-print-directory GRADE=revb BUILD_ROOT=$(REVB_ROOT) HANDOFF_DIR=$(abspath $(ECO2)/handoff) \
	  HANDOFF_TOP_NAME=$(ECO2)/dpd_top/views HANDOFF_CHANNEL_NAME=$(ECO2_CHANNEL_VIEWS) \
	  HANDOFF_TITLE="grade 1 ECO 2, written by make eco2-handoff-views" handoff-views

# The datasheet's spare tables of ECO 2, with the cells it used marked
ECO2_SPARE_TABLES = doc/dpd_channel_spares_eco2.rst doc/dpd_top_spares_eco2.rst

.PHONY: eco2-spare-tables
eco2-spare-tables: $(ECO2_SPARE_TABLES)

doc/dpd_channel_spares_eco2.rst: $(ECO2)/dpd_channel/views/dpd_channel.def $(ECO2)/dpd_channel/spares_used.csv verify/spare_cells.py
	$(MAKE) --no-print-directory LEVEL=dpd_channel spare-check SPARE_DEF=$< SPARE_USED=$(ECO2)/dpd_channel/spares_used.csv \
	  SPARE_TABLE=$@ SPARE_TARGET=eco2-spare-tables

doc/dpd_top_spares_eco2.rst: $(ECO2)/dpd_top/views/dpd_top.def $(ECO2)/dpd_top/spares_used.csv verify/spare_cells.py
	$(MAKE) --no-print-directory LEVEL=dpd_top spare-check SPARE_DEF=$< SPARE_USED=$(ECO2)/dpd_top/spares_used.csv \
	  SPARE_LEFS_dpd_top=$(ECO2_CHANNEL_VIEWS)/dpd_channel.lef SPARE_TABLE=$@ SPARE_TARGET=eco2-spare-tables

# The GDS layers that ECO 2 changed, by comparison with revision B's GDS of
# each level, for the record
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco2-gds-compare
eco2-gds-compare: $(ECO2)/dpd_channel/gds_layers.txt $(ECO2)/dpd_top/gds_layers.txt

define eco2_gds_compare
$(ECO2)/$(1)/gds_layers.txt: $(ECO2)/$(1)/views/$(1).gds verify/gds_layers.py
	$(LAYOUT_PYTHON) verify/gds_layers.py $(REVB_ROOT)/$(1)/views/$(1).gds $$< --top $(1) \
	  --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --threads 4 > $$@.new
	mv $$@.new $$@
endef
$(foreach level,dpd_channel dpd_top,$(eval $(call eco2_gds_compare,$(level))))

# ---------------------------------------------------------------------------
# Bench of grade 1's hand-off
# ---------------------------------------------------------------------------

# ECO 2 on revision B is grade 1's hand-off from release 1.5, so CI runs its
# bench and coverage on the patched RTL, as it does for ECO 1.
.PHONY: bench-eco2
bench-eco2: $(ECO2)/stamps/source.done
	$(signoff_run) signoff/dpd_top_eco2.toml --only design,bench,coverage --out $(SIGNOFF_OUT)/ci_bench_top_eco2
