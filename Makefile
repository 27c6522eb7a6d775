# ---------------------------------------------------------------------------
# Makefile   Build stages of every level, from RTL to layout
# ---------------------------------------------------------------------------

LEVEL      ?= dpd_channel
# Speed grade: 1 is 1.2288 GHz (releases 1.0 and 1.1), 2 is 1.47456 GHz,
# whose builds go to a folder of their own (mk/grade2.mk), and revb is
# grade 1's revision B (mk/revb.mk), and mb is the multi-band derivative
# (mk/mb.mk).
GRADE      ?= 1
ifeq ($(GRADE),2)
BUILD_ROOT ?= build/grade2
endif
ifeq ($(GRADE),revb)
BUILD_ROOT ?= build/revb
endif
ifeq ($(GRADE),mb)
BUILD_ROOT ?= build/mb
TOP_BUMPS  := signoff/dpd_top_mb.bumps.toml
endif
BUILD_ROOT ?= build
FLOW_HOME  ?= /opt/orfs/flow
SHELL      := /bin/bash

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/dpd_channel/dpd_channel.mk
-include flow/dpd_top/dpd_top.mk
include mk/grade2.mk
include mk/revb.mk
include mk/mb.mk
-include mk/eco.mk
-include mk/eco2.mk
-include mk/eco2_picture.mk
-include mk/idle_check.mk
-include mk/verify.mk
-include mk/handoff.mk
-include mk/breakdown.mk
-include mk/spares.mk
-include mk/mb_checks.mk
-include mk/mb_bench.mk

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# $(call content_stamp,files,settings): rewrites the target only when the
# digest of the files and the settings text changes, so that make's dates
# follow content.
content_stamp = $(shell mkdir -p $(@D))$(file >$@.settings,$(2))@sha256sum $(1) $@.settings > $@.new \
                && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

FORCE:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------

# Each level's file (flow/LEVEL/LEVEL.mk) adds the level to LEVELS and sets
# LEVEL_RTL, LEVEL_SDC with LEVEL_SDC_INCLUDES (the files it sources),
# LEVEL_MACROS, LEVEL_CONFIG and LEVEL_<STAGE>_HOOKS; LEVEL_FLOW_SDC, if set,
# replaces the SDC for layout, and LEVEL_BLOCK_VIEWS lists the views of the
# hardened blocks that every stage reads. make LEVEL=name synth|floorplan|
# place|cts|route|final builds up to that stage.
STAGES := synth floorplan place cts route final

# ORFS steps and the database each stage leaves
ORFS_floorplan := do-yosys do-1_synth do-floorplan
ORFS_place     := do-place
ORFS_cts       := do-cts
ORFS_route     := do-route
ORFS_final     := do-finish do-gds
RESULT_floorplan := 2_floorplan
RESULT_place     := 3_place
RESULT_cts       := 4_cts
RESULT_route     := 5_route
RESULT_final     := 6_final

# A stage runs the flow with the level's configuration, or with its own
# where the level sets LEVEL_<STAGE>_CONFIG, and with the router's own
# settings of that stage (ROUTER_<STAGE>_ARGS, then those of the level
# alone, ROUTER_<level>_<STAGE>_ARGS, whose hook files are
# ROUTER_<level>_<STAGE>_HOOKS).
# $(1) level, $(2) stage
stage_flow = $(call flow,$(or $($(1)_$(call upper,$(2))_CONFIG),$($(1)_CONFIG)),$(BUILD_ROOT)/$(1)/flow,$($(1)_NETLIST),$($(1)_FLOW_SDC))$(if $(ROUTER_$(call upper,$(2))_ARGS), $(ROUTER_$(call upper,$(2))_ARGS))$(if $(ROUTER_$(1)_$(call upper,$(2))_ARGS), $(ROUTER_$(1)_$(call upper,$(2))_ARGS))

# $(1) level, $(2) stage, $(3) stage before it
define flow_stage
$(BUILD_ROOT)/$(1)/stamps/$(2).sum: FORCE | $(BUILD_ROOT)/$(1)/stamps/$(3).done
	$$(call content_stamp,$$($(1)_INPUT_$(2)) $$($(1)_FLOW_SDC) $$($(1)_SDC) $$($(1)_SDC_INCLUDES) $$($(1)_CONFIG) $$($(1)_$(call upper,$(2))_CONFIG) $$($(1)_$(call upper,$(2))_HOOKS) $$($(1)_BLOCK_VIEWS) $$(ROUTER_$(1)_$(call upper,$(2))_HOOKS),$$(call stage_flow,$(1),$(2)) $$(ORFS_$(2)))

$(BUILD_ROOT)/$(1)/stamps/$(2).done: $(BUILD_ROOT)/$(1)/stamps/$(2).sum
	$$(call stage_flow,$(1),$(2)) $$(ORFS_$(2))
	touch $$@
endef

upper = $(shell echo $(1) | tr a-z A-Z)

