# ---------------------------------------------------------------------------
# flat.mk   Flat timing and static drop across the hierarchy
# ---------------------------------------------------------------------------

# Both checks read the sign-off outputs of each level: the layout's netlist
# and extracted parasitics, and the workload's power of each instance. With
# FLAT_STAGE=place the top is taken from its placed DEF instead, and every
# figure is marked as an estimate.
FLAT_STAGE       ?= final
FLAT_WORK        ?= $(BUILD_ROOT)/flat
FLAT_TOP_OUT     ?= $(SIGNOFF_OUT)/dpd_top
FLAT_CHANNEL_OUT ?= $(SIGNOFF_OUT)/dpd_channel
FLAT_TOP_DEF     ?= $(if $(filter place,$(FLAT_STAGE)),$(BUILD_ROOT)/dpd_top/pictures/dpd_top.def,$(BUILD_ROOT)/dpd_top/views/dpd_top.def)
FLAT_CHANNEL_DEF ?= $(BUILD_ROOT)/dpd_channel/views/dpd_channel.def
FLAT_THREADS     ?= 4
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= SS FF
FLAT_SDC_func    ?= constraints/dpd_top.func.sdc
FLAT_SDC_shift   ?= constraints/dpd_top.shift.sdc

# Timing runs in the standalone timer, where the SDC's mean-arrival
# procedures pick the same reference register for the port budgets as in
# the sign-off runs. The router's own session (FLAT_TIMER=$(ROUTER_EXE))
# takes seconds instead of minutes and agrees on register paths within
# 3 ps, but there those procedures pick another reference register, which
# moved the DAC output slacks by up to 50 ps. Layouts and the drop need
# OpenROAD, in the router.
FLAT_TIMER  ?= sta
FLAT_SOLVER ?= $(ROUTER_EXE)
flat_label   = $(if $(filter place,$(FLAT_STAGE)), (ESTIMATE: placed top))

flat_session = $(1) -no_init -threads $(FLAT_THREADS) -exit

# The script's own lines of a session log, without the tools' messages
flat_summary = grep -v '^\[\|^Warning\|^read \|^wrote \|generated-by\|^OpenROAD\|^OpenSTA\|^License\|^This \|^under \|^Features\|^Components\|^$$' $(1)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

FLAT_PLACED_DIR = $(FLAT_WORK)/placed_top

ifeq ($(FLAT_STAGE),place)
  flat_top_netlist = $(FLAT_PLACED_DIR)/dpd_top.v
  flat_top_spef    = $(FLAT_PLACED_DIR)/dpd_top.spef
else
  flat_top_netlist = $(FLAT_TOP_OUT)/layout/final.v
  flat_top_spef    = $(FLAT_TOP_OUT)/parasitics/$(1).spef
endif

# The worst slack of each check may not fall under the part's limit (ps):
# slack 0 or more for grade 1's 1.0 and ECO 1 and for grade 2, and the
# targets of revision B, ECO 2 and the derivative (+10 ps setup, +3 ps hold)
# in their own makefiles.
FLAT_SETUP_LIMIT ?= 0
FLAT_HOLD_LIMIT  ?= 0

flat_timing_env = FLOW_HOME=$(FLOW_HOME) FLAT_THREADS=$(FLAT_THREADS) \
                  FLAT_WORK=$(abspath $(FLAT_WORK)) FLAT_STAGE=$(FLAT_STAGE) \
                  FLAT_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) FLAT_HOLD_LIMIT=$(FLAT_HOLD_LIMIT)

