# ---------------------------------------------------------------------------
# mb.mk   Multi-band derivative: 256 coefficient sets a channel
# ---------------------------------------------------------------------------
# make GRADE=mb LEVEL=dpd_channel place | final | channel-views ...
#
# The multi-band derivative is grade 1's hand-off of release 1.5 (revision
# B with ECO 2's DAC_FORMAT as ordinary logic) with a 256-row coefficient
# bank on fakeram7_256x256, an 8-bit row field in COMMIT and LOAD and an ID
# of its own. Its sources are the 1.0 sources with revision B's patches,
# ECO 2's patches and the derivative's own (mb/) applied to a copy; its
# constraints, outlines and flow settings are files of their own, which
# start from revision B's; its builds go to build/mb. Every released file
# is read, never changed.

MB_ROOT    ?= $(if $(filter mb,$(GRADE)),$(BUILD_ROOT),$(BUILD_ROOT)/mb)
MB_PATCHES  = $(REVB_PATCHES) $(sort $(wildcard eco/dac_format_*.patch)) $(sort $(wildcard mb/*.patch))

# From another build: make mb-TARGET runs TARGET for the derivative.
mb-%:
	$(MAKE) --no-print-directory GRADE=mb BUILD_ROOT=$(MB_ROOT) $*

ifeq ($(GRADE),mb)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

MB_SRC = $(BUILD_ROOT)/src

$(BUILD_ROOT)/stamps/source.sum: FORCE
	$(call content_stamp,$(MB_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv),source)

$(BUILD_ROOT)/stamps/source.done: $(BUILD_ROOT)/stamps/source.sum
	rm -rf $(MB_SRC)
	mkdir -p $(MB_SRC)
	cp -r rtl tb model $(MB_SRC)/
	for patch in $(MB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(MB_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: source
source: $(BUILD_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

MB_FLOW = flow/mb

# The 256-row bank's wrapper takes the 64-row wrapper's place.
dpd_channel_RTL          := $(filter-out %/dpd_sram_64x256.sv,$(patsubst rtl/%,$(MB_SRC)/rtl/%,$(dpd_channel_RTL))) \
                            $(MB_SRC)/rtl/dpd_sram_256x256.sv
dpd_channel_MACROS       := fakeram7_256x256 fakeram_256x128
dpd_channel_SDC          := constraints/dpd_channel.mb.func.sdc
dpd_channel_SDC_INCLUDES := constraints/dpd_channel.mb.common.sdc
dpd_channel_FLOW_SDC     := $(MB_FLOW)/dpd_channel/flow.sdc
dpd_channel_CONFIG       := $(MB_FLOW)/dpd_channel/config.mk
dpd_channel_CTS_CONFIG   := $(MB_FLOW)/dpd_channel/closure.mk
dpd_channel_ROUTE_CONFIG := $(MB_FLOW)/dpd_channel/closure.mk
dpd_channel_FINAL_CONFIG := $(MB_FLOW)/dpd_channel/closure.mk

# The derivative's settings start from revision B's, and those from grade
# 1's, which every stage therefore reads too. Its own pins and memory
# placement replace grade 1's.
MB_CHANNEL_BASE = flow/dpd_channel/config.mk flow/revb/dpd_channel/config.mk
MB_CHANNEL_CLOSE = $(MB_CHANNEL_BASE) flow/dpd_channel/closure.mk flow/revb/dpd_channel/closure.mk
dpd_channel_FLOORPLAN_HOOKS := $(filter-out flow/dpd_channel/pins.tcl flow/dpd_channel/macros.tcl,$(dpd_channel_FLOORPLAN_HOOKS)) \
                               $(MB_CHANNEL_BASE) $(MB_FLOW)/dpd_channel/pins.tcl $(MB_FLOW)/dpd_channel/macros.tcl
dpd_channel_PLACE_HOOKS     += $(MB_CHANNEL_BASE) flow/revb/post_global_place.tcl flow/revb/spare_cells.tcl
dpd_channel_CTS_HOOKS       += $(MB_CHANNEL_CLOSE) $(MB_FLOW)/dpd_channel/cts_repair.tcl
dpd_channel_ROUTE_HOOKS     += $(MB_CHANNEL_CLOSE)
dpd_channel_FINAL_HOOKS     += $(MB_CHANNEL_CLOSE)

$(BUILD_ROOT)/dpd_channel/stamps/synth.sum: $(BUILD_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The top's own RTL, constraints and layout SDC are revision B's; its
# outline, pins and bumps follow the derivative's partition.
dpd_top_RTL          := $(patsubst rtl/%,$(MB_SRC)/rtl/%,$(dpd_top_RTL))
dpd_top_FLOW_SDC     := flow/revb/dpd_top/flow.sdc
dpd_top_CONFIG       := $(MB_FLOW)/dpd_top/config.mk
dpd_top_CTS_CONFIG   := $(MB_FLOW)/dpd_top/closure.mk
dpd_top_ROUTE_CONFIG := $(MB_FLOW)/dpd_top/closure.mk
dpd_top_FINAL_CONFIG := $(MB_FLOW)/dpd_top/closure.mk

# The derivative's pins stay where release 1.6 handed them off.
TOP_PIN_TABLE := doc/dpd_top_pins_mb.csv
export TOP_PIN_TABLE_FILE = $(abspath $(TOP_PIN_TABLE))
dpd_top_PLACE_HOOKS += $(TOP_PIN_TABLE) flow/grade2/dpd_top/pins.tcl

MB_TOP_BASE  = flow/dpd_top/config.mk flow/revb/dpd_top/config.mk
MB_TOP_CLOSE = $(MB_TOP_BASE) flow/dpd_top/closure.mk flow/revb/dpd_top/closure.mk
dpd_top_FLOORPLAN_HOOKS += $(MB_TOP_BASE)
dpd_top_PLACE_HOOKS     := $(filter-out $(TOP_FLOW)/scan_stitch.tcl,$(dpd_top_PLACE_HOOKS)) $(MB_TOP_BASE) \
                           $(TOP_FLOW)/scan_stitch.tcl flow/revb/post_global_place.tcl flow/revb/spare_cells.tcl
dpd_top_CTS_HOOKS       += $(MB_TOP_CLOSE)
dpd_top_ROUTE_HOOKS     += $(MB_TOP_CLOSE)
dpd_top_FINAL_HOOKS     += $(MB_TOP_CLOSE)

$(BUILD_ROOT)/dpd_top/stamps/synth.sum: $(BUILD_ROOT)/stamps/source.done

# ---------------------------------------------------------------------------
# Hold ECO of each routed level, as revision B's
# ---------------------------------------------------------------------------

MB_CHANNEL_ECO_MARGINS = ECO_TRIM_HOLD_MARGIN=all ECO_HOLD_MARGIN=6 ECO_SETUP_MARGIN=15 \
                         ECO_HOLD_CELLS="$(REVB_HOLD_CELLS)" ECO_VT_SLACK=$(REVB_VT_SLACK)
$(eval $(call revb_hold_eco,dpd_channel,CHANNEL_SDC,$(MB_CHANNEL_ECO_MARGINS)))

CHANNEL_ODB  = $(dpd_channel_ECO_RESULTS)/6_final.odb
CHANNEL_SPEF = $(dpd_channel_ECO_RESULTS)/6_final.spef
ifeq ($(CHANNEL_VIEWS_STAGE),final)
$(CHANNEL_BUILD)/stamps/views.sum: $(dpd_channel_ECO)/stamps/layout.done
$(CHANNEL_LAYOUT): $(CHANNEL_VIEWS)/dpd_channel.%: $(dpd_channel_ECO)/stamps/layout.done
	@mkdir -p $(@D)
	cp $(dpd_channel_ECO_RESULTS)/6_final.$* $@
else
CHANNEL_ODB  = $(dpd_channel_RESULTS)/$(RESULT_$(CHANNEL_VIEWS_STAGE)).odb
CHANNEL_SPEF =
endif

MB_TOP_ECO_MARGINS = ECO_TRIM_HOLD_MARGIN=all ECO_HOLD_MARGIN=6 ECO_SETUP_MARGIN=15 \
                     ECO_HOLD_CELLS="$(REVB_HOLD_CELLS)" ECO_VT_SLACK=$(REVB_VT_SLACK)
$(eval $(call revb_hold_eco,dpd_top,TOP_SDC,$(MB_TOP_ECO_MARGINS)))

$(dpd_top_VIEWS): $(TOP_VIEWS)/dpd_top.%: $(dpd_top_ECO)/stamps/layout.done
	@mkdir -p $(@D)
	cp $(dpd_top_ECO_RESULTS)/6_final.$* $@

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The netlist BIST reads the derivative's ID and bank, and its fault sets
# put a read fault and a stuck cell in bank rows above 63.
BIST_FILES       = $(SIM_CELLS) $(TOP_CHECK_NETLISTS) $(SIM_MACROS) $(MB_SRC)/tb/bist_netlist_tb.sv
BIST_MACROS      = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64
BIST_FAULT_SETS  = fakeram7_256x256_fault=200:25:0,fakeram_256x64_fault=125:39:0 \
                   fakeram_256x128_fault=222:6:1,fakeram7_128x64_fault=124:24:1 \
                   fakeram_256x128_stuck=77:100:0,fakeram_256x64_stuck=190:5:1 \
                   fakeram7_256x256_stuck=130:201:1,fakeram7_128x64_stuck=9:47:0
bist-netlist bist-netlist-fault: $(BUILD_ROOT)/stamps/source.done

FLAT_BUMP_MAP  := $(TOP_BUMPS)

VT_NETLIST_dpd_top       := $(TOP_VIEWS)/dpd_top.v
VT_NETLIST_dpd_channel   := $(CHANNEL_VIEWS)/dpd_channel.v
SCAN_NETLIST_dpd_channel := $(CHANNEL_VIEWS)/dpd_channel.v
XCHECK_RTL_FILES = $(wildcard $(MB_SRC)/rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v \
                   tb/reset_xcheck_tb.sv
xcheck-rtl: $(BUILD_ROOT)/stamps/source.done

FLAT_CORNERS := SS TT FF

# The flat timing holds the derivative to its targets.
FLAT_SETUP_LIMIT := 10
FLAT_HOLD_LIMIT  := 3

endif

# ---------------------------------------------------------------------------
# Sign-off of the derivative
# ---------------------------------------------------------------------------

# Each level through its hold ECO, then its sign-off run, then every own
# check of the derivative, into build/mb/signoff.
MB_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
MB_OWN_CHECKS    = $(OWN_CHECKS) spare-checks check-floorplan-def-cases idle-check-mb bench-cases-mb

.PHONY: signoff-mb
ifeq ($(GRADE),mb)
signoff-mb:
	$(MAKE) --no-print-directory LEVEL=dpd_channel final dpd_channel-hold-eco channel-views
	$(signoff_run) signoff/dpd_channel_mb.toml $(MB_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_channel
	$(MAKE) --no-print-directory LEVEL=dpd_top final dpd_top-hold-eco views
	$(signoff_run_top) signoff/dpd_top_mb.toml $(MB_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top
	$(MAKE) --no-print-directory -k $(MB_OWN_CHECKS)
else
signoff-mb:
	$(MAKE) --no-print-directory mb-signoff-mb
endif

# ---------------------------------------------------------------------------
# Idle check of the derivative
# ---------------------------------------------------------------------------

# Revision B's idle monitors on a copy of the derivative's sources, with the
# bank's monitor bound to the 256-row macro. A capture SRAM enable or the
# top's scan enable held at 1 only wastes power, which no port of the bench
# shows, and the monitors catch both.
MB_IDLE_PATCH = $(MB_ROOT)_idle_patch/idle_gates_bench.patch

.PHONY: idle-check-mb
idle-check-mb:
	$(MAKE) --no-print-directory mb-source
	mkdir -p $(dir $(MB_IDLE_PATCH))
	sed 's/^+bind fakeram7_64x256 /+bind fakeram7_256x256 /' revb/idle_gates_bench.patch > $(MB_IDLE_PATCH)
	@! cmp -s revb/idle_gates_bench.patch $(MB_IDLE_PATCH) || { echo "error: the bank's monitor is not bound"; exit 1; }
	$(MAKE) --no-print-directory revb-idle-check IDLE_ROOT=$(MB_ROOT)_idle \
	  IDLE_FROM=$(MB_ROOT)/src IDLE_DESIGN=designs/dpd_top_mb.json IDLE_PATCH=$(MB_IDLE_PATCH)

# ---------------------------------------------------------------------------
# Bench of the derivative
# ---------------------------------------------------------------------------

# The derivative's top bench and coverage on its patched RTL, from any build
.PHONY: bench-mb
bench-mb:
	$(MAKE) --no-print-directory mb-source
	$(signoff_run) signoff/dpd_top_mb.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_bench_top_mb