# $(1) level
define level_rules
$(1)_NETLIST := $(BUILD_ROOT)/$(1)/synth/$(1).v
$(1)_RESULTS := $(BUILD_ROOT)/$(1)/flow/results/asap7/$(1)/base
$(1)_FLOW_SDC ?= $$($(1)_SDC)
$(1)_FLOW     = $$(call flow,$$($(1)_CONFIG),$(BUILD_ROOT)/$(1)/flow,$$($(1)_NETLIST),$$($(1)_FLOW_SDC))

$(1)_INPUT_floorplan = $$($(1)_NETLIST)
$(1)_INPUT_place     = $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc
$(1)_INPUT_cts       = $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc
$(1)_INPUT_route     = $$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc
$(1)_INPUT_final     = $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc

$(BUILD_ROOT)/$(1)/stamps:
	mkdir -p $$@

$(BUILD_ROOT)/$(1)/stamps/synth.sum: FORCE $$($(1)_BLOCK_VIEWS) | $(BUILD_ROOT)/$(1)/stamps
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_SDC_INCLUDES) tools/synth.tcl $$(filter %_slow.lib %.lef,$$($(1)_BLOCK_VIEWS)),$$(call synthesize,$(1),$$($(1)_RTL),$$($(1)_SDC),$(BUILD_ROOT)/$(1)/synth,$$($(1)_MACROS),$$($(1)_BLOCK_VIEWS)))

$(BUILD_ROOT)/$(1)/stamps/synth.done: $(BUILD_ROOT)/$(1)/stamps/synth.sum
	mkdir -p $(BUILD_ROOT)/$(1)/synth
	$$(call synthesize,$(1),$$($(1)_RTL),$$($(1)_SDC),$(BUILD_ROOT)/$(1)/synth,$$($(1)_MACROS),$$($(1)_BLOCK_VIEWS))
	touch $$@

$(call flow_stage,$(1),floorplan,synth)
$(call flow_stage,$(1),place,floorplan)
$(call flow_stage,$(1),cts,place)
$(call flow_stage,$(1),route,cts)
$(call flow_stage,$(1),final,route)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: $(STAGES)
$(STAGES): %: $(BUILD_ROOT)/$(LEVEL)/stamps/%.done

# ---------------------------------------------------------------------------
# Checks and pictures of the selected level
# ---------------------------------------------------------------------------

CHECK_STAGE ?= place
CHECK_ODB   ?= $($(LEVEL)_RESULTS)/$(RESULT_$(CHECK_STAGE)).odb

# Flip-flops allowed without scan: a file of "instance,reason" lines, or
# empty for none
FLOORPLAN_NONSCAN ?=

# Holds the layout and the flow's settings to the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(BUILD_ROOT)/$(LEVEL)/stamps/$(CHECK_STAGE).done
	$(call flow_script,$($(LEVEL)_CONFIG),$(BUILD_ROOT)/$(LEVEL)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC),flow/check_floorplan.tcl,check_floorplan) \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) FLOORPLAN_NONSCAN=$(if $(FLOORPLAN_NONSCAN),$(abspath $(FLOORPLAN_NONSCAN)))

# The same check on a level's final DEF, read with the level's closing
# settings and without any stage of this build:
# make check-floorplan-routed CHECK_DEF=path/to/level.def [FLOORPLAN_NONSCAN=list]
FLOORPLAN_ROUTED_WORK = $(BUILD_ROOT)/floorplan_routed/$(LEVEL)

# $(call floorplan_routed_check,def,list,log stem)
floorplan_routed_check = $(call flow_script,$($(LEVEL)_FINAL_CONFIG),$(FLOORPLAN_ROUTED_WORK)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC),flow/check_floorplan.tcl,$(3)) \
                           CHECK_DEF=$(abspath $(1)) FLOORPLAN_NONSCAN=$(if $(2),$(abspath $(2)))

.PHONY: check-floorplan-routed
check-floorplan-routed:
	@test -s "$(CHECK_DEF)" || { echo "error: CHECK_DEF names no DEF ('$(CHECK_DEF)')"; exit 1; }
	mkdir -p $(FLOORPLAN_ROUTED_WORK)
	$(call floorplan_routed_check,$(CHECK_DEF),$(FLOORPLAN_NONSCAN),check_floorplan_routed)

# A final DEF holds no blockages, so the check judges the reserved tracks by
# its wires. The unedited DEF must pass, with FLOORPLAN_NONSCAN where the
# level has a list, and with a signal wire put on a reserved track
# (FLOORPLAN_ROUTED_CASE) it must fail on reserved_tracks alone and name the
# net.
FLOORPLAN_ROUTED_CASE     ?= tests/cases/floorplan_routed_track.sed
FLOORPLAN_ROUTED_CASE_NET ?= net1689
FLOORPLAN_ROUTED_CASE_DEF ?= $(CHANNEL_VIEWS)/dpd_channel.def

