# ---------------------------------------------------------------------------
# grade2.mk   Speed grade 2: the release 1.1 function at 1.47456 GHz
# ---------------------------------------------------------------------------
# make GRADE=2 LEVEL=dpd_channel place | final | channel-views ...
#
# Grade 2 is a new implementation of the release 1.1 function at a dsp_clk
# period of 678.1 ps, with the outlines, pins, pin order and bump map of
# grade 1. Its sources are the 1.0 sources with the patches of eco/ (and of
# grade2/, where a path is moved between pipeline stages) applied to a copy;
# its constraints and flow settings are files of their own, and its builds
# go to build/grade2. Grade 1's files are read, never changed.

GRADE2_ROOT    ?= $(if $(filter 2,$(GRADE)),$(BUILD_ROOT),$(BUILD_ROOT)/grade2)
GRADE2_PATCHES  = $(sort $(wildcard eco/saturation_flags_*.patch)) $(sort $(wildcard grade2/*.patch))

# From a grade 1 build: make grade2-TARGET runs TARGET for grade 2.
grade2-%:
	$(MAKE) --no-print-directory GRADE=2 BUILD_ROOT=$(GRADE2_ROOT) $*

ifeq ($(GRADE),2)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

GRADE2_SRC = $(BUILD_ROOT)/src

$(BUILD_ROOT)/stamps/source.sum: FORCE
	$(call content_stamp,$(GRADE2_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv),source)

$(BUILD_ROOT)/stamps/source.done: $(BUILD_ROOT)/stamps/source.sum
	rm -rf $(GRADE2_SRC)
	mkdir -p $(GRADE2_SRC)
	cp -r rtl tb model $(GRADE2_SRC)/
	for patch in $(GRADE2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE2_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: source
source: $(BUILD_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

GRADE2_FLOW = flow/grade2

dpd_channel_RTL          := $(patsubst rtl/%,$(GRADE2_SRC)/rtl/%,$(dpd_channel_RTL))
dpd_channel_SDC          := constraints/dpd_channel.grade2.func.sdc
dpd_channel_SDC_INCLUDES := constraints/dpd_channel.grade2.common.sdc
dpd_channel_FLOW_SDC     := $(GRADE2_FLOW)/dpd_channel/flow.sdc
dpd_channel_CONFIG       := $(GRADE2_FLOW)/dpd_channel/config.mk
dpd_channel_CTS_CONFIG   := $(GRADE2_FLOW)/dpd_channel/closure.mk
dpd_channel_ROUTE_CONFIG := $(GRADE2_FLOW)/dpd_channel/closure.mk
dpd_channel_FINAL_CONFIG := $(GRADE2_FLOW)/dpd_channel/closure.mk

# The grade's settings start from grade 1's, which every stage therefore
# reads too.
dpd_channel_FLOORPLAN_HOOKS += flow/dpd_channel/config.mk
dpd_channel_PLACE_HOOKS     += flow/dpd_channel/config.mk
dpd_channel_CTS_HOOKS       += flow/dpd_channel/config.mk flow/dpd_channel/closure.mk
dpd_channel_ROUTE_HOOKS     += flow/dpd_channel/config.mk flow/dpd_channel/closure.mk
dpd_channel_FINAL_HOOKS     += flow/dpd_channel/config.mk flow/dpd_channel/closure.mk

$(BUILD_ROOT)/dpd_channel/stamps/synth.sum: $(BUILD_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

dpd_top_RTL          := $(patsubst rtl/%,$(GRADE2_SRC)/rtl/%,$(dpd_top_RTL))
dpd_top_SDC          := constraints/dpd_top.grade2.func.sdc
dpd_top_SDC_INCLUDES := constraints/dpd_top.grade2.common.sdc
dpd_top_FLOW_SDC     := $(GRADE2_FLOW)/dpd_top/flow.sdc
dpd_top_CONFIG       := $(GRADE2_FLOW)/dpd_top/config.mk
dpd_top_CTS_CONFIG   := $(GRADE2_FLOW)/dpd_top/closure.mk
dpd_top_ROUTE_CONFIG := $(GRADE2_FLOW)/dpd_top/closure.mk
dpd_top_FINAL_CONFIG := $(GRADE2_FLOW)/dpd_top/closure.mk

dpd_top_FLOORPLAN_HOOKS += flow/dpd_top/config.mk
dpd_top_PLACE_HOOKS     := $(filter-out $(TOP_FLOW)/pins.tcl,$(dpd_top_PLACE_HOOKS)) flow/dpd_top/config.mk \
                           $(GRADE2_FLOW)/dpd_top/pins.tcl doc/dpd_top_pins.csv
dpd_top_CTS_HOOKS       += flow/dpd_top/config.mk flow/dpd_top/closure.mk
dpd_top_ROUTE_HOOKS     += flow/dpd_top/config.mk flow/dpd_top/closure.mk
dpd_top_FINAL_HOOKS     += flow/dpd_top/config.mk flow/dpd_top/closure.mk

$(BUILD_ROOT)/dpd_top/stamps/synth.sum: $(BUILD_ROOT)/stamps/source.done


# TOP_PARTITION_BALANCE=mean balances the partitions on their registers'
# mean insertion (flow/grade2/dpd_top/closure.mk, runs/g2-top-02).
TOP_PARTITION_BALANCE ?= view
ifeq ($(TOP_PARTITION_BALANCE),mean)
dpd_top_CTS_HOOKS += $(GRADE2_FLOW)/dpd_top/cts_partitions.tcl $(GRADE2_FLOW)/dpd_top/cts_repair.tcl $(CHANNEL_CLOCKS)
endif

# ---------------------------------------------------------------------------
# Port path ECO of the routed top
# ---------------------------------------------------------------------------

# The routed top is extracted as sign-off extracts it, its port paths are
# mended on those parasitics (eco_ports.tcl), and a flow of its own runs the
# final stage on the result. The top's views then come from that flow.
TOP_ECO         = $(BUILD_ROOT)/dpd_top_eco
TOP_ECO_FLOW    = $(TOP_ECO)/flow
TOP_ECO_RESULTS = $(TOP_ECO_FLOW)/results/asap7/dpd_top/base
TOP_ECO_SCRIPT  = $(GRADE2_FLOW)/dpd_top/eco_ports.tcl
TOP_ECO_MARGINS = ECO_SETUP_MARGIN=10 ECO_TRIM_HOLD_MARGIN=10 ECO_HOLD_MARGIN=10 \
                  ECO_INPUT_PORTS='fb_*' ECO_FLAT_SHIFT=8 ECO_INPUT_HOLD_MARGIN=1 \
                  ECO_INPUT_SETUP_MARGIN=1.5 ECO_RECOVER_SETUP_MARGIN=1.5 \
                  ECO_RECOVER_SLACKS='150 100 60 40' \
                  ECO_PARTITION_CLOCK_CELLS='$(ECO_PARTITION_CLOCK_CELLS)' ECO_PARTITION_HOLD_MARGIN=2 \
                  ECO_PARTITION_LEAD_TARGET=$(ECO_PARTITION_LEAD_TARGET) ECO_FEEDBACK_LEAF_CELLS='$(ECO_FEEDBACK_LEAF_CELLS)'
ECO_PARTITION_LEAD_TARGET ?= -3.0
ECO_FEEDBACK_LEAF_CELLS ?= BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
                           BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
ECO_PARTITION_CLOCK_CELLS ?= BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                             BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                             BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
top_eco_flow    = $(call flow,$(dpd_top_FINAL_CONFIG),$(TOP_ECO_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC))

$(TOP_ECO)/start/dpd_top.def: $(BUILD_ROOT)/dpd_top/stamps/final.done
	@mkdir -p $(@D)
	$(call flow,$(dpd_top_FINAL_CONFIG),$(TOP_ECO)/start_flow,$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC)) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  ODB_FILE=$(abspath $(dpd_top_RESULTS)/6_final.odb) DEF_FILE=$(abspath $@)

$(TOP_ECO)/start/dpd_top_nominal.spef: $(TOP_ECO)/start/dpd_top.def flow/write_handoff.tcl
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(TOP_ECO)/start_flow,$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),flow/write_handoff.tcl,eco_parasitics) \
	  HANDOFF_STEP=parasitics HANDOFF_DEF=$(abspath $<) HANDOFF_DIR=$(abspath $(@D)) \
	  HANDOFF_RC_MODELS=nominal:0 OPENROAD_EXE=$$(command -v openroad)

# The partition clock pins are mended first, in a pass of their own that is
# routed and extracted, so that the port paths are timed on extracted wires
# throughout. Without ECO_PARTITION_CLOCK_CELLS the pass is left out.
TOP_ECO_CLOCK_FLOW    = $(TOP_ECO)/clock_flow
TOP_ECO_CLOCK_RESULTS = $(TOP_ECO_CLOCK_FLOW)/results/asap7/dpd_top/base
ifneq ($(strip $(ECO_PARTITION_CLOCK_CELLS)),)
TOP_ECO_START_ODB  = $(TOP_ECO_CLOCK_RESULTS)/6_1_fill.odb
TOP_ECO_START_SPEF = $(TOP_ECO)/clock/dpd_top_nominal.spef
else
TOP_ECO_START_ODB  = $(dpd_top_RESULTS)/6_final.odb
TOP_ECO_START_SPEF = $(TOP_ECO)/start/dpd_top_nominal.spef
endif

$(TOP_ECO)/stamps/clock.sum: FORCE $(TOP_ECO)/start/dpd_top_nominal.spef $(CHANNEL_CLOCKS)
	$(call content_stamp,$(dpd_top_RESULTS)/6_final.odb $(TOP_ECO)/start/dpd_top_nominal.spef $(TOP_ECO_SCRIPT) \
	  $(GRADE2_FLOW)/dpd_top/partition_clock.tcl $(CHANNEL_CLOCKS) \
	  $(dpd_top_FINAL_CONFIG) $(dpd_top_FINAL_HOOKS),$(top_eco_flow) $(TOP_ECO_MARGINS))

$(TOP_ECO)/stamps/clock.done: $(TOP_ECO)/stamps/clock.sum
	rm -rf $(TOP_ECO_CLOCK_FLOW) $(TOP_ECO)/clock
	mkdir -p $(TOP_ECO_CLOCK_RESULTS) $(TOP_ECO)/clock
	cp $(dpd_top_RESULTS)/5_route.sdc $(dpd_top_RESULTS)/6_1_fill.sdc $(TOP_ECO_CLOCK_RESULTS)/
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(TOP_ECO_CLOCK_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),$(TOP_ECO_SCRIPT),6_0_eco_clock) \
	  ECO_STEP=partitions ECO_START_ODB=$(abspath $(dpd_top_RESULTS)/6_final.odb) \
	  ECO_SPEF=$(abspath $(TOP_ECO)/start/dpd_top_nominal.spef) $(TOP_ECO_MARGINS)
	$(call flow,$(dpd_top_FINAL_CONFIG),$(TOP_ECO_CLOCK_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC)) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  ODB_FILE=$(abspath $(TOP_ECO_CLOCK_RESULTS)/6_1_fill.odb) DEF_FILE=$(abspath $(TOP_ECO)/clock/dpd_top.def)
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(TOP_ECO_CLOCK_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),flow/write_handoff.tcl,eco_clock_parasitics) \
	  HANDOFF_STEP=parasitics HANDOFF_DEF=$(abspath $(TOP_ECO)/clock/dpd_top.def) HANDOFF_DIR=$(abspath $(TOP_ECO)/clock) \
	  HANDOFF_RC_MODELS=nominal:0 OPENROAD_EXE=$$(command -v openroad)
	touch $@

$(TOP_ECO)/stamps/layout.sum: FORCE $(TOP_ECO)/start/dpd_top_nominal.spef \
                              $(if $(strip $(ECO_PARTITION_CLOCK_CELLS)),$(TOP_ECO)/stamps/clock.done)
	$(call content_stamp,$(TOP_ECO_START_ODB) $(TOP_ECO_START_SPEF) $(TOP_ECO_SCRIPT) \
	  $(dpd_top_FINAL_CONFIG) $(dpd_top_FINAL_HOOKS),$(top_eco_flow) $(TOP_ECO_MARGINS))

$(TOP_ECO)/stamps/layout.done: $(TOP_ECO)/stamps/layout.sum
	rm -rf $(TOP_ECO_FLOW)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(dpd_top_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(dpd_top_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(TOP_ECO_FLOW),$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),$(TOP_ECO_SCRIPT),6_0_eco) \
	  ECO_STEP=ports ECO_START_ODB=$(abspath $(TOP_ECO_START_ODB)) ECO_SPEF=$(abspath $(TOP_ECO_START_SPEF)) \
	  $(TOP_ECO_MARGINS)
	$(top_eco_flow) do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: top-eco
top-eco: $(TOP_ECO)/stamps/layout.done

# ---------------------------------------------------------------------------
# Register port ECO of the routed top
# ---------------------------------------------------------------------------

# Grade 2's sources keep the register port of release 1.3 (the patch
# grade2/reg_port_release13.patch takes the acknowledge arm flag and its
# bench tests out of the common sources), so that make rebuilds the grade's
# released databases as they are. The repair is an ECO on the routed top:
# its RTL and bench changes are the patches eco/reg_port_ack_*.patch,
# applied to a copy of the grade's sources under PORT_ECO. That RTL is
# synthesized apart, the fan-in cones of the new acknowledge arm flag and
# of the changed reg_ack and reg_rdata registers go from its netlist into
# the top after the port-path ECO, as ECO 1 went into the partition, and a
# flow of its own runs the final stage. The ECO has a sign-off
# configuration of its own (signoff/dpd_top_grade2_regport.toml), and its
# views are grade 2's hand-off.
PORT_ECO         = $(BUILD_ROOT)/dpd_top_port
PORT_ECO_SRC     = $(PORT_ECO)/src
PORT_ECO_PATCHES = $(sort $(wildcard eco/reg_port_ack_*.patch))
PORT_ECO_TOP_RTL = $(patsubst $(GRADE2_SRC)/%,$(PORT_ECO_SRC)/%,$(dpd_top_RTL))
PORT_ECO_NETLIST = $(PORT_ECO)/synth/dpd_top.v
PORT_ECO_FLOW    = $(PORT_ECO)/flow
PORT_ECO_RESULTS = $(PORT_ECO_FLOW)/results/asap7/dpd_top/base
PORT_ECO_VIEWS   = $(PORT_ECO)/views
PORT_ECO_CHANGED = u_reg_port/reg_ack $(foreach bit,$(shell seq 0 31),u_reg_port/reg_rdata[$(bit)])
port_eco_flow    = $(call flow,$(dpd_top_FINAL_CONFIG),$(PORT_ECO_FLOW),$(PORT_ECO_NETLIST),$(dpd_top_FLOW_SDC))

# A new gate with more loads than this takes a stronger cell (eco.tcl).
PORT_ECO_DRIVE_FANOUT = 8

$(PORT_ECO)/stamps/source.sum: FORCE $(BUILD_ROOT)/stamps/source.done
	$(call content_stamp,$(PORT_ECO_PATCHES) $(GRADE2_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv),source)

$(PORT_ECO)/stamps/source.done: $(PORT_ECO)/stamps/source.sum
	rm -rf $(PORT_ECO_SRC)
	mkdir -p $(PORT_ECO_SRC)
	cp -r $(GRADE2_SRC)/rtl $(GRADE2_SRC)/tb $(GRADE2_SRC)/model $(PORT_ECO_SRC)/
	for patch in $(PORT_ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(PORT_ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: port-eco-source
port-eco-source: $(PORT_ECO)/stamps/source.done

$(PORT_ECO)/stamps/synth.sum: FORCE $(PORT_ECO)/stamps/source.done $(dpd_top_BLOCK_VIEWS)
	$(call content_stamp,$(PORT_ECO_TOP_RTL) $(dpd_top_SDC) $(dpd_top_SDC_INCLUDES) tools/synth.tcl $(filter %_slow.lib %.lef,$(dpd_top_BLOCK_VIEWS)),$(call synthesize,dpd_top,$(PORT_ECO_TOP_RTL),$(dpd_top_SDC),$(PORT_ECO)/synth,$(dpd_top_MACROS),$(dpd_top_BLOCK_VIEWS)))

$(PORT_ECO)/stamps/synth.done: $(PORT_ECO)/stamps/synth.sum
	mkdir -p $(PORT_ECO)/synth
	$(call synthesize,dpd_top,$(PORT_ECO_TOP_RTL),$(dpd_top_SDC),$(PORT_ECO)/synth,$(dpd_top_MACROS),$(dpd_top_BLOCK_VIEWS))
	touch $@

$(PORT_ECO)/cones.tcl: $(PORT_ECO)/stamps/synth.done $(BUILD_ROOT)/dpd_top/stamps/synth.done flow/dpd_channel/eco_cones.py
	python3 flow/dpd_channel/eco_cones.py $(PORT_ECO_NETLIST) $(dpd_top_NETLIST) $@ $(PORT_ECO_CHANGED)

$(PORT_ECO)/stamps/layout.sum: FORCE $(PORT_ECO)/cones.tcl $(TOP_ECO)/stamps/layout.done
	$(call content_stamp,$(PORT_ECO)/cones.tcl $(TOP_ECO_RESULTS)/6_final.odb flow/dpd_channel/eco.tcl \
	  $(dpd_top_FINAL_CONFIG) $(dpd_top_FINAL_HOOKS),$(port_eco_flow) $(PORT_ECO_DRIVE_FANOUT))

$(PORT_ECO)/stamps/layout.done: $(PORT_ECO)/stamps/layout.sum
	rm -rf $(PORT_ECO_FLOW)
	mkdir -p $(PORT_ECO_RESULTS)
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc $(PORT_ECO_RESULTS)/
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(PORT_ECO_FLOW),$(PORT_ECO_NETLIST),$(dpd_top_FLOW_SDC),flow/dpd_channel/eco.tcl,6_0_eco) \
	  ECO_START_ODB=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) ECO_CONES=$(abspath $(PORT_ECO)/cones.tcl) ECO_TAG=port_eco \
	  ECO_DRIVE_FANOUT=$(PORT_ECO_DRIVE_FANOUT)
	$(port_eco_flow) do-6_final.sdc do-6_report do-gds
	touch $@

PORT_ECO_LAYOUT = $(addprefix $(PORT_ECO_VIEWS)/dpd_top.,def gds v spef)
$(PORT_ECO_LAYOUT): $(PORT_ECO_VIEWS)/dpd_top.%: $(PORT_ECO)/stamps/layout.done
	@mkdir -p $(@D)
	cp $(PORT_ECO_RESULTS)/6_final.$* $@

.PHONY: port-eco port-eco-views
port-eco: $(PORT_ECO)/stamps/layout.done
port-eco-views: $(PORT_ECO_LAYOUT) $(PORT_ECO)/stamps/synth.done

# The grade's own top views are those of the port-path ECO, as released.
$(dpd_top_VIEWS): $(TOP_VIEWS)/dpd_top.%: $(TOP_ECO)/stamps/layout.done
	@mkdir -p $(@D)
	cp $(TOP_ECO_RESULTS)/6_final.$* $@

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The checks read the grade's netlists and sign-off runs under its build
# folder by default; the flat timing takes its constraints.
FLAT_SDC_func  := constraints/dpd_top.grade2.func.sdc
FLAT_SDC_shift := constraints/dpd_top.grade2.shift.sdc

# The top's final netlist is that of its port-path ECO.
VT_NETLIST_dpd_top := $(TOP_VIEWS)/dpd_top.v

XCHECK_RTL_FILES = $(wildcard $(GRADE2_SRC)/rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v \
                   tb/reset_xcheck_tb.sv
xcheck-rtl: $(BUILD_ROOT)/stamps/source.done

# The top's checks again on the register port ECO: its patched RTL, its
# final netlist and the sign-off run of its configuration. The partition is
# the grade's own.
PORT_ECO_OWN_CHECKS = xcheck-rtl xcheck-netlist-dpd_top scan-shift-dpd_top bist-netlist bist-netlist-fault \
                      vt-share-dpd_top flat-timing flat-ir
PORT_ECO_CHECK_VARS = SIM_DIR=$(BUILD_ROOT)/sim_port_eco FLAT_WORK=$(BUILD_ROOT)/flat_port_eco \
                      XCHECK_RTL_FILES="$(wildcard $(PORT_ECO_SRC)/rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v tb/reset_xcheck_tb.sv" \
                      TOP_NETLIST=$(PORT_ECO_VIEWS)/dpd_top.v VT_NETLIST_dpd_top=$(PORT_ECO_VIEWS)/dpd_top.v \
                      FLAT_TOP_OUT=$(SIGNOFF_OUT)/dpd_top_port_eco FLAT_TOP_DEF=$(PORT_ECO_VIEWS)/dpd_top.def

.PHONY: port-eco-checks
port-eco-checks: $(PORT_ECO)/stamps/source.done
	$(MAKE) --no-print-directory -k $(PORT_ECO_CHECK_VARS) $(PORT_ECO_OWN_CHECKS)

endif

# ---------------------------------------------------------------------------
# Closing clock of the flat top
# ---------------------------------------------------------------------------
# make GRADE=2 closing-clock CLOSING_PERIOD=693.0 runs the port-path ECO on
# the routed top at that dsp_clk period, with the setup uncertainty at 3% of
# it and the one-period crossing bounds at it, and reads the flat timing of
# both levels at SS and FF there. The partition stays as signed off at
# 678.1 ps. Nothing of the grade's own build is changed.
CLOSING_PERIOD ?= 693.0
CLOSING_DIR     = $(BUILD_ROOT)/closing/$(CLOSING_PERIOD)
CLOSING_FLOW    = $(CLOSING_DIR)/flow
CLOSING_RESULTS = $(CLOSING_FLOW)/results/asap7/dpd_top/base
CLOSING_SDC     = $(CLOSING_DIR)/flow.sdc
closing_flow    = $(call flow,$(dpd_top_FINAL_CONFIG),$(CLOSING_FLOW),$(dpd_top_NETLIST),$(CLOSING_SDC))

.PHONY: closing-clock
closing-clock: $(TOP_ECO)/start/dpd_top_nominal.spef
	rm -rf $(CLOSING_DIR)
	mkdir -p $(CLOSING_RESULTS) $(CLOSING_DIR)/top/layout $(CLOSING_DIR)/top/parasitics $(CLOSING_DIR)/flat
	sed -e 's/-period  678\.1 /-period $(CLOSING_PERIOD) /' \
	    -e 's/-setup  20\.4 \[get_clocks dsp_clk\]/-setup $(shell echo "scale=1; $(CLOSING_PERIOD) * 3 / 100" | bc) [get_clocks dsp_clk]/' \
	    constraints/dpd_top.grade2.func.sdc > $(CLOSING_DIR)/dpd_top.grade2.func.sdc
	sed 's/set_max_delay 678\.1 /set_max_delay $(CLOSING_PERIOD) /' constraints/dpd_top.grade2.common.sdc \
	  > $(CLOSING_DIR)/dpd_top.grade2.common.sdc
	sed 's|^source .*dpd_top.grade2.func.sdc\]$$|source $(abspath $(CLOSING_DIR))/dpd_top.grade2.func.sdc|' \
	  $(dpd_top_FLOW_SDC) > $(CLOSING_SDC)
	grep -n 'period\|-setup\|set_max_delay\|^source' $(CLOSING_DIR)/*.sdc
	cp $(dpd_top_RESULTS)/5_route.sdc $(dpd_top_RESULTS)/6_1_fill.sdc $(CLOSING_RESULTS)/
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(CLOSING_FLOW),$(dpd_top_NETLIST),$(CLOSING_SDC),$(TOP_ECO_SCRIPT),6_0_eco) \
	  ECO_START_ODB=$(abspath $(dpd_top_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(TOP_ECO)/start/dpd_top_nominal.spef) \
	  TOP_SDC=$(abspath $(CLOSING_SDC)) $(TOP_ECO_MARGINS)
	$(closing_flow) TOP_SDC=$(abspath $(CLOSING_SDC)) do-6_final.sdc do-6_report
	$(closing_flow) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  ODB_FILE=$(abspath $(CLOSING_RESULTS)/6_final.odb) DEF_FILE=$(abspath $(CLOSING_DIR)/top/dpd_top.def)
	$(call flow_script,$(dpd_top_FINAL_CONFIG),$(CLOSING_FLOW),$(dpd_top_NETLIST),$(CLOSING_SDC),flow/write_handoff.tcl,closing_parasitics) \
	  HANDOFF_STEP=parasitics HANDOFF_DEF=$(abspath $(CLOSING_DIR)/top/dpd_top.def) HANDOFF_DIR=$(abspath $(CLOSING_DIR)/top) \
	  HANDOFF_RC_MODELS=nominal:0 OPENROAD_EXE=$$(command -v openroad)
	cp $(CLOSING_RESULTS)/6_final.v $(CLOSING_DIR)/top/layout/final.v
	cp $(CLOSING_DIR)/top/dpd_top_nominal.spef $(CLOSING_DIR)/top/parasitics/SS.spef
	cp $(CLOSING_DIR)/top/dpd_top_nominal.spef $(CLOSING_DIR)/top/parasitics/FF.spef
	$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_WORK=$(CLOSING_DIR)/flat \
	  FLAT_TOP_OUT=$(CLOSING_DIR)/top FLAT_SDC_func=$(CLOSING_DIR)/dpd_top.grade2.func.sdc
