# ---------------------------------------------------------------------------
# dpd_top.mk   Subsystem top level for the root Makefile
# ---------------------------------------------------------------------------

LEVELS += dpd_top

# The partitions enter the top as hardened blocks, so their modules stay out
# of its sources.
TOP_MODULES = dpd_top dpd_reset_ctrl dpd_reg_port dpd_reg_engine dpd_top_regs \
              dpd_fb_capture dpd_correlator dpd_corr_lane dpd_results dpd_bist_seq \
              dpd_sram_256x64 dpd_sram_128x64 dpd_sync2 dpd_clock_gate dpd_mbist

dpd_top_RTL           = $(patsubst %,rtl/%.sv,$(TOP_MODULES))
dpd_top_SDC          ?= constraints/dpd_top.func.sdc
dpd_top_SDC_INCLUDES  = constraints/dpd_top.common.sdc
dpd_top_FLOW_SDC     ?= flow/dpd_top/flow.sdc
dpd_top_MACROS        = fakeram_256x64 fakeram7_128x64
dpd_top_CONFIG        = flow/dpd_top/config.mk

# The top is synthesized and laid out against the partition's views, which
# make builds first where they are missing.
dpd_top_BLOCK_VIEWS   = $(CHANNEL_ABSTRACT) $(CHANNEL_VIEWS)/dpd_channel.gds

# From the clock tree on, the flow reads the closing settings on top
dpd_top_CTS_CONFIG    = flow/dpd_top/closure.mk
dpd_top_ROUTE_CONFIG  = flow/dpd_top/closure.mk
dpd_top_FINAL_CONFIG  = flow/dpd_top/closure.mk

# Hook scripts each ORFS stage reads
TOP_FLOW = flow/dpd_top
dpd_top_FLOORPLAN_HOOKS = $(addprefix $(TOP_FLOW)/,dont_use.tcl outline.tcl bumps.tcl floorplan.tcl \
                            pdn.tcl supply_pins.tcl parasitics.tcl) flow/dpd_channel/scan_swap.tcl
dpd_top_PLACE_HOOKS     = $(addprefix $(TOP_FLOW)/,pins.tcl scan_stitch.tcl place_repair.tcl fastroute.tcl \
                            dont_use.tcl parasitics.tcl)
dpd_top_CTS_HOOKS       = $(addprefix $(TOP_FLOW)/,parasitics.tcl cts_memories.tcl cts_repair.tcl)
dpd_top_ROUTE_HOOKS     = $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/fastroute.tcl flow/dpd_channel/fill_rows.tcl
dpd_top_FINAL_HOOKS     = $(addprefix $(TOP_FLOW)/,parasitics.tcl ir_drop.tcl bumps.tcl) \
                          flow/dpd_channel/final_corners.tcl

# A released top keeps its pins when it is laid out again: pins.tcl places
# each signal pin as the released pin table gives it. Grade 1's table is
# that of release 1.1; the derivative names its own (mk/mb.mk).
ifeq ($(GRADE),1)
TOP_PIN_TABLE ?= doc/dpd_top_pins.csv
endif
ifneq ($(TOP_PIN_TABLE),)
export TOP_PIN_TABLE_FILE = $(abspath $(TOP_PIN_TABLE))
dpd_top_PLACE_HOOKS += $(TOP_PIN_TABLE) flow/grade2/dpd_top/pins.tcl
endif

$(BUILD_ROOT)/dpd_top/stamps/synth.done: $(dpd_channel_VIEWS)

# ---------------------------------------------------------------------------
# Hand-off views for sign-off
# ---------------------------------------------------------------------------

TOP_VIEWS = $(BUILD_ROOT)/dpd_top/views
dpd_top_VIEWS = $(addprefix $(TOP_VIEWS)/dpd_top.,def gds v spef)

.PHONY: top-views
top-views: $(dpd_top_VIEWS)

# Layout, netlist and parasitics as the final stage left them
$(TOP_VIEWS)/dpd_top.%: $(BUILD_ROOT)/dpd_top/stamps/final.done
	@mkdir -p $(@D)
	cp $(dpd_top_RESULTS)/6_final.$* $@

# ---------------------------------------------------------------------------
# Supply bumps
# ---------------------------------------------------------------------------

# The sign-off feed points follow the outline, and so the partition's size.
# A build whose outline differs from grade 1's names a file of its own
# (TOP_BUMPS, set in the root Makefile).
TOP_BUMPS ?= signoff/dpd_top.bumps.toml

$(TOP_BUMPS): $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/outline.tcl $(CHANNEL_VIEWS)/dpd_channel.lef
	CHANNEL_LEF=$(abspath $(CHANNEL_VIEWS)/dpd_channel.lef) tclsh $(TOP_FLOW)/bumps.tcl $@
	sed -i '2s/dpd_top.bumps.toml/$(notdir $@)/' $@

.PHONY: top-bumps
top-bumps: $(TOP_BUMPS)

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

TOP_CHECK_STAGE ?= place
TOP_CHECK_ODB   ?= $(dpd_top_RESULTS)/$(RESULT_$(TOP_CHECK_STAGE)).odb

# Holds the placed top to its floorplan targets; exits non-zero on a miss.
.PHONY: check-top-floorplan
check-top-floorplan: $(BUILD_ROOT)/dpd_top/stamps/$(TOP_CHECK_STAGE).done $(TOP_BUMPS)
	$(call flow_script,$(dpd_top_CONFIG),$(BUILD_ROOT)/dpd_top/flow,$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),$(TOP_FLOW)/check_top_floorplan.tcl,check_top_floorplan) \
	  CHECK_ODB=$(abspath $(TOP_CHECK_ODB)) BUMPS_TOML=$(abspath $(TOP_BUMPS))