.PHONY: check-floorplan-routed-case
check-floorplan-routed-case:
	@test -s $(FLOORPLAN_ROUTED_CASE_DEF) || { echo "error: $(FLOORPLAN_ROUTED_CASE_DEF) is missing"; exit 1; }
	mkdir -p $(FLOORPLAN_ROUTED_WORK)
	sed -f $(FLOORPLAN_ROUTED_CASE) $(FLOORPLAN_ROUTED_CASE_DEF) > $(FLOORPLAN_ROUTED_WORK)/case.def
	@if cmp -s $(FLOORPLAN_ROUTED_CASE_DEF) $(FLOORPLAN_ROUTED_WORK)/case.def; then \
	  echo "error: $(FLOORPLAN_ROUTED_CASE) leaves $(FLOORPLAN_ROUTED_CASE_DEF) unchanged"; exit 1; \
	fi

	@echo "unedited:"
	@$(call floorplan_routed_check,$(FLOORPLAN_ROUTED_CASE_DEF),$(FLOORPLAN_NONSCAN),unedited) > $(FLOORPLAN_ROUTED_WORK)/unedited.log 2>&1 \
	  || { cat $(FLOORPLAN_ROUTED_WORK)/unedited.log; echo "FLOORPLAN ROUTED CASE FAIL: the unedited DEF fails the check"; exit 1; }
	@grep -E '^(PASS reserved_tracks|check_floorplan)' $(FLOORPLAN_ROUTED_WORK)/unedited.log

	@echo "$(FLOORPLAN_ROUTED_CASE):"
	@if $(call floorplan_routed_check,$(FLOORPLAN_ROUTED_WORK)/case.def,$(FLOORPLAN_NONSCAN),case) > $(FLOORPLAN_ROUTED_WORK)/case.log 2>&1; then \
	  cat $(FLOORPLAN_ROUTED_WORK)/case.log; echo "FLOORPLAN ROUTED CASE FAIL: the check passed $(FLOORPLAN_ROUTED_CASE)"; exit 1; \
	fi
	@grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_ROUTED_WORK)/case.log
	@grep -q '^check_floorplan: FAIL (1 checks)' $(FLOORPLAN_ROUTED_WORK)/case.log \
	  && grep '^FAIL reserved_tracks ' $(FLOORPLAN_ROUTED_WORK)/case.log | grep -qF "$(FLOORPLAN_ROUTED_CASE_NET)" \
	  || { echo "FLOORPLAN ROUTED CASE FAIL: $(FLOORPLAN_ROUTED_CASE) does not fail on reserved_tracks alone at $(FLOORPLAN_ROUTED_CASE_NET)"; exit 1; }
	@echo "FLOORPLAN ROUTED CASE PASS: the check failed on $(FLOORPLAN_ROUTED_CASE)"

# Holds the routed layout to its layers, the reserved M6 tracks and the
# router's results
.PHONY: check-route
check-route: $(BUILD_ROOT)/$(LEVEL)/stamps/final.done
	$(call flow_script,$($(LEVEL)_CONFIG),$(BUILD_ROOT)/$(LEVEL)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC),flow/$(LEVEL)/check_route.tcl,check_route) \
	  CHECK_ODB=$(abspath $($(LEVEL)_RESULTS)/6_final.odb)

# A picture of the layout: the DEF is drawn by OpenROAD's own viewer.
PICTURE_DIR   = $(BUILD_ROOT)/$(LEVEL)/pictures
# Routed pictures are drawn narrower, which keeps their files under 200 KB
PICTURE_WIDTH ?= $(if $(filter route final,$(CHECK_STAGE)),520,2000)
.PHONY: picture
picture: $(BUILD_ROOT)/$(LEVEL)/stamps/$(CHECK_STAGE).done
	mkdir -p $(PICTURE_DIR)
	$(call flow,$($(LEVEL)_CONFIG),$(BUILD_ROOT)/$(LEVEL)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC)) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  ODB_FILE=$(abspath $(CHECK_ODB)) DEF_FILE=$(abspath $(PICTURE_DIR))/$(LEVEL).def
	$(call flow,$($(LEVEL)_CONFIG),$(BUILD_ROOT)/$(LEVEL)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC)) run \
	  OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/$(LEVEL)/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture DEF_FILE=$(abspath $(PICTURE_DIR))/$(LEVEL).def \
	  PICTURE=$(abspath $(PICTURE_DIR))/$(LEVEL)_$(CHECK_STAGE).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  CONGESTION_REPORT=$(if $(CONGESTION_REPORT),$(abspath $(CONGESTION_REPORT))) \
	  QT_QPA_PLATFORM=offscreen

# Timing at both corners, electrical limits, threshold mix and a trial
# global route of a saved stage
REPORT_DIR = $(BUILD_ROOT)/$(LEVEL)/reports
.PHONY: report
report: $(BUILD_ROOT)/$(LEVEL)/stamps/$(CHECK_STAGE).done
	$(call flow_script,$($(LEVEL)_CONFIG),$(BUILD_ROOT)/$(LEVEL)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC),flow/$(LEVEL)/report_stage.tcl,report_$(CHECK_STAGE)) \
	  REPORT_STAGE=$(RESULT_$(CHECK_STAGE)) REPORT_DIR=$(abspath $(REPORT_DIR)) REPORT_CONGESTION=1

.PHONY: views
views: $($(LEVEL)_VIEWS)

.PHONY: clean-level
clean-level:
	rm -rf $(BUILD_ROOT)/$(LEVEL)
