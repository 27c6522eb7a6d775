# ---------------------------------------------------------------------------
# spares.mk   Spare cell checks and their failing cases
# ---------------------------------------------------------------------------
# make LEVEL=dpd_channel spare-check SPARE_DEF=path/to/level.def

PYTHON ?= python3

SPARE_DEF   ?=
SPARE_TABLE ?=
SPARE_USED  ?=
SPARE_TARGET ?= spare-check
SPARE_REACH ?= 30
SPARE_CASE   = tests/cases/spare_group_lost.sed
SPARE_WORK   = $(BUILD_ROOT)/spare_check/$(LEVEL)

# The kit's site and cells, the level's memories, and at the top the
# partition's abstract, which must be a BLOCK so that its area is left out
ASAP7_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS_base  = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$($(LEVEL)_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
SPARE_LEFS_dpd_channel =
SPARE_LEFS_dpd_top     = $(CHANNEL_VIEWS)/dpd_channel.lef
SPARE_LEFS             = $(SPARE_LEFS_base) $(SPARE_LEFS_$(LEVEL))

spare_check = $(PYTHON) verify/spare_cells.py $(1) --reach $(SPARE_REACH) $(foreach lef,$(SPARE_LEFS),--lef $(lef))

.PHONY: spare-check spare-check-case
spare-check:
	@test -n "$(SPARE_DEF)" || { echo "error: give SPARE_DEF=path/to/$(LEVEL).def"; exit 1; }
	$(call spare_check,$(SPARE_DEF)) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(if $(SPARE_TABLE),--table $(SPARE_TABLE) --source-name $(SPARE_DEF) --target "$(SPARE_TARGET)")

# The check must fail on the level's DEF with two spare groups renamed out
# of the spares. An edit that changes nothing is an error, so that a script
# which no longer matches the DEF cannot pass for a check that misses it.
spare-check-case:
	@test -n "$(SPARE_DEF)" || { echo "error: give SPARE_DEF=path/to/$(LEVEL).def"; exit 1; }
	@test -s $(SPARE_DEF) || { echo "error: $(SPARE_DEF) is missing"; exit 1; }
	mkdir -p $(SPARE_WORK)
	sed -f $(SPARE_CASE) $(SPARE_DEF) > $(SPARE_WORK)/case.def
	@if cmp -s $(SPARE_DEF) $(SPARE_WORK)/case.def; then echo "error: $(SPARE_CASE) leaves $(SPARE_DEF) unchanged"; exit 1; fi
	@if $(call spare_check,$(SPARE_WORK)/case.def) > $(SPARE_WORK)/case.log 2>&1; then \
	  cat $(SPARE_WORK)/case.log; echo "SPARE CASE FAIL: the check passed $(SPARE_CASE)"; exit 1; \
	fi
	@cat $(SPARE_WORK)/case.log
	@grep -q 'farther than' $(SPARE_WORK)/case.log \
	  || { echo "SPARE CASE FAIL: the check failed for another reason than reach"; exit 1; }
	@echo "SPARE CASE PASS: the check failed on $(SPARE_CASE)"

# ---------------------------------------------------------------------------
# Spare flops in the floorplan check
# ---------------------------------------------------------------------------

FLOORPLAN_CASE       = tests/cases/floorplan_spare_read.sed
FLOORPLAN_CASE_FLOPS = spare_g03_flop spare_g04_flop
FLOORPLAN_CASE_LIST  = tests/cases/floorplan_nonscan_bad.csv
FLOORPLAN_CASE_WORK  = $(BUILD_ROOT)/floorplan_case/$(LEVEL)

# $(call floorplan_case_check,DEF stem,list): the floorplan check on a DEF
# of the case folder, its output in STEM.log there (STEM_list.log with a
# list)
floorplan_case_check = $(call flow_script,$($(LEVEL)_CONFIG),$(FLOORPLAN_CASE_WORK)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC),flow/check_floorplan.tcl,$(1)) \
                         CHECK_DEF=$(abspath $(FLOORPLAN_CASE_WORK)/$(1).def) FLOORPLAN_NONSCAN=$(if $(2),$(abspath $(2))) \
                         > $(FLOORPLAN_CASE_WORK)/$(1)$(if $(2),_list).log 2>&1