# $(1) mode, $(2) corner
flat_timing_run = env $(flat_timing_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
                    FLAT_SDC=$(abspath $(FLAT_SDC_$(1))) \
                    FLAT_TOP_NETLIST=$(abspath $(flat_top_netlist)) \
                    FLAT_TOP_SPEF=$(abspath $(call flat_top_spef,$(2))) \
                    FLAT_CHANNEL_NETLIST=$(abspath $(FLAT_CHANNEL_OUT)/layout/final.v) \
                    FLAT_CHANNEL_SPEF=$(abspath $(FLAT_CHANNEL_OUT)/parasitics/$(2).spef) \
                  $(call flat_session,$(FLAT_TIMER)) verify/flat_timing.tcl \
                  > $(FLAT_WORK)/timing_$(1)_$(2).log 2>&1

# The placed top becomes a netlist and estimated parasitics first. Its DEF
# is the one that 'make LEVEL=dpd_top picture' writes.
.PHONY: flat-placed-top
flat-placed-top:
	mkdir -p $(FLAT_PLACED_DIR)
	env $(flat_timing_env) FLAT_STEP=estimate FLAT_WORK=$(abspath $(FLAT_PLACED_DIR)) \
	  FLAT_TOP_DEF=$(abspath $(FLAT_TOP_DEF)) \
	  FLAT_CHANNEL_LEF=$(abspath $(BUILD_ROOT)/dpd_channel/views/dpd_channel.lef) \
	  FLAT_CHANNEL_LIB=$(abspath $(BUILD_ROOT)/dpd_channel/views/dpd_channel_slow.lib) \
	  FLAT_TOP_PARASITICS=$(abspath flow/dpd_top/parasitics.tcl) \
	  FLAT_TOP_SDC=$(abspath constraints/dpd_top.func.sdc) \
	  FLAT_TOP_NETLIST=$(abspath $(flat_top_netlist)) FLAT_TOP_SPEF=$(abspath $(FLAT_PLACED_DIR)/dpd_top.spef) \
	$(call flat_session,$(FLAT_SOLVER)) verify/flat_timing.tcl > $(FLAT_PLACED_DIR)/estimate.log 2>&1 \
	  || { tail -20 $(FLAT_PLACED_DIR)/estimate.log; exit 1; }

# Every mode and corner runs, one session each, even after a failure, so
# that one call shows them all.
.PHONY: flat-timing
flat-timing: $(if $(filter place,$(FLAT_STAGE)),flat-placed-top)
	@mkdir -p $(FLAT_WORK); failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "=== flat timing $(mode) $(corner)"; \
	  $(call flat_timing_run,$(mode),$(corner)) || failed=$$((failed + 1)); \
	  $(call flat_summary,$(FLAT_WORK)/timing_$(mode)_$(corner).log); )) \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS$(flat_label)"; else echo "FLAT TIMING FAIL$(flat_label) ($$failed runs)"; fi; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Flat static drop
# ---------------------------------------------------------------------------

# With FLAT_POWER_SOURCE=estimate, a level whose sign-off run has no
# workload power takes the timer's vectorless power instead.
FLAT_POWER_SOURCE ?= workload
FLAT_BUMP_MAP     ?= signoff/dpd_top.bumps.toml
FLAT_POWER_TABLE   = $(FLAT_WORK)/power_estimate.tsv

.PHONY: flat-power
flat-power: $(if $(filter place,$(FLAT_STAGE)),flat-placed-top)
	mkdir -p $(FLAT_WORK)
	env FLOW_HOME=$(FLOW_HOME) FLAT_THREADS=$(FLAT_THREADS) FLAT_WORK=$(abspath $(FLAT_WORK)) \
	  FLAT_STAGE=$(FLAT_STAGE) FLAT_STEP=power FLAT_POWER=$(abspath $(FLAT_POWER_TABLE)) \
	  FLAT_SDC=$(abspath $(FLAT_SDC_func)) \
	  FLAT_TOP_NETLIST=$(abspath $(flat_top_netlist)) FLAT_TOP_SPEF=$(abspath $(call flat_top_spef,TT)) \
	  FLAT_CHANNEL_NETLIST=$(abspath $(FLAT_CHANNEL_OUT)/layout/final.v) \
	  FLAT_CHANNEL_SPEF=$(abspath $(FLAT_CHANNEL_OUT)/parasitics/TT.spef) \
	$(call flat_session,$(FLAT_SOLVER)) verify/flat_ir.tcl > $(FLAT_WORK)/power.log 2>&1 \
	  || { $(call flat_summary,$(FLAT_WORK)/power.log); exit 1; }

.PHONY: flat-ir
flat-ir: $(if $(filter estimate,$(FLAT_POWER_SOURCE)),flat-power)
	@mkdir -p $(FLAT_WORK)
	@env FLOW_HOME=$(FLOW_HOME) FLAT_THREADS=$(FLAT_THREADS) FLAT_WORK=$(abspath $(FLAT_WORK)) \
	  FLAT_STAGE=$(FLAT_STAGE) FLAT_POWER_SOURCE=$(FLAT_POWER_SOURCE) \
	  FLAT_TOP_DEF=$(abspath $(FLAT_TOP_DEF)) FLAT_CHANNEL_DEF=$(abspath $(FLAT_CHANNEL_DEF)) \
	  FLAT_BUMPS=$(abspath $(FLAT_BUMP_MAP)) \
	  FLAT_TOP_POWER=$(abspath $(FLAT_TOP_OUT)/power/instances.tsv) \
	  FLAT_CHANNEL_POWER=$(abspath $(FLAT_CHANNEL_OUT)/power/instances.tsv) \
	  FLAT_POWER=$(abspath $(FLAT_POWER_TABLE)) \
	  FLAT_TOP_REPORT=$(abspath $(FLAT_TOP_OUT)/report.json) \
	  FLAT_CHANNEL_REPORT=$(abspath $(FLAT_CHANNEL_OUT)/report.json) \
	$(call flat_session,$(FLAT_SOLVER)) verify/flat_ir.tcl > $(FLAT_WORK)/ir.log 2>&1; \
	status=$$?; $(call flat_summary,$(FLAT_WORK)/ir.log); exit $$status