# The check runs on a DEF of the partition's checked database three times.
# Unedited it must pass, so that each failure below comes from its input.
# With two spare flops put to use (FLOORPLAN_CASE) it must fail on
# scan_flops alone and name both flops. With a list in which every line is
# a fault (FLOORPLAN_CASE_LIST) it must fail on scan_flops alone and name
# every listed cell. An edit that changes nothing is an error.
.PHONY: check-floorplan-spare-case
check-floorplan-spare-case:
	@test -s $(CHECK_ODB) || { echo "error: $(CHECK_ODB) is missing"; exit 1; }
	mkdir -p $(FLOORPLAN_CASE_WORK)
	$(call flow,$($(LEVEL)_CONFIG),$(FLOORPLAN_CASE_WORK)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC)) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  ODB_FILE=$(abspath $(CHECK_ODB)) DEF_FILE=$(abspath $(FLOORPLAN_CASE_WORK))/unedited.def \
	  > $(FLOORPLAN_CASE_WORK)/write_def.log 2>&1 || { cat $(FLOORPLAN_CASE_WORK)/write_def.log; exit 1; }
	sed -f $(FLOORPLAN_CASE) $(FLOORPLAN_CASE_WORK)/unedited.def > $(FLOORPLAN_CASE_WORK)/case.def
	@if cmp -s $(FLOORPLAN_CASE_WORK)/unedited.def $(FLOORPLAN_CASE_WORK)/case.def; then \
	  echo "error: $(FLOORPLAN_CASE) leaves $(FLOORPLAN_CASE_WORK)/unedited.def unchanged"; exit 1; \
	fi
	@{ diff $(FLOORPLAN_CASE_WORK)/unedited.def $(FLOORPLAN_CASE_WORK)/case.def || true; } | head -20

	@echo "unedited:"
	@$(call floorplan_case_check,unedited,) \
	  || { cat $(FLOORPLAN_CASE_WORK)/unedited.log; echo "FLOORPLAN CASE FAIL: the unedited DEF fails the check"; exit 1; }
	@grep -E '^(PASS scan_flops|check_floorplan)' $(FLOORPLAN_CASE_WORK)/unedited.log

	@echo "$(FLOORPLAN_CASE):"
	@if $(call floorplan_case_check,case,); then \
	  cat $(FLOORPLAN_CASE_WORK)/case.log; echo "FLOORPLAN CASE FAIL: the check passed $(FLOORPLAN_CASE)"; exit 1; \
	fi
	@grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_CASE_WORK)/case.log
	@grep -q '^check_floorplan: FAIL (1 checks)' $(FLOORPLAN_CASE_WORK)/case.log \
	  || { echo "FLOORPLAN CASE FAIL: $(FLOORPLAN_CASE) fails more than scan_flops"; exit 1; }
	@for flop in $(FLOORPLAN_CASE_FLOPS); do \
	  grep '^FAIL scan_flops ' $(FLOORPLAN_CASE_WORK)/case.log | grep -qF "$$flop" \
	    || { echo "FLOORPLAN CASE FAIL: $$flop is not named as a flip-flop without scan"; exit 1; }; \
	done

	@echo "$(FLOORPLAN_CASE_LIST):"
	@if $(call floorplan_case_check,unedited,$(FLOORPLAN_CASE_LIST)); then \
	  cat $(FLOORPLAN_CASE_WORK)/unedited_list.log; echo "FLOORPLAN CASE FAIL: the check passed $(FLOORPLAN_CASE_LIST)"; exit 1; \
	fi
	@grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_CASE_WORK)/unedited_list.log
	@grep -q '^check_floorplan: FAIL (1 checks)' $(FLOORPLAN_CASE_WORK)/unedited_list.log \
	  || { echo "FLOORPLAN CASE FAIL: $(FLOORPLAN_CASE_LIST) fails more than scan_flops"; exit 1; }
	@for name in $$(grep -v '^#' $(FLOORPLAN_CASE_LIST) | cut -d, -f1); do \
	  sed -n 's/^FAIL scan_flops .*; list faults: //p' $(FLOORPLAN_CASE_WORK)/unedited_list.log | grep -qF "$$name" \
	    || { echo "FLOORPLAN CASE FAIL: $$name of the list is not refused"; exit 1; }; \
	done
	@echo "FLOORPLAN CASE PASS: the check failed on $(FLOORPLAN_CASE) and $(FLOORPLAN_CASE_LIST)"

# Both levels' final views and the failing cases on the partition, as an own
# check of the whole sign-off
.PHONY: spare-checks
spare-checks:
	$(MAKE) --no-print-directory LEVEL=dpd_channel spare-check SPARE_DEF=$(CHANNEL_VIEWS)/dpd_channel.def
	$(MAKE) --no-print-directory LEVEL=dpd_top spare-check SPARE_DEF=$(TOP_VIEWS)/dpd_top.def
	$(MAKE) --no-print-directory LEVEL=dpd_channel spare-check-case SPARE_DEF=$(CHANNEL_VIEWS)/dpd_channel.def
	$(MAKE) --no-print-directory LEVEL=dpd_channel check-floorplan-spare-case
	$(MAKE) --no-print-directory LEVEL=dpd_channel check-floorplan-routed-case
